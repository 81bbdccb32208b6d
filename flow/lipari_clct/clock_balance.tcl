# lipari_clct clock balance on the global route's parasitics, in a session
# of its own
#
# The design is routed globally, each clock group's delay buffers are taken
# out or added (clock_rebalance.tcl), and the database is written for the
# global route stage, which routes it again. In one session with the repair
# that follows, the changed nets left the parasitics inconsistent (EST-0104),
# and the resizer's remove_buffers crashed in the global router (top-route-8
# trials).

source flow/lipari_clct/views.tcl
read_db build/lipari_clct/cts.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
set_max_fanout 24 [current_design]
source $platform_dir/setRC.tcl
set report build/lipari_clct/reports/grt
source flow/lipari_clct/grt_layers.tcl

pin_access
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $report.congestion_balance.rpt
estimate_parasitics -global_routing
source flow/lipari_clct/clock_rebalance.tcl
set means [rebalance_arrivals]
rebalance_report $report.clock_groups_first.tsv $means
puts "balance: [rebalance_groups $means] delay buffers changed"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
write_db build/lipari_clct/balanced.odb
