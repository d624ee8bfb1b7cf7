set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# limits in library units (ps, fF)
set_max_transition 320 [current_design]
set_max_capacitance 40 [current_design]
set_max_fanout 32 [current_design]
