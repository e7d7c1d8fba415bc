# Kemi-FRE way partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeregfile_128x64 = 3.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline fixed at RTL freeze: 67.716 x 136.620 um at 54% utilization
[[goal]]
figure = "die_area_um2"
max = 9251.4
