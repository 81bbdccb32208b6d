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
# With 0.6, 0.45, 0.2 and 0.15 global routing overflowed by 19,209 edges, and
# with 0.5, 0.35, 0.1 and 0.05 it still had not converged after 240 extra
# iterations. These settings route globally without overflow, and met4 takes
# what met1 cannot (runs slice-route-1 to slice-route-3).
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.05

# Global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "route: after global route WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair on global-route parasitics
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.02
detailed_placement
global_route -end_incremental -congestion_report_file $report.congestion_repair.rpt

# Antennas
# Long nets get diodes before detailed routing, with a margin on the ratio,
# so that the router's detours do not push them back over.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts [format "route: after repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
write_db build/clct_slice/grt.odb

