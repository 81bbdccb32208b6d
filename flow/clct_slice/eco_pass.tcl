# clct_slice repair stage: one more routing pass in a session of its own
#
# Routes again the nets that the last pass left in markers (eco.next_nets).
# With none left, it puts diodes on the nets that are over the antenna ratio
# (at most two such rounds), every other cell locked, and routes their nets.
# With neither, it writes eco.done and the loop in the Makefile ends.

source flow/common/kit.tcl
read_db build/clct_slice/eco_pass.odb
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
source $platform_dir/setRC.tcl
set report build/clct_slice/reports/eco
set state $report
set pass $::env(ECO_PASS)
source flow/common/eco_route.tcl

set touched [eco_route_read_nets $state.next_nets]
if {[dict size $touched] == 0} {
  set rounds 0
  if {[file exists $state.antenna_rounds]} {
    set fh [open $state.antenna_rounds]
    set rounds [string trim [read $fh]]
    close $fh
  }
  set violators [check_antennas -report_file $report.pass$pass.antenna.rpt]
  if {$violators == 0 || $rounds >= 2} {
    puts "eco: pass $pass: no marker on a routed net, $violators antenna nets after $rounds antenna rounds; done"
    close [open $state.done w]
    exit
  }
  incr rounds
  set fh [open $state.antenna_rounds w]
  puts $fh $rounds
  close $fh
  # Diodes into free sites, every other cell locked
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source flow/clct_slice/eco_diodes.tcl
  set touched [eco_diodes $report.pass$pass.antenna_diodes.rpt]
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  puts "eco: pass $pass: antenna round $rounds, $violators nets over the ratio, [dict size $touched] nets get diodes"
} else {
  global_route -start_incremental
  puts "eco: pass $pass: [dict size $touched] nets named by the last pass's markers"
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
global_connect
eco_route $touched $report.pass$pass $state -droute_end_iter 10
global_connect
write_db build/clct_slice/eco_pass.odb
