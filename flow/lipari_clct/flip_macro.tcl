# A bad floorplan for check_floorplan.tcl: u_wram1 turned from MX to R0

read_db build/lipari_clct/pdn.odb
set inst [[ord::get_db_block] findInst u_wram1/u_macro]
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus FIRM
write_db build/lipari_clct/fault_flipped.odb
