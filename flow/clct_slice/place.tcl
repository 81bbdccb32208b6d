# clct_slice placement

source flow/common/kit.tcl
read_db build/clct_slice/floorplan.odb
set_dont_use [get_lib_cells $dont_use_cells]
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
source $platform_dir/setRC.tcl
file mkdir build/clct_slice/reports

# Both modes hold the scan enable and test mode by case analysis, but the flow
# leaves them free. Otherwise repair sees a constant and leaves the scan enable
# unbuffered on all its scan flops, and shift paths get no hold repair later.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Global placement
# An even spread at 0.60 left the detailed router 37,589 violations, most of
# them met1 shorts, after three iterations (run slice-route-2), and 0.55 was
# taken until slice-route-8.
# The two halves of the best-two sort and the output stage hold 1.45 cell
# pins per um2 against 1.0 in the key matchers, and the detailed router's
# last markers stayed in their region, met1 shorts between nets (slice-route-6:
# 433 markers at iteration 15, all in x 300 to 650 um, y 250 to 550 um; the
# same with padding in slice-route-7 and slice-route-8). The global placer
# reads no padding of single cells, so a partial blockage over that region
# leaves 70% of its sites to it, which lowers the cell and pin density there
# by about a fifth, and is taken away again before legalization. A site of
# padding on either side of the sort's cells keeps their pins apart in
# detailed placement.
set block [ord::get_db_block]
set spread [odb::dbBlockage_create $block [ord::microns_to_dbu 120] [ord::microns_to_dbu 230] \
  [ord::microns_to_dbu 740] [ord::microns_to_dbu 600]]
$spread setMaxDensity 70
set_placement_padding -instances [get_cells -hierarchical {u_upper/* u_lower/* u_output/*}] \
  -left 1 -right 1
global_placement -density 0.62 -timing_driven -routability_driven
odb::dbBlockage_destroy $spread

# Scan chains
# Stitched by location once the flops have their places, so that repair
# buffers the chains with the rest.
set scan_groups {{core_clk {0 1}}}
set scan_report build/clct_slice/reports
source flow/common/scan_stitch.tcl

# Electrical repair
estimate_parasitics -placement
repair_design

# Setup repair
repair_timing -setup

# Legalization
# conb_1 next to some cells breaks npc.2 in the GDS, so it keeps one site clear
# on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
write_db build/clct_slice/placed.odb

# Checks
source flow/common/check_placed.tcl

# Timing with ideal clocks
estimate_parasitics -placement
set report build/clct_slice/reports/place
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# Worst paths with their logic depth
set paths [open $report.paths.txt w]
foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1] {
  set depth -1
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] == "output"} {
      incr depth
    }
  }
  puts $paths [format "%8.3f %3d %s -> %s" [get_property $path_end slack] $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $paths

# Summary
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] != "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  }
}
set summary [format "setup_wns %.3f setup_tns %.3f hold_wns %.3f cells %d cell_area %.0f" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] $cells $cell_area]
set summary_file [open $report.summary.txt w]
puts $summary_file $summary
close $summary_file
puts "place: $summary"
