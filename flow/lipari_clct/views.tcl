# lipari_clct views: kit cells, the SRAM's run-time copies and the partition's abstract

source flow/common/kit.tcl

set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
read_lef build/kit/$sram_name.lef
# The routed partition's views, or the placed one's for the early checks
set slice_views build/clct_slice/abstract
if {[info exists ::env(SLICE_VIEWS_DIR)]} {
  set slice_views $::env(SLICE_VIEWS_DIR)
}
read_lef $slice_views/clct_slice.lef

# The SRAM has a typical view only, and it stands in at every corner.
foreach corner $corners {
  read_liberty -corner $corner build/kit/${sram_name}_TT_1p8V_25C.lib
  read_liberty -corner $corner $slice_views/clct_slice_$corner.lib
}

# The flow reads its own clock file, which leaves the test pins free.
set sdc_files {constraints/lipari_clct_flow.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc}
