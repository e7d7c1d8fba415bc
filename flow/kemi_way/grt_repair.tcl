# kemi_way repair on global-route parasitics, one pass

source flow/common/setup.tcl
source flow/kemi_way/settings.tcl
read_db $::env(REPAIR_FROM)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/kemi_way/kemi_way.sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# The repair needs wire estimates only, so a little congestion may stand
# here. The final route of the stage must have none.
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing

# Slew and capacitance, setup, then hold with the margin used after the tree
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -verbose
hold_repair $hold_margin
detailed_placement
check_placement -verbose

write_db $::env(REPAIR_TO)
