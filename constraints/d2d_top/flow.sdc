create_clock -name clk -period 888.888 [get_ports clk]

set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ u_clocks*" *]

# The register block's clock gate passes every second clk pulse, as clk_axi_en
# is high in every second cycle. Each passed pulse is high for one clk phase,
# so clk_axi has the edges 1, 2 and 5 of clk, not a 50% duty cycle.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]

# The test pins stay free here, so the flow times shift and memory-test paths
# beside the functional ones and repairs hold on the scan chains.

set scan_delay 200
set axi_delay 960
source [file join [file dirname [info script]] common.sdc]

# Every signed-off mode holds test_mode, scan_en and mbist_mode by case
# analysis, and scan_en changes only between shift and capture under the
# tester's 10 ns clock, so their at-speed setup is no real requirement. Setup
# from them is false here; hold stays timed for the repair of shift paths.
set_false_path -setup -from [get_ports {test_mode scan_en mbist_mode}]
