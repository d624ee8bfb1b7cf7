create_clock -name clk -period 10000 [get_ports clk]

set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_clocks*" *]

# scan_en holds the register block's clock gate open, so clk_axi is clk.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 [get_pins -of_objects $axi_gate -filter "direction == output"]

# scan shift from the tester, every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# tester pins, 40% of the shift cycle
set scan_delay 4000
set axi_delay 960
source [file join [file dirname [info script]] common.sdc]
