set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# the driver sees about 9 fF
set_max_capacitance 5 [current_design]
