set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers and loads
# The RVT buffer is taken where that flavour is loaded, since a run may read only some flavours.
set port_driver [get_name [lindex [concat [get_lib_cells -quiet */BUFx4_ASAP7_75t_R] [get_lib_cells */BUFx4_ASAP7_75t_*]] 0]]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axi_side [at_mean_arrival clk_axi]

# physical layer, south edge
set_input_delay {*}$outside -max 311 [get_ports {phy*_rx_* phy*_link_up}]
set_input_delay {*}$outside -min 0 [get_ports {phy*_rx_* phy*_link_up}]
set_output_delay {*}$outside -max 311 [get_ports phy*_tx_*]
set_output_delay {*}$outside -min 0 [get_ports phy*_tx_*]

# transmit layer, north edge
set_input_delay {*}$outside -max 400 [get_ports {txl*_data txl*_valid txl*_first}]
set_input_delay {*}$outside -min 0 [get_ports {txl*_data txl*_valid txl*_first}]
set_output_delay {*}$outside -max 400 [get_ports txl*_ready]
set_output_delay {*}$outside -min 0 [get_ports txl*_ready]

# fabric ports, north edge
set_output_delay {*}$outside -max 400 [get_ports fab*]
set_output_delay {*}$outside -min 0 [get_ports fab*]

# read-return bus, west and east edges
set_input_delay {*}$outside -max 445 [get_ports rdret_in]
set_input_delay {*}$outside -min 0 [get_ports rdret_in]
set_output_delay {*}$outside -max 445 [get_ports rdret_out]
set_output_delay {*}$outside -min 0 [get_ports rdret_out]

# register slave
set_input_delay {*}$axi_side -max $axi_delay [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
set_input_delay {*}$axi_side -min 0 [get_ports {s_axi_* axi_rst_n} -filter "direction == input"]
set_output_delay {*}$axi_side -max $axi_delay [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi_side -min 0 [get_ports s_axi_* -filter "direction == output"]

# clock controller
set_input_delay {*}$outside -max 400 [get_ports {clk_axi_en rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {clk_axi_en rst_n}]

# test pins
set_input_delay {*}$outside -max 200 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
