# lipari_clct fill and final views

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/eco.odb

# Filler
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# Placement blockages
# The soft blockages between the SRAMs only steered placement. The stream
# step draws DEF blockages on 14/0, which the kit's map does not hold.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Views
write_db build/lipari_clct/final.odb
write_def build/lipari_clct/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} build/lipari_clct/final.v
