# clct_slice repair stage: the result of the routing passes
#
# A repair whose passes still leave a marker on a net that they routed is
# dropped, and the routed partition (round 1) or round 1's result (round 2)
# is kept with its misses. Otherwise the
# repaired partition is written, with its antenna report and extraction.

source flow/common/kit.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set report build/clct_slice/reports/eco
set state $report
read_db build/clct_slice/eco_pass.odb
set block [ord::get_db_block]
source flow/common/eco_route.tcl
set left [eco_route_read_nets $state.next_nets]
if {![file exists $state.done]} {
  puts "eco: the routing passes did not end"
}
set unrouted [eco_route_unrouted]
if {[llength $unrouted]} {
  puts "eco: [llength $unrouted] nets have no wire: [lrange $unrouted 0 9]"
}
if {[dict size $left] > 0 || ![file exists $state.done] || [llength $unrouted]} {
  if {$round == 1} {
    puts "eco: [dict size $left] nets still in markers after the last pass or nets without wires, so the routed partition is kept"
    file copy -force build/clct_slice/routed.odb build/clct_slice/eco.odb
    file copy -force $report.route.spef $report.spef
    file copy -force $report.before.rpt $report.after.rpt
  } else {
    puts "eco: [dict size $left] nets still in markers after the last pass or nets without wires, so round 1's result is kept"
    file copy -force build/clct_slice/eco_r1.odb build/clct_slice/eco.odb
    file copy -force $report.r1.spef $report.spef
    file copy -force $report.r1.after.rpt $report.after.rpt
  }
  exit
}
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]

# Round 2 runs only after a round 1 that was kept (see the Makefile).
close [open $report.r$round.kept w]

# Antennas after the repair, as the sign-off reads them
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/clct_slice/eco.odb

# After repair, on the maximum RC rules again
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $report.spef
read_spef $report.spef
report_check_types -max_slew -max_capacitance -violators > $report.after.rpt
puts [format "eco: after repair WNS %.3f ns, hold WNS %.3f ns, %d slew and %d capacitance violations" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
