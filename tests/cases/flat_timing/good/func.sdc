create_clock -name clk -period 500 [get_ports clk]
set_input_delay -max 50 -clock clk [get_ports d]
set_input_delay -min 60 -clock clk [get_ports d]
set_output_delay 0 -clock clk [get_ports q]
