# lipari_clct scan ports, read in every mode after the interfaces

# Chains 0 to 10 are core_clk flops and chain 11 the reg_clk flops. The
# mode's file sets scan_outside, and scan_enable_timed where scan_en is free.
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

set_input_delay {*}$core_outside -max $scan_outside $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_outside $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_outside [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside -max $scan_outside [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[11]}]

# scan_en reaches the flops of both clocks, so it is timed against each. The
# tester switches it within the same window as the scan inputs: at least 0 ns
# and at most scan_outside after a shift edge.
if {$scan_enable_timed} {
  set_input_delay {*}$core_outside -max $scan_outside [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
  set_input_delay {*}$reg_outside -max $scan_outside -add_delay [get_ports scan_en]
  set_input_delay {*}$reg_outside -min 0.0 -add_delay [get_ports scan_en]
}
