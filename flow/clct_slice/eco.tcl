# clct_slice repair after detailed routing, on extracted parasitics

source flow/common/kit.tcl
read_db build/clct_slice/routed.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set report build/clct_slice/reports/eco
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4

# Extracted parasitics
# The route's parasitics come from their own session at the maximum RC rules,
# which serve both corners here, since this round repairs slew and
# capacitance at the slow corner only.
read_spef $report.route.spef
report_check_types -max_slew -max_capacitance -violators > $report.before.rpt
puts [format "eco: before repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair only when needed
# A routed partition that already meets its limits and has no route markers
# or antenna nets left is kept as it is.
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
set setup_wns [sta::worst_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set route_report build/clct_slice/reports/route.drc.rpt
if {![file exists $route_report]} {
  error "eco: no marker report $route_report from the route"
}
set route_markers 0
set handle [open $route_report]
while {[gets $handle line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} { incr route_markers }
}
close $handle
set antenna_nets [check_antennas -report_file $report.antenna_route.rpt]
set repair [expr {$slew_violations > 0 || $cap_violations > 0 || $setup_wns < 0 || $hold_wns < 0 || $route_markers > 0
  || $antenna_nets > 0}]
puts "eco: $slew_violations slew and $cap_violations capacitance violations, $route_markers route markers,\
  $antenna_nets antenna nets, repair $repair"
if {$repair} {
  # Repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental
  # Antennas first, on the routed wires, with a margin, so that the one route
  # below need not be followed by another for diodes: a later route on this
  # partition can only run from every net's guides again (see eco_route.tcl).
  repair_antennas -ratio_margin 30
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.02
  repair_timing -hold -hold_margin 0.05

  # Markers left by the route
  # The first route's last markers sat in one spot of the ghost filter, where
  # no iteration moved them (slice-route-4), so the cells beside them move and
  # their nets are routed again.
  set drc_file build/clct_slice/reports/route.drc.rpt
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
  write_db build/clct_slice/eco_repaired.odb

  # Incremental detailed route
  source flow/common/eco_route.tcl
  eco_route $touched $report -droute_end_iter 6

  # A repair whose route leaves more markers than the partition's route is
  # dropped, and the routed partition is kept with its misses.
  set eco_markers [detailed_route_num_drvs]
  if {$eco_markers > $route_markers} {
    puts "eco: the repair's route left $eco_markers markers against the route's $route_markers, so the routed partition is kept"
    file copy -force build/clct_slice/routed.odb build/clct_slice/eco.odb
    file copy -force $report.route.spef $report.spef
    file copy -force $report.before.rpt $report.after.rpt
    exit
  }
}

# Antennas after the repair, as the sign-off reads them
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/clct_slice/eco.odb

# After repair, on the maximum RC rules again
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $report.spef
read_spef $report.spef
report_check_types -max_slew -max_capacitance -violators > $report.after.rpt
puts [format "eco: after repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
