# South pins of lipari_clct in the link block's order

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set top_file [setting PIN_ORDER_TOP build/lipari_clct/pdn.odb]
if {![file exists $top_file]} { error "check_pin_order: database '$top_file' does not exist" }
set db [odb::dbDatabase_create]
odb::read_db $db $top_file
set block [[$db getChip] getBlock]
set die [$block getDieArea]
proc plain {name} { return [string map {\\ {}} $name] }

# West to east, as in the Lipari-CLCT interface, section Top-level ports
set order {}
for {set bit 0} {$bit < 480} {incr bit} { lappend order "hits_i\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend order "cand_o\[$bit\]" }
for {set bit 0} {$bit < 32} {incr bit} { lappend order "ro_data_o\[$bit\]" }
lappend order ro_valid_o l1a_i bc0_i

set misses 0
proc miss {text} {
  global misses
  incr misses
  if {$misses <= 20} { puts "check_pin_order: MISS $text" }
}

# Pin centres
# A pin is on the south edge when every shape of it touches the die's lower
# boundary and lies within the die's width.
set centre [dict create]
set south_names {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [plain [$term getName]]
  set boxes {}
  foreach pin [$term getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] == 0} {
    if {$name in $order} { miss "$name has no pin" }
    continue
  }
  set south 1
  set x_sum 0
  foreach box $boxes {
    if {[$box yMin] != [$die yMin] || [$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]} { set south 0 }
    incr x_sum [expr {[$box xMin] + [$box xMax]}]
  }
  if {$south} {
    lappend south_names $name
    dict set centre $name [expr {$x_sum / (2 * [llength $boxes])}]
  } elseif {$name in $order} {
    miss "$name is not on the south edge"
  }
}
foreach name $south_names {
  if {$name ni $order} { miss "$name is on the south edge but not in the link block's order" }
}

# Order
# Each pin must lie strictly east of the one before it in the list.
set out_of_order 0
set previous ""
foreach name $order {
  if {![dict exists $centre $name]} continue
  if {$previous ne "" && [dict get $centre $name] <= [dict get $centre $previous]} {
    incr out_of_order
    miss [format "%s at x %.3f um is not east of %s at x %.3f um" $name \
      [expr {[dict get $centre $name] / 1000.0}] $previous [expr {[dict get $centre $previous] / 1000.0}]]
  }
  set previous $name
}
set placed 0
foreach name $order {
  if {[dict exists $centre $name]} { incr placed }
}
puts "check_pin_order: $placed of [llength $order] pins on the south edge, $out_of_order out of order"


if {$misses > 0} {
  puts "check_pin_order: FAIL, $misses misses"
  exit 1
}
puts "check_pin_order: PASS"
