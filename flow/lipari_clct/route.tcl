# lipari_clct detailed routing, met1 to met5

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/grt.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_max_fanout 24 [current_design]
source $platform_dir/setRC.tcl
set report build/lipari_clct/reports/route

# Layers as in global routing
set_routing_layers -signal met1-met5 -clock met3-met5

# Detailed route
# The partition's route settled at 8 markers by iteration 35 and did not
# move them in the 18 iterations after (run slice-route-4), so the top stops
# after iteration 40, and the antenna rounds' routes after iteration 8.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -droute_end_iter 40 -verbose 1

# Antennas after routing
# Nets that the router's detours pushed over the ratio get diodes and are
# routed once more, up to two rounds.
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
write_db build/lipari_clct/routed.odb
