set_input_transition 20 [all_inputs]
set_load 1 [all_outputs]

# The driver's output slew at SS is about 134 ps, so this limit fails it and
# its 16 loads.
set_max_transition 100 [current_design]
