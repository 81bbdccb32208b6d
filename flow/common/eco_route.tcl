# Incremental detailed route after a repair on a routed level
#
# The router routes every net that has a global-route guide and keeps the
# wires of nets without one. With the guides of a whole routed partition left
# in the database, the repair stage's route began again from scratch (39,654
# markers at iteration 0 in slice-eco-2 and slice-eco-3). With the guides of
# untouched nets cleared, a probe on routed.odb of slice-route-9 with 370
# nets unrouted began at 1,239 markers and stood at 59 after iteration 3.
# A net without a guide cannot move, though, and a resized or moved cell's
# met1 obstructions can lie under such a net's wire: the repair stage of
# slice-eco-4, which routed only its 711 changed nets, stood between 62 and
# 78 markers from iteration 4 to iteration 23. Giving the nets of every cell
# within 2 um of a changed cell their guides back (5,205 nets for 367 changed
# cells) made the route begin at 34,193 markers, as a route from scratch
# does, and giving them back to the nets named by the markers and the nets of
# the cells beside them (125 nets, slice-eco-5) left 66 markers again. So the
# changed nets are routed first, and when markers are left, every net gets
# its guides back and the router runs to its end in the same session. That
# second call starts from the first one's wires: 2,146 markers at iteration 0
# in slice-eco-6, against 39,687 for a route from scratch.
#
# eco_route touched report ?detailed_route options?
#   touched: dict of net name to net whose pins changed (wires destroyed)

# Guides of every signal net, kept before any is cleared
proc eco_route_save_guides {} {
  if {[info exists ::eco_guides]} { return }
  set ::eco_guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $saved]} {
      dict set ::eco_guides [$net getName] $saved
    }
  }
}

proc eco_route_restore_guides {net} {
  if {[llength [$net getGuides]] > 0} { return 1 }
  if {![dict exists $::eco_guides [$net getName]]} { return 0 }
  foreach saved [dict get $::eco_guides [$net getName]] {
    lassign $saved layer via x0 y0 x1 y1 congested
    set box [odb::Rect]
    $box init $x0 $y0 $x1 $y1
    odb::dbGuide_create $net $layer $via $box $congested
  }
  return 1
}

# Route the nets in 'routed'; every other net keeps its wires.
proc eco_route_call {routed report options} {
  set block [ord::get_db_block]
  set kept 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    if {[dict exists $routed [$net getName]]} { continue }
    if {[llength [$net getGuides]] == 0} { incr kept; continue }
    $net clearGuides
    incr kept
  }
  puts "eco: [dict size $routed] nets to route, $kept nets keep their wires"
  detailed_route -output_drc $report.drc.rpt {*}$options -verbose 1
  return [detailed_route_num_drvs]
}

proc eco_route {touched report args} {
  eco_route_save_guides
  set markers [eco_route_call $touched $report $args]
  if {$markers > 0} {
    # Every net gets its guides back, and the router runs to its own end in
    # this session.
    set block [ord::get_db_block]
    set restored 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { continue }
      incr restored [eco_route_restore_guides $net]
    }
    # The router keeps an iteration limit given to an earlier call of the
    # same session (slice-eco-6 stopped at 165 markers after iteration 12),
    # so its own default of 64 is given again.
    puts "eco: $markers markers left after the incremental route; $restored nets get their guides back for a route to the router's end"
    detailed_route -output_drc $report.drc.rpt -droute_end_iter 64 -verbose 1
    set markers [detailed_route_num_drvs]
  }
  puts "eco: $markers markers after the route"
  return $markers
}
