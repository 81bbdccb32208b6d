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
# The first full pass stops after iterations 0 to 3 and keeps what is left,
# so that sign-off reads real figures. A report is written every iteration.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -droute_end_iter 3 -verbose 1
# Antennas after routing are counted here and left to sign-off, since a
# second detailed route does not fit the first pass.
check_antennas -report_file $report.antenna.rpt
write_db build/clct_slice/routed.odb
