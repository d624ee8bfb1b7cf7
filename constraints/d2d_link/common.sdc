set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The retry buffer macros ship a typical view only, so they carry twice the derate of the kit cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drivers and loads
# The RVT buffer is taken where that flavour is loaded, since a run may read only some flavours.
set port_driver [get_name [lindex [concat [get_lib_cells -quiet */BUFx4_ASAP7_75t_R] [get_lib_cells */BUFx4_ASAP7_75t_*]] 0]]
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]

# the phy pins are driven by the top's strip buffers
set strip_driver [get_name [lindex [concat [get_lib_cells -quiet */BUFx2_ASAP7_75t_R] [get_lib_cells */BUFx2_ASAP7_75t_*]] 0]]
set_driving_cell -lib_cell $strip_driver -pin Y [get_ports {phy_rx_* phy_link_up}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# physical layer, south edge
set_input_delay {*}$outside -max 393 [get_ports {phy_rx_* phy_link_up}]
set_input_delay {*}$outside -min 0 [get_ports {phy_rx_* phy_link_up}]
set_output_delay {*}$outside -max 393 [get_ports phy_tx_*]
set_output_delay {*}$outside -min 0 [get_ports phy_tx_*]

# transmit layer, north edge
set_input_delay {*}$outside -max 475 [get_ports {txl_data txl_valid txl_first}]
set_input_delay {*}$outside -min 0 [get_ports {txl_data txl_valid txl_first}]
set_output_delay {*}$outside -max 475 [get_ports txl_ready]
set_output_delay {*}$outside -min 0 [get_ports txl_ready]

# delivery switch, north edge
set_input_delay {*}$outside -max 240 [get_ports dlv_grant]
set_input_delay {*}$outside -min 0 [get_ports dlv_grant]
set_output_delay {*}$outside -max 400 [get_ports {dlv_data dlv_valid dlv_last dlv_half dlv_stack dlv_req}]
set_output_delay {*}$outside -min 0 [get_ports {dlv_data dlv_valid dlv_last dlv_half dlv_stack dlv_req}]

# row pipeline registers, north edge
set_input_delay {*}$outside -max 240 [get_ports {rst_n cfg_* mbist_cmd_*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_* mbist_cmd_*}]
set_output_delay {*}$outside -max 170 [get_ports {evt_* status_* mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {evt_* status_* mbist_fail}]

# read-return bus, west to east
set_input_delay {*}$outside -max 520 [get_ports rdret_in]
set_input_delay {*}$outside -min 0 [get_ports rdret_in]
set_output_delay {*}$outside -max 520 [get_ports rdret_out]
set_output_delay {*}$outside -min 0 [get_ports rdret_out]

# test pins, north edge
set_input_delay {*}$outside -max 470 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$outside -min 0 [get_ports {test_mode scan_en mbist_mode}]
set_input_delay {*}$outside -max $scan_delay [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $scan_delay [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
