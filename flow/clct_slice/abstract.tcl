# clct_slice views for the top at one corner (CORNER)
# Each corner has a session of its own: with several corners loaded, the fast
# view would get the slow corner's clock-to-output and hide hold at the top.

set corner $::env(CORNER)
set corners [list $corner]
source flow/common/kit.tcl
read_db build/clct_slice/placed.odb
set abstract_views 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
# Free as in the flow, so that the views keep the scan arcs of the shift mode
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
estimate_parasitics -placement

file mkdir build/clct_slice/abstract
write_timing_model -library_name clct_slice_$corner -cell_name clct_slice \
  build/clct_slice/abstract/clct_slice_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers build/clct_slice/abstract/clct_slice.lef
}
