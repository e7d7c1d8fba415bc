# kemi_way physical settings

# Floorplan
set core_utilization 0.54
set core_height 134.46
set core_margin 1.08
set macro_halo 2.0

# Routing
set min_routing_layer M2
set max_routing_layer M5
# The kit's global-route adjustment is 0.25. After the tree and the hold
# buffers it left 86 overflows near the east pins and at the pin corners of
# the north bank; at 0.20 the router, which proposed it, finds none.
set routing_adjustment 0.20

# Placement
set place_density 0.65
set bank_side_density 45

# Clock tree and repair (ps)
# The extracted way of rel1 had 57 pins up to 378 ps on high-fanout nets of
# placement buffers, over the kit's 320 ps, which global-route parasitics
# had put under it. The repairs on global-route parasitics aim 20% below
# the limits, as at the top.
set slew_margin 20
set hold_margin 10
set eco_setup_margin 5
set eco_swap_hold_margin 4

# Power grid check before detailed routing: activity of data nets, the
# specification's allowance per register file (W) and drop limit (%)
set ir_activity 0.3
set macro_allowance 0.003
set ir_limit 0.5
