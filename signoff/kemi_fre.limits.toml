# Kemi-FRE top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# packet copy from the receive MAC
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.375]

# export frames to the host DMA
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# one packet per cycle from the sustained workload
[[goal]]
figure = "bench_packets_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 702.054 x 141.210 um, eight ways at 54%
[[goal]]
figure = "die_area_um2"
max = 99137.1
