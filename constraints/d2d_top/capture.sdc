create_clock -name clk -period 888.888 [get_ports clk]

set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_clocks*" *]

# test_mode holds the register block's clock gate open, so clk_axi is clk.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 1 [get_pins -of_objects $axi_gate -filter "direction == output"]

# at-speed capture, functional paths into every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set scan_delay 200

# The AXI ports keep the share of the cycle they have in functional use.
set axi_delay 480
source [file join [file dirname [info script]] common.sdc]
