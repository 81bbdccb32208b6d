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
set_routing_layers -signal met1-met5 -clock met4-met5

# Detailed route
detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas -report_file $report.antenna.rpt]} {
  repair_antennas
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
}
write_db build/lipari_clct/routed.odb
