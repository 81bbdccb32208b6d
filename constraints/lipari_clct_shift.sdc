# lipari_clct scan shift mode: both clocks at 20 MHz

create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# The tester sets test_mode before a test and holds it through the test, so
# the reset synchronizers stay bypassed. scan_en is left free: it switches
# between shift and capture, and its paths are timed (lipari_clct_scan.sdc).
set_case_analysis 1 [get_ports test_mode]

# In test mode the reset pins drive every flop of their domain through the
# reset_sync bypass, so the bound covers the whole reset tree. The zero input
# delays only give the timer a start.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# The tester holds the reset pins steady around every shift edge.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The tester drives and samples the scan pins, scan_en among them, with
# 10.0 ns outside.
set scan_outside 10.0
set scan_enable_timed 1
