# Markers left by a level's detailed route, read from drc_file
# Cells within 2 um of a marker get one site of padding on each side and are
# left free to move (marker_cells), and the nets that a marker names are
# routed again (marker_nets).

set dbu [$block getDbUnitsPerMicron]
set marker_cells [dict create]
set marker_nets [dict create]
set markers 0

# Placed cells by 20 um bin
set bin [expr {20 * $dbu}]
set bins [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
    for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
      dict lappend bins $bx,$by $inst
    }
  }
}

if {![file exists $drc_file]} {
  error "eco: the route's marker report $drc_file is missing"
}
set fh [open $drc_file]
set drc_text [read $fh]
close $fh
foreach {all srcs x1 y1 x2 y2} [regexp -all -inline \
    {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $drc_text] {
  incr markers
  foreach src [split [string trim $srcs] " "] {
    if {[string match net:* $src]} {
      dict set marker_nets [string range $src 4 end] 1
    }
  }
  set lx [expr {round(($x1 - 2.0) * $dbu)}]
  set ly [expr {round(($y1 - 2.0) * $dbu)}]
  set ux [expr {round(($x2 + 2.0) * $dbu)}]
  set uy [expr {round(($y2 + 2.0) * $dbu)}]
  for {set bx [expr {$lx / $bin}]} {$bx <= $ux / $bin} {incr bx} {
    for {set by [expr {$ly / $bin}]} {$by <= $uy / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach inst [dict get $bins $bx,$by] {
        set box [$inst getBBox]
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
          dict set marker_cells [$inst getName] $inst
        }
      }
    }
  }
}
if {$markers != [regexp -all {violation type:} $drc_text]} {
  error "eco: $markers of [regexp -all {violation type:} $drc_text] markers parsed in $drc_file"
}
# The padding is meant for a few markers that the router no longer moves.
# With many left, the moved cells would only break more routes, and the
# router's own iterations are left to them.
if {$markers > 100} {
  puts "eco: $markers route markers, too many to move cells for; none padded"
  set marker_cells [dict create]
  set marker_nets [dict create]
}
puts "eco: $markers route markers, [dict size $marker_cells] cells beside them padded, [dict size $marker_nets] nets named"
dict for {name inst} $marker_cells {
  set_placement_padding -instances [sta::find_instance $name] -left 1 -right 1
}
