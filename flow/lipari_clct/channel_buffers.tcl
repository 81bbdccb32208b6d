# lipari_clct repair buffers back into the channels (repair stage)
#
# Repair buffers a long net along its straight line, and where that line
# crosses the partition row, the buffers that fall on a partition are
# legalized above the row (band A) or below it (south band), whichever edge
# is nearer. A chain of them then runs north and south across the row at
# every buffer: in top-signoff-3 most of the 148 slew misses lay on such
# chains (wire19239 at y 38 um, driven from y 783 um and driving a load at
# y 108 um), review finding F4. A buffer above the row whose driver and
# loads all lie below it or in a channel (or the reverse) is such a detour, and moves into
# the channel nearest to its driver and loads, at their mean height within
# the row. Three passes let a chain's buffers follow each other.
# Sourced before legalization in the repair stage; it sets channel_moved.

proc channel_buffers_ends {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} { continue }
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set driving [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} { continue }
      # The driver of the input net, the loads of the output net
      if {$driving == [$other isOutputSignal]} { continue }
      if {[string match *__diode_* [[[$other getInst] getMaster] getName]]} { continue }
      set box [$other getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set channel_dbu [$block getDbUnitsPerMicron]
set partitions {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  lappend partitions [[$block findInst $name] getBBox]
}
set row_y0 [tcl::mathfunc::min {*}[lmap box $partitions {$box yMin}]]
set row_y1 [tcl::mathfunc::max {*}[lmap box $partitions {$box yMax}]]
# Channel centres: between neighbouring partitions, and just outside the
# row's west and east ends
set channel_xs [list [expr {[[lindex $partitions 0] xMin] - 20 * $channel_dbu}]]
for {set i 0} {$i < 3} {incr i} {
  lappend channel_xs [expr {([[lindex $partitions $i] xMax] + [[lindex $partitions [expr {$i + 1}]] xMin]) / 2}]
}
lappend channel_xs [expr {[[lindex $partitions 3] xMax] + 20 * $channel_dbu}]
set margin [expr {10 * $channel_dbu}]

set channel_moved 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set moved_now 0
  foreach inst [$block getInsts] {
    if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { continue }
    if {[$inst getPlacementStatus] ni {PLACED}} { continue }
    set clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} { continue }
    set box [$inst getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y > $row_y0 && $y < $row_y1} { continue }
    set points [channel_buffers_ends $inst]
    if {[llength $points] < 2} { continue }
    set above 0
    set below 0
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point px py
      # A partition's pins lie just inside its edge and count for that side.
      if {$py >= $row_y1 - $margin / 2} { incr above } elseif {$py <= $row_y0 + $margin / 2} { incr below }
      incr sum_x $px
      incr sum_y $py
    }
    set count [llength $points]
    # Ends inside the row's height stand in a channel (or are buffers moved
    # there in an earlier pass) and count for neither side.
    if {!(($y >= $row_y1 && $above == 0) || ($y <= $row_y0 && $below == 0))} { continue }
    set mean_x [expr {$sum_x / $count}]
    set mean_y [expr {$sum_y / $count}]
    set best_x [lindex $channel_xs 0]
    foreach cx $channel_xs {
      if {abs($cx - $mean_x) < abs($best_x - $mean_x)} { set best_x $cx }
    }
    set new_y [expr {min(max($mean_y, $row_y0 + $margin), $row_y1 - $margin)}]
    $inst setLocation [expr {$best_x - ([$box xMax] - [$box xMin]) / 2}] $new_y
    incr moved_now
  }
  incr channel_moved $moved_now
  puts "eco: channel pass $pass moved $moved_now buffers whose driver and loads lie across the partition row"
  if {$moved_now == 0} { break }
}
