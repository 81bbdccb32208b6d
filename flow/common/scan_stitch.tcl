# Scan chains by location, one clock domain per chain
# Set before sourcing: scan_groups, a list of {clock_port {chain ...}}, and
# scan_report, the folder for scan_chains.tsv and scan_order.tsv.
# Optional: scan_regions, a list of {name x0 y0 x1 y1} in um, in the order
# that the chains visit them. Each flop belongs to the first region that holds
# it, and the rows of one region are walked before the next, so that a chain
# crosses a macro row only where one region ends. Without it the rows of the
# whole core are walked, and each chain turns back so that both of its ends
# lie near the scan pins on the west edge.

set block [ord::get_db_block]

proc scan_clock_root {net} {
  # Follows a clock net back through gates and buffers to its port.
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {sdlclkp|dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_buffer_input {iterm} {
  set inst [$iterm getInst]
  if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
    return [$inst findITerm A]
  }
  return ""
}

proc scan_samples_port {flop} {
  # A flop whose D comes from an input port, perhaps through one buffer, is
  # kept off a chain's end: a synchronizer's first stage must reach nothing
  # but its second stage.
  set net [[$flop findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [scan_buffer_input $iterm]
      if {$input != "" && [$input getNet] != "NULL" && [llength [[$input getNet] getBTerms]]} {
        return 1
      }
    }
  }
  return 0
}

# Scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?dfxtp_} [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root == ""} {
    error "scan stitch: no clock port found for [$inst getName]"
  }
  dict lappend flops_by_clock $root $inst
}

set tsv [open $scan_report/scan_chains.tsv w]
puts $tsv "chain\tscan_in\tscan_out\tlength\tclock"
set order [open $scan_report/scan_order.tsv w]
puts $order "chain\tposition\tinstance"

foreach group $scan_groups {
  lassign $group clock chains
  if {![dict exists $flops_by_clock $clock]} {
    error "scan stitch: no scan flops on $clock"
  }

  # Serpentine order: rows from south to north, alternating direction, one
  # region after the other
  set keyed {}
  foreach flop [dict get $flops_by_clock $clock] {
    lassign [$flop getLocation] x y
    set region 0
    set y0 0
    if {[info exists scan_regions]} {
      set region -1
      set index 0
      foreach box $scan_regions {
        lassign $box name bx0 by0 bx1 by1
        if {$x >= [ord::microns_to_dbu $bx0] && $x < [ord::microns_to_dbu $bx1] &&
            $y >= [ord::microns_to_dbu $by0] && $y < [ord::microns_to_dbu $by1]} {
          set region $index
          set y0 [ord::microns_to_dbu $by0]
          break
        }
        incr index
      }
      if {$region < 0} {
        error "scan stitch: [$flop getName] at ($x, $y) lies in no scan region"
      }
    }
    set row [expr {($y - $y0) / 2720}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $region $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 2 $keyed] {
    lappend ordered [lreplace $item 2 2]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set count [llength $ordered]
  dict unset flops_by_clock $clock

  set first 0
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set last [expr {($index + 1) * $count / $chain_count - 1}]
    set members {}
    foreach item [lrange $ordered $first $last] {
      lappend members [lindex $item 2]
    }
    set first [expr {$last + 1}]

    # Without regions, each chain runs east along the south half of its flops
    # and back west along the north half, so that both of its ends lie near
    # the scan pins on the west edge.
    if {![info exists scan_regions]} {
      set by_y {}
      foreach flop $members {
        lassign [$flop getLocation] x y
        lappend by_y [list $y $x $flop]
      }
      set by_y [lsort -integer -index 0 $by_y]
      set half [expr {[llength $by_y] / 2}]
      set members {}
      foreach item [lsort -integer -index 1 [lrange $by_y 0 [expr {$half - 1}]]] {
        lappend members [lindex $item 2]
      }
      foreach item [lsort -integer -decreasing -index 1 [lrange $by_y $half end]] {
        lappend members [lindex $item 2]
      }
    }

    # Keep a port-sampling flop off the end
    set tail [expr {[llength $members] - 1}]
    while {$tail > 0 && [scan_samples_port [lindex $members $tail]]} {
      incr tail -1
    }
    if {$tail != [llength $members] - 1} {
      set members [concat [lreplace $members $tail $tail] [list [lindex $members $tail]]]
    }

    # Head: the scan_in port, or the buffer that the flow put behind it
    set in_bterm [$block findBTerm "scan_in\[$chain\]"]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$in_bterm == "NULL" || $out_bterm == "NULL"} {
      error "scan stitch: chain $chain has no scan_in or scan_out port"
    }
    set previous [$in_bterm getNet]
    foreach iterm [$previous getITerms] {
      set inst [$iterm getInst]
      if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
        set previous [[$inst findITerm X] getNet]
      }
    }

    set position 0
    foreach flop $members {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
      puts $order "$chain\t$position\t[$flop getName]"
      incr position
    }

    # Tail: the port's own buffer takes the last Q
    # The buffers and tie that held the port low are left without loads. They
    # are removed in the next stage's fresh session, since removing them here
    # crashed the repair that follows (a stale terminal in the timer).
    set out_net [$out_bterm getNet]
    set port_driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set port_driver [$iterm getInst]
      }
    }
    if {$port_driver == "" || ![regexp {__(clk)?buf_} [[$port_driver getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is not driven by a buffer"
    }
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $previous

    puts $tsv "$chain\tscan_in\[$chain\]\tscan_out\[$chain\]\t[llength $members]\t$clock"
    puts "scan stitch: chain $chain on $clock, [llength $members] flops"
  }
}

if {[dict size $flops_by_clock]} {
  error "scan stitch: flops on [dict keys $flops_by_clock] belong to no chain"
}
close $tsv
close $order
