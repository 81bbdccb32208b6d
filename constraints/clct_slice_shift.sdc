# clct_slice scan shift at 20 MHz

set core_period 50.0

# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
