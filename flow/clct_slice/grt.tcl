# clct_slice global routing and antenna repair, met1 to met4

source flow/common/kit.tcl
read_db build/clct_slice/cts.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set report build/clct_slice/reports/grt

# Layers
# met1 is held to half its tracks, since cell pins need it for access, and
# met3 and met4 are offered whole. With 0.25, 0.25, 0.1 and 0.05 the route
# put 72,393 of its demand on met1 and half filled met3 and met4, and the
# detailed router began at 47,482 markers, mostly met1 shorts, and needed
# 36 iterations and over four hours (slice-route-4, slice-route-5). These
# settings route without overflow in 2.20 m of wire, 54,107 on met1, and the
# router's first iterations on the like (0.5, 0.25, 0.1, 0.05) gave 32,930,
# 21,992, 21,097, 8,943 and 4,265 markers (slice-route-6).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: after global route WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair on global-route parasitics, before and after the diodes
# The diodes go in after the first repair, and the partition's routed nets
# came out longer than their global routes: with one repair ahead of the
# diodes and a setup margin of 0.02 ns, the route of slice-route-9 read
# -0.586 ns (-0.198 ns here) and 735 slew pins over the limit (10 here),
# among them flop outputs with sixteen diodes on a 0.37 pF net. So repair
# runs again once the diodes are in, with margins on slew, capacitance and
# setup that cover the route's longer wires, and the nets that this second
# repair makes get their own antenna pass.
#
# The routed partition of slice-route-10 showed where the remaining misses
# came from. Its setup miss (-0.293 ns on its extraction) ran from
# cfg_tmpl_en_i[3] through one buf_12 that drove 36 loads and 0.646 pF with
# a slew of 1.04 ns, and the next gate took 1.30 ns; 72 nets had 40 to 85
# loads. Its slew and capacitance misses were long nets loaded with diodes
# instead of buffers: u_input/hits_q[220] ran 665 um with 15 diodes
# (0.41 pF, 1.81 ns), and single-load nets of 400 to 720 um carried up to 33
# diodes. So the repair also holds every net to 24 loads, as the top does,
# and every wire to 600 um, so that long nets are buffered before they get
# diodes. A limit of 300 um put 2,029 buffers (8.5% of the area) into 1,138
# nets and took the first repair from -0.376 ns to -3.389 ns.
set_max_fanout 24 [current_design]
proc repair_on_global_route {} {
  global_route -start_incremental
  repair_design -slew_margin 30 -cap_margin 30 -max_wire_length 600
  repair_timing -setup -setup_margin 0.35
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  global_route -end_incremental
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_on_global_route

# Antennas
# Long nets get diodes before detailed routing, with a margin on the ratio,
# so that the router's detours do not push them back over. With a margin of
# 30% the detailed route still left 79 nets over the ratio (slice-route-5),
# and with 50% 69 nets (slice-route-9).
# Parasitics are estimated again only after the diodes: an estimate between
# the repair and repair_antennas stopped the next one with EST-0104.
repair_antennas -iterations 5 -ratio_margin 50
global_connect
estimate_parasitics -global_routing
puts [format "route: after the first repair and the diodes WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
repair_on_global_route
repair_antennas -iterations 3 -ratio_margin 50
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "route: after repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
write_db build/clct_slice/grt.odb

