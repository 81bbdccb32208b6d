# lipari_clct interfaces, read after the mode's clocks

# Clock margins
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical Liberty view, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Link block, south edge
set_input_delay {*}$core_outside -max 5.0 [get_ports hits_i*]
set_input_delay {*}$core_outside -min 0.0 [get_ports hits_i*]
set_input_delay {*}$core_outside -max 5.6 [get_ports {l1a_i bc0_i}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {l1a_i bc0_i}]
set_output_delay {*}$core_outside -max 5.6 [get_ports cand_o*]
set_output_delay {*}$core_outside -min 0.0 [get_ports cand_o*]
set_output_delay {*}$core_outside -max 5.0 [get_ports ro_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports ro_*]

# AXI4-Lite, west edge
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$reg_outside -max 11.2 $axi_inputs
set_input_delay {*}$reg_outside -min 0.0 $axi_inputs
set_output_delay {*}$reg_outside -max 11.2 $axi_outputs
set_output_delay {*}$reg_outside -min 0.0 $axi_outputs
