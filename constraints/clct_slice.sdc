# clct_slice clocks and interfaces, read after the mode's file

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
# Views of the hardened block are written without the driving cell, because the
# timing model would otherwise count its delay into every arc.
if {![info exists abstract_views]} {
  set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# Port budgets, against the mean clock arrival at the registers
set outside [at_mean_arrival core_clk]

# Hit window and controls from the top's flops
set window_inputs [get_ports {hits_i[*] frame_i rst_n}]
set_input_delay {*}$outside -max 6.0 $window_inputs
set_input_delay {*}$outside -min 0.0 $window_inputs

# Configuration from the top's registers beside the partition
set config_inputs [get_ports {cfg_min_layers_i[*] cfg_tmpl_en_i[*]}]
set_input_delay {*}$outside -max 4.0 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs

# Candidates toward the weight SRAM and fit_unit
set_output_delay {*}$outside -max 6.0 [get_ports {cand_o[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cand_o[*]}]

# Scan
set_input_delay {*}$outside -max 6.0 [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*] scan_en test_mode}]
set_output_delay {*}$outside -max 6.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
