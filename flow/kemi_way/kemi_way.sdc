# kemi_way constraints for the func and shift modes (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 941 [get_ports clk]
}
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file has a typical view only, so its arcs get 10% each way
# instead of the 5% that the corner libraries get.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan enable is static low in func mode. In shift mode it is timed from
# its port budget to every scan flop and clock gate.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# The top may deliver up to the boundary budget of 200 ps at a way input.
# Sign-off wants a driving cell on every input, so the budget enters setup
# as the transition at the driving cell's input, and hold sees a sharp
# edge. The views carry the budget itself.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -min -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_driving_cell -max -lib_cell BUFx4_ASAP7_75t_L -pin Y -input_transition_rise 200 -input_transition_fall 200 \
  [all_inputs -no_clocks]
set_load 3 [all_outputs]

set outside [at_mean_arrival clk]

# Spine interface
set spine_inputs [get_ports {key_* cmt_* rst_n}]
set_input_delay {*}$outside -max 700 $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs

# Scan enable
# In shift mode the top's pin has 4,000 ps and the spine's tree to the
# way's pin up to 500 ps more. In func mode it is held (above) and keeps
# the spine inputs' budget.
set scan_enable_budget [expr {$mode eq "shift" ? 4500 : 700}]
set_input_delay {*}$outside -max $scan_enable_budget [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_output_delay {*}$outside -max 700 [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# Neighbor chains
# A chain path runs from one way's output register to the next way's input
# register across a channel of at most 12 um. The two budgets together
# cover the 913 ps after setup uncertainty plus 17 ps of channel wire: 270
# + 660 = 930, so two ways that each just meet their own budgets meet the
# flat path too.
set chain_inputs [get_ports {cfg_in_* exp_in_* scan_in*}]
set chain_outputs [get_ports {cfg_out_* exp_out_* scan_out*}]
set_input_delay {*}$outside -max 270 $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set_output_delay {*}$outside -max 660 $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Way number straps, from tie cells beside the way
set_input_delay {*}$outside -max 50 [get_ports way_id*]
set_input_delay {*}$outside -min 0 [get_ports way_id*]
