create_clock -name clk -period 888.888 [get_ports clk]

# The test pins stay free here, so the flow times shift and memory-test paths
# beside the functional ones and repairs hold on the scan chains.
set scan_delay 470
source [file join [file dirname [info script]] common.sdc]

# Every signed-off mode holds test_mode, scan_en and mbist_mode by case
# analysis, and scan_en changes only between shift and capture under the
# tester's 10 ns clock, so their at-speed setup is no real requirement. Setup
# from them is false here; hold stays timed for the repair of shift paths.
set_false_path -setup -from [get_ports {test_mode scan_en mbist_mode}]

# In the die, an input's hold is read from the top's reference register, or
# from a top register, to this partition's late clock pin, so the 5% derates
# of both clock paths on the top's share of the tree and the alignment of the
# two levels at FF come on top of what the partition alone sees. The flow
# repairs each input's hold that much early, less the least delay of the
# top's cell ahead of the pin (budgets document, "Hold at the partition's
# inputs").
set_input_delay {*}$outside -min -25 [get_ports {phy_rx_* phy_link_up txl_data txl_valid txl_first rdret_in}]
set_input_delay {*}$outside -min -25 [get_ports {test_mode scan_en mbist_mode scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {dlv_grant rst_n cfg_* mbist_cmd_*}]

# At the top the transmit layer's valid and first bits pass a port buffer
# before this pin, and the partition's registers were clocked up to 70 ps
# ahead of the top's mean arrival at SS: txl_valid missed setup by 16 ps at
# the top (run record "Top route to GDS"). The flow therefore repairs these
# two inputs as if they came 40 ps later than their budget.
set_input_delay {*}$outside -max 515 [get_ports {txl_valid txl_first}]
