# Port budgets of clct_slice in one mode, as its own constraints set them
# scripts/flat_timing.sh starts it in sta and sets the BUDGET_* variables.

proc need {path} {
  if {![file isfile $path]} { error "slice_budgets: no file $path" }
  return $path
}

foreach name {BUDGET_NETLIST BUDGET_SDC BUDGET_MODE BUDGET_TABLE} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "slice_budgets: $name is not set" }
}
set mode $::env(BUDGET_MODE)
set table_file $::env(BUDGET_TABLE)
file mkdir [file dirname $table_file]
file delete -force $table_file

# Partition alone
# Only the constraints are wanted, so one corner and ideal clocks will do.
read_liberty [need $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
read_verilog [need $::env(BUDGET_NETLIST)]
link_design clct_slice
foreach sdc $::env(BUDGET_SDC) {
  read_sdc [need $sdc]
}

# Constraints as OpenSTA holds them
# write_sdc gives one delay, one side and one port a line, whatever variables
# and collections the source used. A delay line of any other shape stops the
# script rather than being passed over.
set dump [file rootname $table_file].sdc
write_sdc -no_timestamp $dump

set periods {}
set clock_ports {}
set uncertainty {}
set delays {}
set handle [open $dump]
while {[gets $handle line] >= 0} {
  if {[regexp {^create_clock -name (\S+) -period ([0-9.]+).* \[get_ports \{(\S+)\}\]$} $line -> clock period port]} {
    dict set periods $clock $period
    lappend clock_ports $port
  } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([0-9.]+) (\S+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\]( -reference_pin \[get_pins \{\S+\}\])? -(max|min) -add_delay \[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock reference side port]} {
      close $handle
      error "slice_budgets: line of [file tail $dump] does not parse: $line"
    }
    dict set delays $port $side [list $direction $clock $value]
  }
}
close $handle

# Port groups
# A group is a bus or a single port. Every bit must carry the same delay on
# both sides, against one clock.
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set base [regsub {\[[0-9]+\]$} $name {}]
  if {$name in $clock_ports} continue
  dict lappend groups $base $name
}

set rows {}
dict for {group ports} $groups {
  set seen {}
  foreach port $ports {
    foreach side {max min} {
      if {![dict exists $delays $port $side]} {
        error "slice_budgets: $port has no $side [get_property [get_ports $port] direction] delay in mode $mode"
      }
      dict lappend seen $side [dict get $delays $port $side]
    }
  }
  set budget {}
  foreach side {max min} {
    set values [lsort -unique [dict get $seen $side]]
    if {[llength $values] != 1} { error "slice_budgets: the bits of $group have different $side delays: $values" }
    lassign [lindex $values 0] direction clock value
    dict set budget $side $value
  }
  if {![dict exists $periods $clock]} { error "slice_budgets: $group is timed against $clock, which is no clock" }
  foreach side {setup hold} {
    if {![dict exists $uncertainty $clock $side]} { error "slice_budgets: $clock has no $side uncertainty" }
  }

  # Timed in this mode
  # A port that the mode's case analysis holds is "held". Otherwise a scan
  # enable that blocks a data pin can leave a port with a budget but no path.
  set held [lsort -unique [lmap port $ports { sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]] }]]
  set timed {}
  foreach side {max min} {
    if {$held in {0 1}} {
      lappend timed held
      continue
    }
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $ports] -path_delay $side -group_path_count 1]
    lappend timed [expr {[llength $ends] ? "yes" : "no"}]
  }

  lappend rows [list $mode $group $direction [llength $ports] $clock [dict get $periods $clock] \
    [dict get $uncertainty $clock setup] [dict get $uncertainty $clock hold] \
    [dict get $budget max] [dict get $budget min] {*}$timed]
}
if {![llength $rows]} { error "slice_budgets: clct_slice has no ports with a budget" }

# Table
set table [open $table_file w]
puts $table [join {mode group direction bits clock period_ns setup_uncertainty_ns hold_uncertainty_ns budget_max_ns budget_min_ns timed_setup timed_hold} \t]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
puts "slice_budgets: $mode, [llength $rows] port groups in $table_file"
