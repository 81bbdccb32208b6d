# lipari_clct constraints for placement and repair: functional clocks, test pins free

create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name reg_clk -period 24.95 [get_ports reg_clk]

# Test pins
# The flow leaves scan_en and test_mode free, so that the scan enable and the
# reset bypass get buffer trees and their paths are timed. Of the sign-off
# modes, the shift mode times scan_en at 50 ns against both clocks, from the
# tester's window of the scan pins, and holds test_mode at 1; the functional
# mode holds both at 0. Here both get half the shift period as a bound, since
# their trees reach every flop of the die.
set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
set_max_delay 25.0 -from [get_ports {scan_en test_mode}]

# Resets
# With test_mode free the reset pins reach every flop of their domain through
# the reset_sync bypass, so they take the shift mode's bound. The zero input
# delays only give the timer a start.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# Hold is meaningless for an asynchronous pin sampled by a synchronizer.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# Scan pins as in functional mode; scan_en keeps the input delay above.
set scan_outside 5.0
set scan_enable_timed 0
