# lipari_clct global routing and antenna repair, met1 to met5

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/balanced.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_max_fanout 24 [current_design]
source $platform_dir/setRC.tcl
set report build/lipari_clct/reports/grt

source flow/lipari_clct/grt_layers.tcl

# Non-default rules
# The router dropped the tree's double-spacing rules from some clock nets to
# relieve congestion (GRT-0273), so clock nets are routed with the default
# rule from the start.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "route: non-default rule taken off $ndr_nets nets"

# Global route
# With the port buffers and the new clock tree, 205 edges stayed over
# capacity after 100 congestion iterations, all in one spot of the south
# band at x 3,443 um on met3 (top-route-7), and the second route after repair
# ran for over two hours without ending (top-route-6). Both routes stop
# after 30 iterations and leave such spots to the detailed router.
pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report.congestion.rpt -verbose

# Buffers at the macros' inputs
# The partitions' and SRAMs' input pins count as gates of 0.06 um2, so a long
# top-level wire into one is far over the antenna ratio. In the first run
# after the partition's pins gained that gate area, the repair below put in
# 2,212 jumpers and 12,790 diodes and still left 122 nets over the ratio
# (97 at partition pins, up to 14,204 on met5 against 7,388 with eleven
# diodes), most of them wires of 200 to 400 um from the hit stretcher's
# output gates to the partitions' south pins. Each macro pin over the ratio on
# the first global route therefore gets a buf_8 (gate area 0.7425 um2) just
# outside the macro's edge, so that the long wire ends at the buffer and only a
# short one reaches the pin. They are not marked dont_touch, since
# repair_design stops with RSZ-3006 where it would buffer a net into such a
# cell.
#
# A cell's input pin far over the ratio gets such a buffer beside it too. In
# clean-signoff-5 the repair below gave 20 to 33 diodes each to a dozen
# two-pin nets that end at one small gate (0.126 to 0.159 um2) in the south
# band's east end: the configuration copies beside u_slice3's pins, fed from
# about 700 um away, output port buffers of the east margin fed from band A,
# and input port buffers far from their pins. That spot (x 3,400 to 3,600 um,
# y 0 to 200 um) then held 318 of the 4,692 diodes before detailed routing,
# and the repair stage's route stalled there (2,336 of 4,015 markers at its
# iteration 2, probe top-eco-probe-1). A pin at seven times its limit or more
# would need six or more diodes of 2.5 um2 at the repair's 30% margin, more
# area than one buf_8 of 15 um2, whose gate divides the ratio by 4.7 to 5.9.
# Clock nets keep their tree and get no buffer.
set antenna_buffer_cell sky130_fd_sc_hd__buf_8
set antenna_cell_ratio 7.0
proc buffer_antenna_pins {report_file stage} {
  set block [ord::get_db_block]
  set violators [check_antennas -report_file $report_file]
  if {![file exists $report_file]} { error "route: no antenna report $report_file" }
  set fh [open $report_file]
  set net_name ""
  set pin_name ""
  set ratio ""
  set pins [dict create]
  foreach line [split [read $fh] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      set ratio ""
    } elseif {[regexp {^\s+Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net_name eq "" || $pin_name eq ""} { error "route: violation without net or pin in $report_file" }
      if {![regexp {^\s+Required ratio:\s+([0-9.]+)} $line -> required] || $ratio eq "" || $required <= 0} {
        error "route: no ratio read for the violation at $pin_name in $report_file: $line"
      }
      # The pin's largest ratio over its limit, on any layer
      set over [expr {$ratio / $required}]
      if {![dict exists $pins $pin_name] || $over > [lindex [dict get $pins $pin_name] 1]} {
        dict set pins $pin_name [list $net_name $over]
      }
    }
  }
  close $fh
  if {$violators > 0 && [dict size $pins] == 0} {
    error "route: $violators antenna nets, but no pin over the ratio read from $report_file"
  }
  set master [[ord::get_db] findMaster $::antenna_buffer_cell]
  if {$master eq "NULL"} { error "route: no $::antenna_buffer_cell" }
  set buffered 0
  set inserted 0
  set cell_pins 0
  dict for {pin_name entry} $pins {
    lassign $entry net_name over
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "route: antenna pin $pin_name not found" }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} { error "route: antenna pin $pin_name not found" }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[[$inst getMaster] isBlock]} {
      # Beside the pin, 4 um outside the macro's edge nearest to it
      set inst_box [$inst getBBox]
      set gap [ord::microns_to_dbu 4]
      set edges [lsort -integer -index 0 [list \
        [list [expr {$y - [$inst_box yMin]}] south] [list [expr {[$inst_box yMax] - $y}] north] \
        [list [expr {$x - [$inst_box xMin]}] west] [list [expr {[$inst_box xMax] - $x}] east]]]
      switch [lindex $edges 0 1] {
        south { set y [expr {[$inst_box yMin] - $gap}] }
        north { set y [expr {[$inst_box yMax] + $gap}] }
        west { set x [expr {[$inst_box xMin] - $gap}] }
        east { set x [expr {[$inst_box xMax] + $gap}] }
      }
    } else {
      # A cell's pin: at the pin, where legalization finds it a site
      if {$over < $::antenna_cell_ratio || [[$iterm getNet] getSigType] eq "CLOCK"} { continue }
      incr cell_pins
    }
    # The buffer is made in the database: insert_buffer -location stopped
    # this stage with a floating point exception in its legalizer. The
    # detailed placement below legalizes it.
    set net [$iterm getNet]
    while {[$block findInst "antenna_buf_$buffered"] ne "NULL" || [$block findNet "antenna_net_$buffered"] ne "NULL"} {
      incr buffered
    }
    set buffer [odb::dbInst_create $block $master "antenna_buf_$buffered"]
    set short_net [odb::dbNet_create $block "antenna_net_$buffered"]
    $iterm disconnect
    $iterm connect $short_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $short_net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    incr buffered
    incr inserted
  }
  puts "route: $violators nets over the antenna ratio on the $stage global route, [expr {$inserted - $cell_pins}] macro pins and $cell_pins cell pins buffered"
  return $inserted
}
if {[buffer_antenna_pins $report.antenna_first.rpt first] > 0} {
  # The new nets have no global route: the buffers are legalized and the
  # design is routed again. Parasitics are estimated only after this, since
  # an estimate before the buffers stopped the repair with EST-0104.
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report.congestion_buffers.rpt
}
estimate_parasitics -global_routing
puts [format "route: after global route WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  -format full_clock_expanded > $report.first_setup.rpt

# Repair on global-route parasitics
# Repair inside global_route -start_incremental stopped twice with GRT-0229
# (an edge usage of 65535 at the same gcell, runs top-route-1 and
# top-route-2). Repair runs on the first route's parasitics, and the whole
# design is routed again after legalization.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Setup is repaired to a margin of 0.4 ns, the slack that the detailed route
# and the repair stage took from the readout path after this stage: +0.420
# to +0.033 ns in top-route-9, +0.014 to -0.056 ns in clean-signoff-1.
# Setup repair removes no buffer, so that it keeps the antenna buffers above.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.4 -skip_buffer_removal
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report.congestion_repair.rpt

# Antennas
# The repair moves drivers and buffers long wires, so pins far over the ratio
# on the repaired route get their buffers as above before any diode.
if {[buffer_antenna_pins $report.antenna_repaired.rpt repaired] > 0} {
  detailed_placement
  global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report.congestion_antenna.rpt
}
# Long nets get diodes before detailed routing, with a margin on the ratio,
# so that the router's detours do not push them back over.
# The route after the diodes may meet the same congested spot as above.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose
global_connect
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match antenna_buf_* [$inst getName]]} { incr kept }
}
puts "route: $kept antenna buffers after repair"
estimate_parasitics -global_routing
puts [format "route: after repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
# The clock groups on the final global route, against the balance
source flow/lipari_clct/clock_rebalance.tcl
rebalance_report $report.clock_groups.tsv [rebalance_arrivals]
write_db build/lipari_clct/grt.odb

