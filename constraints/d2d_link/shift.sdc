create_clock -name clk -period 10000 [get_ports clk]

# scan shift from the tester, every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# tester pins through the top, 40% of the shift cycle and the top's share
set scan_delay 4270
source [file join [file dirname [info script]] common.sdc]
