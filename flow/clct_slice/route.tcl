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
# One call to the router's own end. Any later router call on this partition
# starts again from thousands of markers (11,787 after the antenna round of
# slice-route-5, 64,769 in the repair stage of slice-eco-1), so there is no
# antenna round: the diodes go in before this route, and nets that its
# detours push over the ratio are reported.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -verbose 1
puts "route: [detailed_route_num_drvs] markers after the router's last iteration"
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/clct_slice/routed.odb
