# Channels between the partition instances of lipari_clct, at most 40 um

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}
set top_file [setting CHANNELS_TOP build/lipari_clct/placed.odb]
if {![file exists $top_file]} { error "check_channels: database '$top_file' does not exist" }
set db [odb::dbDatabase_create]
odb::read_db $db $top_file
set block [[$db getChip] getBlock]
proc um {dbu} { return [format %.2f [expr {$dbu / 1000.0}]] }

# Instances by master, west to east
proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $found] { lappend sorted [lindex $pair 1] }
  return $sorted
}

set misses 0
set slices [instances_of $block clct_slice]
if {[llength $slices] != 4} {
  puts "check_channels: MISS [llength $slices] instances of clct_slice, not 4"
  incr misses
}

# Partition channels
# Neighbours must face each other across the channel, so their y ranges must
# overlap. A negative width is an overlap.
for {set i 1} {$i < [llength $slices]} {incr i} {
  set west [lindex $slices [expr {$i - 1}]]
  set east [lindex $slices $i]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set width [expr {[$east_box xMin] - [$west_box xMax]}]
  set status ok
  if {$width <= 0 || $width > 40000} {
    set status MISS
    incr misses
  }
  if {[$west_box yMax] <= [$east_box yMin] || [$east_box yMax] <= [$west_box yMin]} {
    set status MISS
    incr misses
  }
  puts "check_channels: [$west getName] to [$east getName] [um $width] um, target 0 to 40 um  $status"
}

# SRAM gaps, for information
# The macros are grouped into rows by their lower edge.
set rows [dict create]
foreach inst [instances_of $block sky130_sram_2kbyte_1rw1r_32x512_8] {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
if {[dict size $rows] == 0} {
  puts "check_channels: MISS no SRAM instances"
  incr misses
}
foreach y [lsort -integer [dict keys $rows]] {
  set gaps {}
  set row [dict get $rows $y]
  for {set i 1} {$i < [llength $row]} {incr i} {
    set west_box [[lindex $row [expr {$i - 1}]] getBBox]
    set east_box [[lindex $row $i] getBBox]
    lappend gaps [um [expr {[$east_box xMin] - [$west_box xMax]}]]
  }
  puts "check_channels: SRAM row at y [um $y] um ([llength $row] macros), gaps $gaps um (specification 177.56, no target)"
}

if {$misses > 0} {
  puts "check_channels: FAIL, $misses misses"
  exit 1
}
puts "check_channels: PASS"
