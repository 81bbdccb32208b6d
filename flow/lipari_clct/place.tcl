# lipari_clct placement and timing with ideal clocks

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/pdn.odb
set_dont_use [get_lib_cells $dont_use_cells]
source flow/common/read_constraints.tcl
source $platform_dir/setRC.tcl
file mkdir build/lipari_clct/reports

# Repair settings
# scan_en reaches every flop of the die. Slew repair alone strung it into a
# chain of 40 buffers (34 ns), and a fanout bound makes repair_design build
# it as a tree instead.
set_max_fanout 24 [current_design]

# Port buffers
# Sign-off asks for a buffer at every port that switches (26 ports met logic
# directly in run top-signoff-1).
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Global placement
# The bands were sized for half their area in cells. Taps and repair buffers
# come on top, so the local target density leaves them room: at 0.50 the
# south band overflowed into the margins and the channels.
global_placement -density 0.65 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts [format "place: WNS %.3f ns after global placement" [sta::worst_slack -max -corner slow]]

# Macro rows and margins, in um
set block [ord::get_db_block]
proc um_box_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "place: no instance $name" }
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
set core_box [$block getCoreArea]
lassign [list [ord::dbu_to_microns [$core_box xMin]] [ord::dbu_to_microns [$core_box yMin]] \
  [ord::dbu_to_microns [$core_box xMax]] [ord::dbu_to_microns [$core_box yMax]]] core_x0 core_y0 core_x1 core_y1
lassign [um_box_of u_slice0] - slice_y0 - slice_y1
lassign [um_box_of u_wram0/u_macro] sram_x0 weight_y0 - -
lassign [um_box_of u_wram3/u_macro] - - sram_x1 -
lassign [um_box_of u_bram0/u_macro] - buffer_y0 - -

# ghost_sort in the east margin
# Left to its connections, ghost_sort spread along band B (49,436 um2 there,
# run top-cts-1), and band B then carried up to 390 nets past a gap against
# about 250 horizontal tracks: global routing overflowed there and over both
# SRAM rows on either side. The plan puts it in the east margin, and a region
# made global placement diverge (top-place-trial2), so its cells are moved
# there once placed: the placer's arrangement along the band is turned a
# quarter turn into the margin beside band A, the weight row and band B
# (west end to the south), and legalization follows.
# Timing-driven placement keeps the buffers that it inserted (place*), many of
# them by ghost_sort's cells in band B, where they would stay behind and
# string the moved nets back across the die. They are removed by name, and
# repair below buffers the nets again. remove_buffers takes more than the
# names given (13,719 buffers for 4,232 names in run top-place-3), and without
# names the session crashed silently at the scan stitching that follows.
set placer_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)place[0-9]+$} [$inst getName]] && [regexp {__buf_} [[$inst getMaster] getName]]} {
    lappend placer_buffers [$inst getName]
  }
}
# The port buffers are kept out of it, since it takes more buffers than it
# is given (14,027 for 4,394 names in clean-signoff-1).
set port_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} { lappend port_buffers [$inst getName] }
}
if {[llength $port_buffers] == 0} { error "place: no port buffers" }
set_dont_touch [get_cells $port_buffers]
puts "place: [llength $placer_buffers] buffers of the placer removed, [llength $port_buffers] port buffers kept"
remove_buffers {*}$placer_buffers
unset_dont_touch [get_cells $port_buffers]

# Port buffers put back
# The timing-driven placement's own repair removes buffers as well as
# inserting them (3,583 and 6,315 removed in its two rounds in top-route-11),
# and it took some port buffers with it: 631 of the 675 that buffer_ports
# inserted were left, and ro_data_o[18], [19] and [23] to [25] reached their
# pins from a register through no buffer in top-route-10 and top-route-11
# (port_buffers in top-signoff-7). A port counts as buffered when its net
# has one cell pin, a buffer's; buffer_ports runs again with those nets
# held, so that it buffers only the others (it leaves clocks, supplies and
# unconnected ports alone). On top-route-11's placed database it put back
# seven output and two input buffers.
set buffered_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 \
      && [regexp {__(clk)?buf_[0-9]+$} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    lappend buffered_nets [$net getName]
  }
}
set_dont_touch [get_nets $buffered_nets]
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2
unset_dont_touch [get_nets $buffered_nets]

