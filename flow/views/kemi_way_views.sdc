# kemi_way clock for writing its timing views (times in ps)

create_clock -name clk -period 941 [get_ports clk]

# No driving cell, load, uncertainty or port delay here. write_timing_model
# would fold a driving cell into every arc, and the top's own SDC supplies
# the rest when it times the way as a cell.

# The register file has a typical view only and needs 10% derate, while the
# top derates the whole way by 5%. The model takes the remainder here.
set_timing_derate -early 0.947 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.048 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Boundary transition budget
# Setup is read at the largest transition that the top may deliver and
# hold at a sharp edge.
set_input_transition -max 200 [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]
