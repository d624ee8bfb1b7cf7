create_clock -name clk -period 888.888 [get_ports clk]

# at-speed capture, functional paths into every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set scan_delay 470
source [file join [file dirname [info script]] common.sdc]