# Only its cells north of the partition row and west of the margin move; the
# output registers by the candidate pins stay where they are.
set ghost_cells {}
foreach inst [$block getInsts] {
  if {![string match {u_ghost_sort/*} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  if {$y > [ord::microns_to_dbu $slice_y1] && $x < [ord::microns_to_dbu $sram_x1]} { lappend ghost_cells $inst }
}
if {[llength $ghost_cells] == 0} { error "place: no ghost_sort cells" }
# Each cell takes its rank along either axis rather than its distance from
# the extremes: a linear map of the extremes let a few cells that the
# placer had put far from the rest squeeze the others into the east half of
# the margin (run top-place-trial5, -2.310 ns on the ghost sort's paths).
set by_x [lsort -integer -index 1 [lmap inst $ghost_cells {list $inst [lindex [$inst getLocation] 0]}]]
set by_y [lsort -integer -index 1 [lmap inst $ghost_cells {list $inst [lindex [$inst getLocation] 1]}]]
set ghost_count [llength $ghost_cells]
set rank 0
foreach pair $by_x { set ghost_u([lindex $pair 0]) [expr {($rank + 0.5) / $ghost_count}]; incr rank }
set rank 0
foreach pair $by_y { set ghost_v([lindex $pair 0]) [expr {($rank + 0.5) / $ghost_count}]; incr rank }
set east_x0 [ord::microns_to_dbu [expr {$sram_x1 + 4.0}]]
set east_x1 [ord::microns_to_dbu [expr {$core_x1 - 8.0}]]
set east_y0 [ord::microns_to_dbu [expr {$slice_y1 + 4.0}]]
set east_y1 [ord::microns_to_dbu [expr {$buffer_y0 - 4.0}]]
foreach inst $ghost_cells {
  set u $ghost_u($inst)
  set v $ghost_v($inst)
  $inst setLocation [expr {round($east_x0 + $v * ($east_x1 - $east_x0))}] \
    [expr {round($east_y0 + $u * ($east_y1 - $east_y0))}]
}
puts [format "place: %d ghost_sort cells moved into the east margin (%.1f to %.1f um, %.1f to %.1f um)" \
  [llength $ghost_cells] [ord::dbu_to_microns $east_x0] [ord::dbu_to_microns $east_x1] \
  [ord::dbu_to_microns $east_y0] [ord::dbu_to_microns $east_y1]]
estimate_parasitics -placement
puts [format "place: WNS %.3f ns with ghost_sort in the east margin" [sta::worst_slack -max -corner slow]]

# Partition configuration copies
# Each copy of a configuration field drives one partition's pins only, and
# the placer left the copies by their common source, up to 2 mm from their
# pins (run top-route-5). Each is moved just outside its partition's edge,
# beside its pins.
set copies 0
set copy_gap [ord::microns_to_dbu 6.0]
foreach inst [$block getInsts] {
  if {![regexp {^slice_(min_layers|tmpl_en)_q} [$inst getName]]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[regexp {^u_slice[0-3]$} [[$load getInst] getName]]} { lappend pins $load }
    }
  }
  if {[llength $pins] == 0} { error "place: [$inst getName] drives no partition pin" }
  set pin_box [[lindex $pins 0] getBBox]
  set slice_box [[[lindex $pins 0] getInst] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] <= [$slice_box yMin]} {
    set y [expr {[$slice_box yMin] - $copy_gap}]
  } else {
    set y [expr {[$slice_box yMax] + $copy_gap}]
  }
  $inst setLocation $x $y
  incr copies
}
if {$copies == 0} { error "place: no partition configuration copies" }
puts "place: $copies configuration flops moved beside their partition pins"
estimate_parasitics -placement
puts [format "place: WNS %.3f ns with the configuration copies at their partitions" [sta::worst_slack -max -corner slow]]

# Readout output registers at their pins, with a corner buffer on each data
# input (see the script)
source flow/lipari_clct/output_registers.tcl
estimate_parasitics -placement
puts [format "place: WNS %.3f ns with the readout registers at their pins" [sta::worst_slack -max -corner slow]]

# Scan chains
# The top's own flops are stitched by location, core_clk into chains 8 to 10
# and reg_clk into chain 11. Chains 0 to 7 run through the partitions, whose
# lengths are taken from the partition's own chain table.
# The chains walk one region after the other. Walked as rows of the whole
# core, a chain went back and forth between the south band and band A (and
# between band B and the north band) at every pair of flops, across the
# partition and SRAM rows where no vertical track is free, and overflowed
# there (same diagnosis as above).
# The regions do not overlap: the margins are west and east of the SRAM rows,
# the bands between.
set scan_regions [list \
  [list west $core_x0 $core_y0 $sram_x0 $core_y1] \
  [list south $sram_x0 $core_y0 $sram_x1 $slice_y0] \
  [list band_a $sram_x0 $slice_y0 $sram_x1 $weight_y0] \
  [list band_b $sram_x0 $weight_y0 $sram_x1 $buffer_y0] \
  [list north $sram_x0 $buffer_y0 $sram_x1 [expr {$core_y1 + 1.0}]] \
  [list east $sram_x1 $core_y0 [expr {$core_x1 + 1.0}] [expr {$core_y1 + 1.0}]]]
set scan_groups {{core_clk {8 9 10}} {reg_clk {11}}}
set scan_report build/lipari_clct/reports
source flow/common/scan_stitch.tcl
set slice_chains [open build/clct_slice/reports/scan_chains.tsv]
gets $slice_chains
set chain_table [open build/lipari_clct/reports/scan_chains.tsv a]
while {[gets $slice_chains line] >= 0} {
  lassign [split $line \t] chain - - length clock
  for {set column 0} {$column < 4} {incr column} {
    set top_chain [expr {2 * $column + $chain}]
    puts $chain_table "$top_chain\tscan_in\[$top_chain\]\tscan_out\[$top_chain\]\t$length\t$clock"
  }
}
close $slice_chains
close $chain_table
estimate_parasitics -placement

# Electrical repair
# The fit words cross most of the die to ghost_sort, so long wires get
# buffers here rather than after the tree.
repair_design -slew_margin 20 -cap_margin 20

# Legalization
# conb_1 next to some cells breaks npc.2 in the GDS, so it keeps one site clear
# on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
global_connect
write_db build/lipari_clct/placed.odb
set block [ord::get_db_block]

# Constraints
utl::redirectStringBegin
check_setup -verbose
set setup_messages [utl::redirectStringEnd]
puts -nonewline $setup_messages
set listed {}
foreach line [split $setup_messages \n] {
  if {[regexp {^  (\S+)$} $line -> name]} { lappend listed $name }
}
if {[llength $listed]} { error "place: constraint faults at [lrange $listed 0 9]" }

# Macros and supplies
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} { error "place: macro [$inst getName] is not fixed" }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_placement -verbose
foreach name {VDD VSS} {
  if {![check_power_grid -net $name]} { error "place: supply net $name is not in one piece" }
}

# Timing with ideal clocks
estimate_parasitics -placement
set report build/lipari_clct/reports/place
report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area
puts [format "place: WNS %.3f ns, TNS %.3f ns at the slow corner; hold WNS %.3f ns at the fast corner" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast]]

# Worst endpoints by unit
# One line per failing endpoint: slack, start and end, so that long stages
# can be traced to their RTL.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max 0.0]
set summary [open $report.paths.tsv w]
puts $summary "slack_ns\tstart\tend"
foreach path $paths {
  puts $summary [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $summary

source flow/lipari_clct/bands.tcl
