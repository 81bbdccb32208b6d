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

# Global placement
# The bands were sized for half their area in cells. Taps and repair buffers
# come on top, so the local target density leaves them room: at 0.50 the
# south band overflowed into the margins and the channels.
global_placement -density 0.65 -timing_driven -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts [format "place: WNS %.3f ns after global placement" [sta::worst_slack -max -corner slow]]

# Scan chains
# The top's own flops are stitched by location, core_clk into chains 8 to 10
# and reg_clk into chain 11. Chains 0 to 7 run through the partitions, whose
# lengths are taken from the partition's own chain table.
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
