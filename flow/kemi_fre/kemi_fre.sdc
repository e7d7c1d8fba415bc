# kemi_fre constraints for the func and shift modes (times in ps, loads in fF)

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

# The register file has a typical view only and gets 10% each way. At this
# level it is seen only when the ways are read flat, so the derate is applied
# when its cells are loaded.
set typical_only [get_lib_cells -quiet */fakeregfile_128x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Scan enable is static low in func mode. In shift mode it is timed from
# its port budget to every scan flop and clock gate, the ways' included.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# Transition limit
# The ways are closed at a 200 ps input transition and their views carry
# it, so every net is held to it. Without it, key and commit nets that
# cross three ways ended at up to 1.09 ns on the way pins (tr7), which
# neither the repairs nor the views saw. The limit covers clock pins too.
# At 150 ps the placement put 5,042 repair buffers in, twice tr7's, most in
# the spine, and global route overflowed.
set_max_transition 200 [current_design]

set outside [at_mean_arrival clk]

# Receive MAC
set packet_inputs [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$outside -max 375 $packet_inputs
set_input_delay {*}$outside -min 0 $packet_inputs

# The MAC decides its next beat from s_axis_tready in the same cycle, so it
# gets the same share of the cycle as the host DMA gets for the export stream.
set_output_delay {*}$outside -max 425 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Host DMA
set export_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$outside -max 425 $export_outputs
set_output_delay {*}$outside -min 0 $export_outputs

# m_axis_tready leaves a register in the DMA, like the packet data of the MAC
set_input_delay {*}$outside -max 375 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

# Reset
# rst_n reaches two outputs through one AND gate each: s_axis_tready, whose
# pin sits beside it, and m_axis_tvalid on the south edge, across the
# strip's height. We ask for rst_n at 200 ps, so that with the 425 ps of the
# outputs both paths keep 941 - 28 - 200 - 425 = 288 ps for the port
# buffers, the gate and the wire.
set_input_delay {*}$outside -max 200 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
# In shift mode the tester gets 40% of the cycle at each end. In func mode
# the chain ends carry no data but stay timed. Inputs keep the stream
# ports' budget. Outputs get 300 ps, because the chains of W0 and W7 end
# half the strip's length from their pins.
if {$mode eq "shift"} {
  set scan_input_budget 4000
  set scan_output_budget 4000
} else {
  set scan_input_budget 375
  set scan_output_budget 300
}
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $scan_input_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_output_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
