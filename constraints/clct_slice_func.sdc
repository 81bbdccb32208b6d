# clct_slice functional mode

set core_period 12.475

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
