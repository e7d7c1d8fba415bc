# Kemi-FRE top level, release 1.1: the 0x9100 tag ECO on the released layout
include = ["signoff/kemi_fre.limits.toml", "signoff/kemi_fre.common.toml", "$except_list", "$way_power"]
design = "build/eco/kemi_fre_eco.json"

# The cells that the layout ECO sweeps, as its patch stage listed them on
# the database that it changed, and each way's power, as its sign-off run
# gave it (make way-power)
[vars]
except_list = "build/eco/kemi_fre_eco.except.toml"
way_power = "build/kemi_way_power.toml"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The ECO places its cells in the gaps of the released top and keeps
# everything else where release 1.0 put it.
[frozen]
start = "build/kemi_fre/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The cells of the old cones that the layout ECO sweeps are listed under
# except in the file that the patch stage's report gives. Their names
# belong to the database that the ECO starts from (37 cells on rel5, 43 on
# rel7, nine of them repair buffers numbered by that run).
reason = "the cells of the old cones that the new cones leave without a load are swept, as the ECO's flow is to do"

# The change is a compare with 0x9100 at each of the two tag positions, a
# few dozen cells, so 100 new cells and 300 rerouted nets leave room for
# repair buffers and the router's rip-up around them and still catch a
# rebuilt block.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

# Release 1.2: each way at its own gated figure
[[goal]]
figure = "power_mw"
max = 495
