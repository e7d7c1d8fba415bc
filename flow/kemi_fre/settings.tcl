# kemi_fre physical settings

# Floorplan
# The die margin is a whole number of rows (270 nm) and of M4 tracks
# (48 nm), so rows and the ways' edge pins both start on the top's grid.
# The outline was fixed at RTL freeze with the spine's 5,763.0 um2 of cells
# at 54%, which gave a 78.138 um spine. A later netlist keeps that width.
set spine_width 78.138
set channel_width 10.8
set end_column_width 5.4
set way_halo 1.08
set die_margin 2.16

# Routing
# Clock nets that drive only buffers and gates stay on M6 and M7, where
# the H-tree is laid. M8 and M9 carry the grid alone.
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M6
set routing_adjustment 0.25

# Placement
set place_density 0.70

# Clock tree and repair (ps, um)
set hold_margin 2

# The extracted layout of tr5 read up to 3.1 ps less hold than its global
# route did, on the shift paths of the packer's FIFO, so the repairs on
# global-route parasitics keep more margin.
set grt_hold_margin 4

# The broadcast key nets run on M6 beside each other over the ways, and
# their extracted coupling put 26 drivers of tr5 over the kit's 320 ps slew
# at SS, so the repairs on global-route parasitics aim 20% below the limits.
set slew_margin 20

# The final global route is not the one that the repairs saw: on rel2 it
# had 28 pins over 200 ps (up to 268.0 ps on W0's key_data[14]), and the
# routed layout read up to 1.26 times its slew on those nets (337.8 ps).
# The repair on the final route therefore aims at 140 ps, which the same
# ratio takes to 176 ps.
set final_slew_margin 30

set eco_setup_margin 5
set eco_swap_hold_margin 4

# tr7's extracted layout still had three shift paths of the packer's FIFO
# 0.2 to 1.1 ps short of hold. With a margin of 2 ps the sign-off of the
# result still read one port path 0.2 ps short, 2.2 ps below the flow's
# figure, so endpoints under 4 ps get a delay cell.
set eco_hold_margin 4
set legalize_displacement {40 10}
