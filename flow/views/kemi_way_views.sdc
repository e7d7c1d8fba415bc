# kemi_way clock for writing its timing views (times in ps)

create_clock -name clk -period 941 [get_ports clk]

# No driving cell, load, uncertainty or port delay here. write_timing_model
# would fold a driving cell into every arc, and the top's own SDC supplies
# the rest when it times the way as a cell.

# No derate here: write_timing_model reads none. On rel1's way at SS, the
# model came out byte for byte the same with the register file's derate,
# without it, and with a late derate of 1.5 on every cell. The register file
# (typical view only) lies on no path from a way input or to a way output,
# so it enters no arc of the model; the top derates the way's arcs by 5%.

# Boundary transition budget
# Setup is read at the largest transition that the top may deliver and
# hold at a sharp edge.
set_input_transition -max 200 [all_inputs -no_clocks]
set_input_transition -min 10 [all_inputs -no_clocks]
