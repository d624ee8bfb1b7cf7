create_clock -name clk -period 888.888 [get_ports clk]

# The test pins stay free here, so the flow times shift and memory-test paths
# beside the functional ones and repairs hold on the scan chains.
set scan_delay 470
source [file join [file dirname [info script]] common.sdc]
