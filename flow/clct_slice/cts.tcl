# clct_slice clock tree and timing repair

source flow/common/kit.tcl
read_db build/clct_slice/placed.odb
source flow/common/sweep.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl

# Clock tree
# The clock pin sits in the middle of the north edge. Sinks are clustered
# and every level is built from clock buffers, so that the tree's slew holds
# at the slow corner.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -repair_clock_nets
set delay_cell sky130_fd_sc_hd__clkbuf_2
source flow/common/gate_balance.tcl
detailed_placement

# Constraints again
# The port budgets count from the mean arrival at the registers, which the
# constraints read only once the tree exists.
set ::clock_tree_built 1
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -setup -corner slow > build/clct_slice/reports/cts.skew.rpt
report_clock_min_period >> build/clct_slice/reports/cts.skew.rpt
puts [format "cts: before repair WNS %.3f ns, hold WNS %.3f ns" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Timing repair
# Hold is repaired at both corners with a small margin for the step from
# estimated to extracted parasitics.
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.03
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
write_db build/clct_slice/cts.odb

# Reports
estimate_parasitics -placement
set report build/clct_slice/reports/cts
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.setup.rpt
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
set summary [format "setup_wns %.3f setup_tns %.3f hold_wns_fast %.3f hold_wns_slow %.3f" \
  [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
  [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
set summary_file [open $report.summary.txt w]
puts $summary_file $summary
close $summary_file
puts "cts: $summary"
