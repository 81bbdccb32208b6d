# Read-back of one level's hand-off netlist, Liberty and SPEF in OpenSTA
# scripts/handoff_check.sh starts it in sta and sets the HANDOFF_* variables.

foreach name {HANDOFF_VIEWS HANDOFF_LEVEL} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "handoff_timing: $name is not set" }
}
set views $::env(HANDOFF_VIEWS)
set level $::env(HANDOFF_LEVEL)
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

set problems 0
proc problem {text} {
  incr ::problems
  puts "handoff_timing: FAIL $text"
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { error "handoff_timing: no view $path" }
  return $path
}

# Netlist
# The cells link at the slow corner, the SRAM to the kit's only view, and the
# top's partitions to their own hand-off Liberty as an integrator would.
read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
if {$level eq "lipari_clct"} {
  read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
  read_liberty [need $views/clct_slice/clct_slice_slow.lib]
}
read_verilog [need $views/$level/final.v]
link_design $level

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
puts "handoff_timing: $level netlist links with [dict size $ports] ports and [llength [get_cells *]] instances"

# Liberty of the level, one a corner
# Each must describe every port of the netlist with its direction, and all
# corners must hold the same kinds and numbers of arcs.
set arc_counts {}
foreach {corner name} $corners {
  set file [need $views/$level/${level}_$corner.lib]
  read_liberty $file
  set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
  if {$cell eq ""} {
    problem "$file holds no cell $level in library ${level}_$corner"
    continue
  }
  set bits {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} continue
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set bit [$members next]
        dict set bits [$bit name] [get_property $bit direction]
      }
      $members finish
    } else {
      dict set bits [$port name] [get_property $port direction]
    }
  }
  $iterator finish
  dict for {port direction} $ports {
    if {![dict exists $bits $port]} {
      problem "$file has no pin $port"
    } elseif {[dict get $bits $port] ne $direction} {
      problem "$file has $port as [dict get $bits $port], the netlist as $direction"
    }
  }
  # The timing model keeps the supply pins as plain inputs.
  dict for {port direction} $bits {
    if {![dict exists $ports $port] && $port ni {VDD VSS}} { problem "$file has pin $port, which the netlist lacks" }
  }
  set roles {}
  foreach arcs [$cell timing_arc_sets] {
    dict incr roles [$arcs role]
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} { problem "$file has no $role arcs" }
  }
  dict set arc_counts $corner [lsort -stride 2 -index 0 $roles]
  puts "handoff_timing: $file, [dict size $bits] pins, arcs $roles"
}
if {[llength [lsort -unique [dict values $arc_counts]]] > 1} {
  problem "the corners' Liberty views hold different arcs: $arc_counts"
}

# Parasitics, one SPEF a corner
# A net that has loads but no parasitics means a cut or stale SPEF. Only the
# first few such nets are named.
proc has_loads {name} {
  set pin [get_pins -quiet $name]
  set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
  if {$net in {"" NULL}} { return 0 }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0}
}

foreach {corner name} $corners {
  set file [need $views/$level/${level}_$corner.spef]
  read_spef -name $corner $file
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  set counts {}
  set loaded {}
  set list ""
  foreach line [split $annotation \n] {
    set entry [string trim $line]
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count list]} {
      dict set counts $list $count
    } elseif {$list ne "" && $entry ne "" && [llength $loaded] < 5 && [has_loads $entry]} {
      lappend loaded $entry
    }
  }
  if {[dict size $counts] != 2} {
    problem "report_parasitic_annotation gave no counts for $file"
    continue
  }
  if {[llength $loaded]} {
    problem "$file leaves loaded nets without parasitics ([dict get $counts unannotated] unannotated and\
      [dict get $counts {partially unannotated}] partially annotated drivers), such as [join $loaded {, }]"
  }
  puts "handoff_timing: $file, [dict get $counts unannotated] unannotated drivers, none of them loaded"
}

if {$problems} {
  puts "handoff_timing: $level FAIL, $problems problems"
  exit 1
}
puts "handoff_timing: $level PASS"
