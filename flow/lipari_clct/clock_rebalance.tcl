# lipari_clct clock balance on the global route's parasitics
#
# The tree stage balances its groups on the placement estimate, which gave
# the top's registers 0.18 ns after the partitions', while the global route's
# parasitics gave 0.63 ns and extraction about 0.57 ns (top-route-7). So,
# once the first global route stands, each group's delay buffers (in front of
# its leaf driver) are taken out or added until its mean register arrival at
# the slow corner lies at the partitions' mean plus its planned offset. The
# partitions' arrival is their clock pin plus their own insertion from the
# views. The second global route after repair then routes the changed nets.
#
# Sourced by clock_balance.tcl, in a session of its own, with the parasitics
# of the global route estimated, and by grt.tcl for the report.
# rebalance_report FILE writes the group table; rebalance_groups changes the
# delay buffers and returns the number of changes.

set rebalance_step 0.19
set rebalance_tolerance 0.1

# Sinks of each group: every clock pin behind its leaf driver, through the
# cluster buffers and clock gates; antenna diodes are left out.
proc rebalance_walk {net group} {
  global rebalance_sink
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *sdlclkp* $master]} {
      rebalance_walk [[$inst findITerm GCLK] getNet] $group
    } elseif {[string match *clkbuf* $master]} {
      rebalance_walk [[$inst findITerm X] getNet] $group
    } elseif {![string match *diode* $master]} {
      dict set rebalance_sink "[$inst getName]/[[$iterm getMTerm] getName]" $group
    }
  }
}

proc rebalance_arrivals {} {
  global rebalance_sink slice_views
  set block [ord::get_db_block]
  set rebalance_sink [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^clock_leaf_(.*)$} [$inst getName] -> group]} {
      rebalance_walk [[$inst findITerm X] getNet] $group
    }
  }
  set file [open $slice_views/insertion_slow.txt]
  set slice_insertion [string trim [read $file]]
  close $file
  set values [dict create]
  dict for {name group} $rebalance_sink {
    set pin [get_pins -quiet [string map {\\ ""} $name]]
    if {$pin eq ""} { error "clock balance: pin $name not found" }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} { error "clock balance: no arrival at $name" }
    dict lappend values $group $arrival
  }
  for {set column 0} {$column < 4} {incr column} {
    set arrival [get_property [get_pins u_slice$column/core_clk] arrival_max_rise]
    dict set values slice$column [list [expr {$arrival + $slice_insertion}]]
  }
  set means [dict create]
  dict for {group list} $values {
    dict set means $group [list [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] \
      [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [llength $list]]
  }
  return $means
}

# Planned offsets as in the tree stage: the south band and the south clock
# gates 0.1 ns after the partitions, the weight SRAMs 0.1 ns before them.
proc rebalance_offset {group} {
  set block [ord::get_db_block]
  if {[string match south* $group]} { return 0.1 }
  if {[string match wram* $group]} { return -0.1 }
  if {[string match gate* $group]} {
    set slice_bottom [[[$block findInst u_slice0] getBBox] yMin]
    lassign [[$block findInst clock_leaf_$group] getLocation] x y
    if {$y < $slice_bottom} { return 0.1 }
  }
  return 0.0
}

proc rebalance_target {means} {
  set sum 0.0
  for {set column 0} {$column < 4} {incr column} {
    set sum [expr {$sum + [lindex [dict get $means slice$column] 0]}]
  }
  return [expr {$sum / 4}]
}

proc rebalance_report {file means} {
  set target [rebalance_target $means]
  set out [open $file w]
  puts $out "group\tdelay_buffers\tplanned_ns\tslow_mean_ns\tslow_min_ns\tslow_max_ns\tsinks"
  foreach group [lsort [dict keys $means]] {
    lassign [dict get $means $group] mean low high count
    puts $out [format "%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d" $group [llength [rebalance_chain $group]] \
      [expr {$target + [rebalance_offset $group]}] $mean $low $high $count]
  }
  close $out
}

# The delay buffers in front of a group's leaf driver, nearest the leaf first
proc rebalance_chain {group} {
  set block [ord::get_db_block]
  set leaf [$block findInst clock_leaf_$group]
  if {$leaf eq "NULL"} { return {} }
  set chain {}
  set iterm [$leaf findITerm A]
  while {1} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} { break }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
  return $chain
}

proc rebalance_groups {means} {
  global rebalance_step rebalance_tolerance
  set block [ord::get_db_block]
  set db [ord::get_db]
  set target [rebalance_target $means]
  set changes 0
  dict for {group values} $means {
    if {[string match slice* $group]} { continue }
    set leaf [$block findInst clock_leaf_$group]
    if {$leaf eq "NULL"} { error "clock balance: no leaf driver for $group" }
    set deficit [expr {$target + [rebalance_offset $group] - [lindex $values 0]}]
    if {abs($deficit) <= $rebalance_tolerance} { continue }
    set count [expr {int(abs($deficit) / $rebalance_step + 0.5)}]
    if {$deficit < 0} {
      set chain [rebalance_chain $group]
      set count [expr {min($count, [llength $chain])}]
      for {set n 0} {$n < $count} {incr n} {
        set delay [lindex $chain $n]
        set output [[$delay findITerm X] getNet]
        set input [[$delay findITerm A] getNet]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        incr changes
      }
      puts [format "clock balance: %-8s %.3f ns late, %d delay buffers out" $group [expr {-$deficit}] $count]
    } else {
      lassign [$leaf getLocation] x y
      for {set n 0} {$n < $count} {incr n} {
        set name clock_delay_${group}_grt$n
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_2] $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set input [[$leaf findITerm A] getNet]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$leaf findITerm A] disconnect
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $net
        [$leaf findITerm A] connect $net
        incr changes
      }
      puts [format "clock balance: %-8s %.3f ns early, %d delay buffers in" $group $deficit $count]
    }
  }
  return $changes
}
