# lipari_clct repair after detailed routing, on extracted parasitics
#
# Round 1 repairs the routed database, round 2 (ECO_ROUND=2) repairs round
# 1's result once more on its own extraction. The repair sees a long routed
# detour only in the extracted parasitics, and the nets that it routes again
# can detour anew: in top-route-8 one output path, ro_data_o[10], went from
# -1.375 ns to -1.162 ns in round 1 through a segment of 0.663 pF.

set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 2} {
  set file [open build/lipari_clct/reports/eco.r1.summary.txt]
  lassign [read $file] - setup - hold - slews - caps
  close $file
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && $caps == 0} {
    puts "eco: round 1 left nothing to repair"
    exit
  }
}
source flow/lipari_clct/views.tcl
read_db [expr {$round == 1 ? "build/lipari_clct/routed.odb" : "build/lipari_clct/eco.odb"}]
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
# No fanout bound after routing: the loads that it counts here are mostly
# antenna diodes, which the route's and the repair's antenna rounds add to
# long nets. In clean-signoff-2 the readout register ro_data_o[8] had 40
# diodes on its data net, and the repair put two fanout buffers in front of
# it (0.56 ns, setup -0.067 ns after round 2). Slew and capacitance repair
# still see the diodes' load, and sign-off counts diodes as capacitance,
# not as fanout.
source $platform_dir/setRC.tcl
set report build/lipari_clct/reports/eco
set block [ord::get_db_block]
set_routing_layers -signal met1-met5 -clock met3-met5

# Extracted parasitics
# The route's parasitics come from their own session at the maximum RC rules,
# which serve both corners here. Hold is repaired with a margin, since the
# minimum rules would give the fast corner less delay.
read_spef [expr {$round == 1 ? "$report.route.spef" : "$report.spef"}]
report_check_types -max_slew -max_capacitance -violators > $report.r$round.before.rpt
puts [format "eco: before repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# Late reg_clk port register
# u_axi_regs/cfg_distance_o[7] is the last flop of scan chain 11 and so a
# port register of reg_clk (to scan_out[11]). It sits two cluster buffers
# below the AXI register file's clock gate and reached 5.236 ns against a
# mean of 4.419 ns over the 106 reg_clk port registers at sign-off, 0.816 ns
# against a bar of 0.7485 ns (top-eco-9; 0.671 ns in top-signoff-7). In
# round 1 its clock pin moves from its lower cluster buffer's net to the net
# of the cluster buffer above it, one buffer stage (0.33 ns) earlier; hold
# is repaired below as for every path.
set clock_eco_nets {}
if {$round == 1} {
  set late_register [$block findInst {u_axi_regs/cfg_distance_o\[7\]$_SDFFE_PN0P_}]
  if {$late_register eq "NULL"} { error "eco: no register u_axi_regs/cfg_distance_o\[7\]" }
  set clock_pin [$late_register findITerm CLK]
  set lower_net [$clock_pin getNet]
  set lower_buffer NULL
  foreach iterm [$lower_net getITerms] {
    if {[$iterm isOutputSignal]} { set lower_buffer [$iterm getInst] }
  }
  if {$lower_buffer eq "NULL" || ![string match clock_cluster_* [$lower_buffer getName]]} {
    error "eco: the clock of [$late_register getName] does not come from a cluster buffer"
  }
  set upper_net [[$lower_buffer findITerm A] getNet]
  set upper_buffer NULL
  foreach iterm [$upper_net getITerms] {
    if {[$iterm isOutputSignal]} { set upper_buffer [$iterm getInst] }
  }
  if {$upper_buffer eq "NULL" || ![string match clock_cluster_* [$upper_buffer getName]]} {
    error "eco: [$lower_buffer getName] is not driven by a cluster buffer"
  }
  $clock_pin disconnect
  $clock_pin connect $upper_net
  set clock_eco_nets [list $lower_net $upper_net]
  puts "eco: clock of [$late_register getName] moved from [$lower_buffer getName] to [$upper_buffer getName]"
}
repair_design -slew_margin 10 -cap_margin 10

# Fanout buffers
# The repair above took the delay cell clkdlybuf4s15_1 for 26 fanout
# buffers, and one of them drove 0.302 pF with a slew of 4.46 ns on the
# enable of a hit capture clock gate, which setup repair does not treat as
# an endpoint (-0.550 ns in top-route-7). They become real buffers here.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match fanout* [$inst getName]] && [string match *clkdlybuf4s* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
    incr swapped
  }
}
puts "eco: $swapped delay cells used as fanout buffers swapped for buf_8"

repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05

# Markers left by the route
set drc_file [expr {$round == 1 ? "build/lipari_clct/reports/route.drc.rpt" : "$report.drc.rpt"}]
source flow/common/route_markers.tcl

# Legalization
# Unchanged cells are locked, so that only new and resized cells and the
# cells beside a marker move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $marker_cells $name]} {
    continue
  }
  # Tie cells stay free, so that legalization can give them their padding
  # where an antenna round put a diode beside one (round 2 of top-route-8
  # stopped on u_slice3_44 with DPL-0033).
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net at a new, resized or moved cell are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $clock_eco_nets {
  dict set touched [$net getName] $net
}
dict for {name unused} $marker_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: marker net $name not found"
  }
  # A marker against a supply rail names the supply too, whose grid stays.
  if {[$net getSigType] in {POWER GROUND}} { continue }
  dict set touched $name $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $report.congestion.rpt
global_connect

# Detailed route
# The whole top is routed again from its guides, as in its route stage. The
# incremental route of the partition's repair stage (eco_route.tcl) was tried
# here on top-route-8 with the partition views of slice-route-9
# (top-eco-trial): the changed nets alone stood at 202 markers after 16
# iterations, and the route from every guide in the same session after them
# stood between 338 and 662 markers from iteration 9 to 12, where the top's
# own route from scratch ends clean (top-route-8).
detailed_route -output_drc $report.drc.rpt -droute_end_iter 16 -verbose 1

# Antennas as after the first route
for {set pass 1} {$pass <= 2} {incr pass} {
  set violators [check_antennas -report_file $report.antenna.rpt]
  puts "eco: antenna round $pass, $violators nets over the ratio"
  if {$violators == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $report.drc.rpt -droute_end_iter 16 -verbose 1
}
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/lipari_clct/eco.odb

# After repair, on the maximum RC rules again
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $report.spef
read_spef $report.spef
report_check_types -max_slew -max_capacitance -violators > $report.after.rpt
file copy -force $report.after.rpt $report.r$round.after.rpt
set summary [open $report.r$round.summary.txt w]
puts $summary [format "setup_wns %.3f hold_wns %.3f slew_violations %d cap_violations %d" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
close $summary
puts [format "eco: after repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
