create_clock -name clk -period 888.888 [get_ports clk]

set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_clocks*" *]

# With scan_en low the register block's clock gate follows clk_axi_en as in
# functional use, high in every second cycle. Each passed pulse is high for
# one clk phase, so clk_axi has the edges 1, 2 and 5 of clk here too.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]

# at-speed capture, functional paths into every flop
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

set scan_delay 200

# The AXI ports keep their functional budgets.
set axi_delay 960
source [file join [file dirname [info script]] common.sdc]
