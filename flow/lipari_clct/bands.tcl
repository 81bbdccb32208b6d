# Band utilization of the placed top, from the macro rows that bound each band

set block [ord::get_db_block]
set core [$block getCoreArea]
proc box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "bands: no instance $name" }
  return [$inst getBBox]
}
set slice_west [box_of u_slice0]
set slice_east [box_of u_slice3]
set weight_west [box_of u_wram0/u_macro]
set weight_east [box_of u_wram3/u_macro]
set buffer_west [box_of u_bram0/u_macro]
set buffer_east [box_of u_bram3/u_macro]

set bands [dict create \
  south [list [$slice_west xMin] [$core yMin] [$slice_east xMax] [$slice_west yMin]] \
  band_a [list [$weight_west xMin] [$slice_west yMax] [$weight_east xMax] [$weight_west yMin]] \
  band_b [list [$weight_west xMin] [$weight_west yMax] [$weight_east xMax] [$buffer_west yMin]] \
  north [list [$buffer_west xMin] [$buffer_west yMax] [$buffer_east xMax] [$core yMax]] \
  west [list [$core xMin] [$core yMin] [$weight_west xMin] [$core yMax]] \
  east [list [$weight_east xMax] [$core yMin] [$core xMax] [$core yMax]]]

# Free area is the band's rows; cells count where their centre lies.
dict for {band box} $bands {
  set free($band) 0.0
  set used($band) 0.0
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    set width [expr {min($x1, [$row_box xMax]) - max($x0, [$row_box xMin])}]
    if {$width <= 0 || [$row_box yMin] < $y0 || [$row_box yMax] > $y1} continue
    set free($band) [expr {$free($band) + $width * double([$row_box dy])}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set inst_box [$inst getBBox]
  set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
  set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
  dict for {band box} $bands {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
    set used($band) [expr {$used($band) + double([$master getWidth]) * [$master getHeight]}]
    break
  }
}
dict for {band box} $bands {
  lassign $box x0 y0 x1 y1
  set size [format "%.2f x %.2f" [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
  set percent [expr {$free($band) > 0 ? 100.0 * $used($band) / $free($band) : 0.0}]
  puts [format "bands: %-7s %-20s %9.0f um2 of cells, %5.1f%% of its rows" \
    $band $size [expr {$used($band) / 1.0e6}] $percent]
}

# Cells for the run table, taps left out
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / 1.0e6}]
}
puts [format "bands: %d cells, %.0f um2, taps left out" $cells $cell_area]
