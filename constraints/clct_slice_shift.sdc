# clct_slice scan shift at 20 MHz

set core_period 50.0

# Shift mode holds test mode high. The scan enable is free and takes its port
# budget (clct_slice.sdc), so that its paths to every scan enable pin are timed.
set_case_analysis 1 [get_ports test_mode]
