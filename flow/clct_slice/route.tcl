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
# Run to the router's own end (slice-route-4), the markers fell from 47,482
# to 8 by iteration 35 in about three and a half hours, and iterations 36 to
# 52 left those 8 (one spot of the ghost filter) while some took 18 to over
# 45 minutes each. The route stops after iteration 36, and the antenna
# rounds' routes after iteration 8.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -droute_end_iter 36 -verbose 1

# Antennas after routing
# Diodes went in at global routing with a margin; nets that the router's
# detours pushed over again get diodes here and are routed once more, up to
# two rounds, as the stock flow does (repair_antennas legalizes its diodes).
for {set round 1} {$round <= 2} {incr round} {
  set violators [check_antennas -report_file $report.antenna.rpt]
  puts "route: antenna round $round, $violators nets over the ratio"
  if {$violators == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 8 -verbose 1
}
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/clct_slice/routed.odb
