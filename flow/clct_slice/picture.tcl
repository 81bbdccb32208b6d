# Outline of every placed cell of the partition by unit, for picture.py

read_db build/clct_slice/placed.odb
set block [ord::get_db_block]
file mkdir build/clct_slice/reports
set out [open build/clct_slice/reports/picture.tsv w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set name [$inst getName]
  if {[regexp {^(u_[a-z]+)} $name -> prefix]} {
    set unit $prefix
  } elseif {[regexp {^g_key.*\.(u_[a-z]+)/} $name -> prefix]} {
    set unit $prefix
  } elseif {[string match *buf* [$master getName]]} {
    set unit buffer
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
