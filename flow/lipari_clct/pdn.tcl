# lipari_clct taps and power grid

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/floorplan.odb
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Taps
# Rows stop 2 um short of every macro so its edge pins keep their access.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1|VDD)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1|VSS)$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# met4 runs upright between the macros and met5 runs across everything. The
# met5 straps reach the die edge, where the chip's ring feeds them.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
# The SRAMs' rings and the partitions' straps are met4, joined from met5.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen -dont_add_pins

# Supply pins
# Each met5 strap gets a pin at both of its ends on the die edge, so that the
# grid is fed only where the ring meets it.
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set met5 [$tech findLayer met5]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} { set term [odb::dbBTerm_create $net $name] }
  $term setSigType [$net getSigType]
  $term setIoType INOUT
  $term setSpecial
  set ends 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $met5} continue
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + [dbu 2.0]}] \
                                 east [expr {[$die xMax] - [dbu 2.0]}] [$die xMax]] {
        if {[$wire xMin] > $x0 || [$wire xMax] < $x1} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $met5 $x0 $y0 $x1 $y1
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "pdn: $name fed at $ends strap ends"
  if {$ends == 0} { error "pdn: no met5 strap of $name reaches the die edge" }
}

write_db build/lipari_clct/pdn.odb
