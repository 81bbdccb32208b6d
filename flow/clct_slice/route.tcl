# clct_slice detailed routing, met1 to met4

source flow/common/kit.tcl
read_db build/clct_slice/grt.odb
set_dont_use [get_lib_cells $dont_use_cells]
set ::clock_tree_built 1
set sdc_files {constraints/clct_slice_func.sdc constraints/clct_slice.sdc}
source flow/common/read_constraints.tcl
unset_case_analysis [get_ports {scan_en test_mode}]
source $platform_dir/setRC.tcl
set report build/clct_slice/reports/route

# Layers as in global routing
set_routing_layers -signal met1-met4 -clock met3-met4

# Detailed route
# Routed to the router's own end (no iteration cap), with a report written
# every iteration, so that the marker count of each can be read.
detailed_route -output_drc $report.drc.rpt -drc_report_iter_step 1 -verbose 1

# Antennas after routing
# Diodes went in at global routing with a margin; nets that the router's
# detours pushed over again get diodes here and are routed once more, up to
# two rounds, as the stock flow does (repair_antennas legalizes its diodes).
for {set round 1} {$round <= 2} {incr round} {
  set violators [check_antennas -report_file $report.antenna.rpt]
  puts "route: antenna round $round, $violators nets over the ratio"
  if {$violators == 0} {
    break
  }
  repair_antennas
  detailed_route -output_drc $report.drc.rpt -verbose 1
}
check_antennas -report_file $report.antenna.rpt
global_connect
write_db build/clct_slice/routed.odb
