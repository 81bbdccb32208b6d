# clct_slice detailed routing, met1 to met4

source flow/common/kit.tcl
read_db build/clct_slice/grt.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set report build/clct_slice/reports/route

# Layers as in global routing
set_routing_layers -signal met1-met4 -clock met3-met4

# Detailed route
# One call to the router's own end. The stage's time limit stops a route
# that does not converge.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -verbose 1
set markers [detailed_route_num_drvs]
global_connect
write_db build/clct_slice/routed_first.odb

# Antennas after routing
# Nets that the router's detours pushed over the ratio get diodes and are
# routed once more. A later router call does not keep the first call's
# routes: in slice-route-5 it began again from 11,787 markers. So the round's
# result is kept only when it has no more markers than the first call.
set violators [check_antennas -report_file $report.antenna.rpt]
puts "route: $markers markers, $violators nets over the antenna ratio after the first call"
if {$violators > 0} {
  repair_antennas
  detailed_route -output_drc $report.antenna_drc.rpt -droute_end_iter 20 -verbose 1
  set round_markers [detailed_route_num_drvs]
  set round_violators [check_antennas -report_file $report.antenna_round.rpt]
  puts "route: antenna round, $round_markers markers, $round_violators nets over the ratio"
  if {$round_markers <= $markers} {
    global_connect
    write_db build/clct_slice/routed.odb
  } else {
    puts "route: the antenna round is dropped"
    file copy -force build/clct_slice/routed_first.odb build/clct_slice/routed.odb
  }
} else {
  file copy -force build/clct_slice/routed_first.odb build/clct_slice/routed.odb
}
