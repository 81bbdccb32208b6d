# Antenna diodes beside each gate pin that is over the ratio on the routed
# wires, as check_antennas reports it
#
# repair_antennas on a routed partition also took the wires of nets that it
# gave no diode (33 besides its 86 in probe 1 of slice-eco-8), and those long
# nets then made the repair's route slow to converge (413 markers on routed
# nets after ten iterations). Here a diode_2 goes beside each pin over the
# ratio and joins its net; nothing else is changed. The caller legalizes the
# new diodes with every other cell locked.
#
# eco_diodes report_file: returns a dict of net name to net that got diodes

proc eco_diodes {report_file} {
  set block [ord::get_db_block]
  set violators [check_antennas -report_file $report_file]
  if {![file exists $report_file]} { error "eco: no antenna report $report_file" }
  set fh [open $report_file]
  set net_name ""
  set pin_name ""
  set pins [dict create]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net_name eq "" || $pin_name eq ""} { error "eco: violation without net or pin in $report_file" }
      dict set pins $pin_name $net_name
    }
  }
  close $fh
  if {$violators > 0 && [dict size $pins] == 0} {
    error "eco: $violators antenna nets, but no pin over the ratio read from $report_file"
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
  if {$master eq "NULL"} { error "eco: no diode_2" }
  set nets [dict create]
  set count 0
  dict for {pin_name net_name} $pins {
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} { error "eco: antenna pin $pin_name or net $net_name not found" }
    while {[$block findInst "ANTENNA_ECO_$count"] ne "NULL"} { incr count }
    set diode [odb::dbInst_create $block $master "ANTENNA_ECO_$count"]
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    dict set nets $net_name $net
    incr count
  }
  puts "eco: $violators nets over the antenna ratio, [dict size $pins] diodes beside their pins"
  return $nets
}
