# lipari_clct views: kit cells, the SRAM's run-time copies and the partition's abstract

source flow/common/kit.tcl

set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
read_lef build/kit/$sram_name.lef
read_lef build/clct_slice/abstract/clct_slice.lef

# The SRAM has a typical view only, and it stands in at every corner.
foreach corner $corners {
  read_liberty -corner $corner build/kit/${sram_name}_TT_1p8V_25C.lib
  read_liberty -corner $corner build/clct_slice/abstract/clct_slice_$corner.lib
}

# The flow reads its own clock file, which leaves the test pins free.
set sdc_files {constraints/lipari_clct_flow.sdc constraints/lipari_clct.sdc constraints/lipari_clct_scan.sdc}
