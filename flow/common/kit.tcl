# sky130hd views for the OpenROAD stages
# Set corners to one name before sourcing to load a single corner.

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corner_libs [dict create \
  slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  typical $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib \
  fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
if {![info exists corners]} {
  set corners {slow fast}
}

read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
}

# Cells the platform keeps out of the netlist, for set_dont_use once a design is loaded
set dont_use_cells {*/sky130_fd_sc_hd__probe_p_* */sky130_fd_sc_hd__probec_p_* */sky130_fd_sc_hd__lpflow_*}
