# Clock gate balance after the tree
# The tree builder balances a gated branch against the free ones only
# coarsely, and here the gated registers came out about 0.3 ns early at the
# slow corner. Delay buffers go in front of each gate's clock pin until its
# registers' mean arrival meets that of the free registers in its group.
# Set before sourcing: register_group (instance name to group), or nothing
# for one group, and delay_cell.

set block [ord::get_db_block]
set db [ord::get_db]

proc gate_registers {gate} {
  # Registers behind a gate, through the buffers of its tree
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[regexp {__clk(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } else {
        lappend found [string map {\\ ""} [$inst getName]]
      }
    }
  }
  return $found
}

proc register_arrivals {corner} {
  estimate_parasitics -placement
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict set arrivals [sta::get_full_name [$pin instance]] [expr {[dict get $corners $corner] * 1e9}]
    }
  }
  return $arrivals
}

proc mean_of {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gated [dict create]
set gated_names [dict create]
foreach gate $gates {
  set name [string map {\\ ""} [$gate getName]]
  dict set gated $name [gate_registers $gate]
  foreach register [dict get $gated $name] { dict set gated_names $register 1 }
}
if {![info exists register_group]} {
  set register_group [dict create]
}
proc group_of {name} {
  global register_group
  return [expr {[dict exists $register_group $name] ? [dict get $register_group $name] : "all"}]
}

set_propagated_clock [all_clocks]
set gate_step [dict create]
set gate_added [dict create]
set gate_before [dict create]
set gate_number [dict create]
foreach gate $gates {
  set name [string map {\\ ""} [$gate getName]]
  dict set gate_number $name [dict size $gate_number]
  dict set gate_step $name 0.15
  dict set gate_added $name 0
}
for {set round 0} {$round < 6} {incr round} {
  set arrivals [register_arrivals slow]
  set free [dict create]
  dict for {name arrival} $arrivals {
    if {![dict exists $gated_names $name]} { dict lappend free [group_of $name] $arrival }
  }
  set changed 0
  foreach gate $gates {
    set name [string map {\\ ""} [$gate getName]]
    set values {}
    foreach register [dict get $gated $name] {
      if {[dict exists $arrivals $register]} { lappend values [dict get $arrivals $register] }
    }
    set group [group_of $name]
    if {![llength $values] || ![dict exists $free $group]} { continue }
    set deficit [expr {[mean_of [dict get $free $group]] - [mean_of $values]}]
    if {[dict exists $gate_before $name]} {
      lassign [dict get $gate_before $name] before count
      set per_buffer [expr {([mean_of $values] - $before) / $count}]
      if {$per_buffer > 0.02} { dict set gate_step $name $per_buffer }
      dict unset gate_before $name
    }
    puts [format "gate balance: %s %d registers, %.3f ns behind the free ones" $name [llength $values] $deficit]
    if {$deficit < 0.06} { continue }
    set count [expr {max(1, int($deficit / [dict get $gate_step $name] + 0.5))}]
    lassign [$gate getLocation] x y
    for {set n 0} {$n < $count} {incr n} {
      set index [dict get $gate_added $name]
      set clock_pin [$gate findITerm CLK]
      set input [$clock_pin getNet]
      set delay_name "clock_gate_delay_[dict get $gate_number $name]_$index"
      set delay_net [odb::dbNet_create $block ${delay_name}_net]
      $delay_net setSigType CLOCK
      set delay [odb::dbInst_create $block [$db findMaster $delay_cell] $delay_name]
      $delay setLocation $x $y
      $delay setPlacementStatus PLACED
      [$delay findITerm A] connect $input
      [$delay findITerm X] connect $delay_net
      $clock_pin disconnect
      $clock_pin connect $delay_net
      dict incr gate_added $name
    }
    dict set gate_before $name [list [mean_of $values] $count]
    set changed 1
  }
  if {!$changed} { break }
}
