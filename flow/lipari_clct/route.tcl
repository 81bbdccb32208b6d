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
# The first full pass stops after four iterations and keeps what is left, so
# that sign-off reads real figures. A report is written every iteration.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -droute_end_iter 4 -verbose 1
# Antennas after routing are counted here and left to sign-off, since a
# second detailed route does not fit the first pass.
check_antennas -report_file $report.antenna.rpt
write_db build/lipari_clct/routed.odb
