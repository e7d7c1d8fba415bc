# kemi_fre clock and input transition for writing its timing views (times in ps)

create_clock -name clk -period 941 [get_ports clk]

# No driving cell, load, uncertainty, derate, case analysis or port delay
# here. write_timing_model would fold a driving cell into every arc, and
# the chip's own SDC supplies the rest. Without case analysis the model
# holds the paths of both modes.

# Boundary transition budget, also written as max_transition on the pins
set_input_transition -max 200 [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]
