# lipari_clct functional mode: clocks, test pins and resets

create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name reg_clk -period 24.95 [get_ports reg_clk]

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The reset pins are asynchronous and only feed the first stage of their
# reset_sync, so we bound the wire to that stage and drop the hold check. The
# zero input delays only give the timer a start, and the bound replaces the
# clocked check.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Hold is meaningless for an asynchronous pin sampled by a synchronizer.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The scan pins carry no data here and take the south edge budget.
set scan_outside 5.0
set scan_enable_timed 0
