# lipari_clct clock structure and timing repair

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/placed.odb
source flow/common/sweep.tcl
set_dont_use [get_lib_cells $dont_use_cells]
source flow/common/read_constraints.tcl
source $platform_dir/setRC.tcl
set_max_fanout 24 [current_design]

# Clock structure
source flow/lipari_clct/clock_structure.tcl

# Constraints again
# The port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree exists.
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
estimate_parasitics -placement
puts [format "cts: before repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Timing repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db build/lipari_clct/cts.odb

# Reports
estimate_parasitics -placement
set report build/lipari_clct/reports/cts
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
set summary [format "setup_wns %.3f setup_tns %.3f hold_wns_fast %.3f hold_wns_slow %.3f" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
set summary_file [open $report.summary.txt w]
puts $summary_file $summary
close $summary_file
puts "cts: $summary"
