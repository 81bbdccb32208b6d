# Outline of every placed instance by unit, for picture.py

read_db build/lipari_clct/placed.odb
set block [ord::get_db_block]
file mkdir build/lipari_clct/reports
set out [open build/lipari_clct/reports/picture.tsv w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "keepout\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[regexp {^(u_[a-z0-9_]+?)[0-9]*/} $name -> prefix]} {
    set unit $prefix
  } elseif {[string match *buf* [$master getName]]} {
    set unit buffer
  } else {
    set unit top
  }
  set box [$inst getBBox]
  puts $out "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
