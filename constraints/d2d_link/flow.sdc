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

# In the die, an input's hold is read from the top's early reference arrival
# to this partition's late clock pin, and the 5% derates on the top's own
# 300 ps of tree (FF) cost about 30 ps that the partition alone never sees.
# The phy pins abut the die edge, so the top has no room to repair them. The
# flow therefore repairs input hold here as if each input came 35 ps early.
set_input_delay {*}$outside -min -35 [all_inputs -no_clocks]

# At the top's global route the partitions' clock pins moved by up to 20 ps
# against the top's mean arrival from where the tree builder's estimate put
# them, and the phy hold at FF went from +17 to -7 ps on the transmit side
# and from +20 to -4 ps on the receive side (run record "Top route to
# GDS"). The phy paths have 130 ps of setup slack or more at SS, so they take
# 65 ps of hold margin here, where the top can repair none of them.
set_input_delay {*}$outside -min -65 [get_ports {phy_rx_* phy_link_up}]
set_output_delay {*}$outside -min -65 [get_ports phy_tx_*]

# At the top the transmit layer's valid and first bits pass a port buffer
# before this pin, and the partition's registers were clocked up to 70 ps
# ahead of the top's mean arrival at SS: txl_valid missed setup by 16 ps at
# the top (run record "Top route to GDS"). The flow therefore repairs these
# two inputs as if they came 40 ps later than their budget.
set_input_delay {*}$outside -max 515 [get_ports {txl_valid txl_first}]
