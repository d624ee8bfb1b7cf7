set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# the driver has 16 loads
set_max_fanout 8 [current_design]
