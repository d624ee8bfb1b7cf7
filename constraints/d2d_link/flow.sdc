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
# The flow therefore repairs input hold here as if each input came 35 ps
# early.
set_input_delay {*}$outside -min -35 [all_inputs -no_clocks]

# At the top the transmit layer's valid and first bits pass a port buffer
# before this pin, and the partition's registers were clocked up to 70 ps
# ahead of the top's mean arrival at SS: txl_valid missed setup by 16 ps at
# the top (run record "Top route to GDS"). The flow therefore repairs these
# two inputs as if they came 40 ps later than their budget.
set_input_delay {*}$outside -max 515 [get_ports {txl_valid txl_first}]
