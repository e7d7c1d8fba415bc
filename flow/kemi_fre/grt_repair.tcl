# kemi_fre repair on global-route parasitics, one pass

source flow/common/setup.tcl
source flow/kemi_fre/settings.tcl
source flow/kemi_fre/views.tcl
read_db $::env(REPAIR_FROM)
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/kemi_fre/kemi_fre.sdc

# Slew and capacitance, first on placement estimates
# On global-route parasitics every repeater reroutes the dirty nets, and
# with the 150 ps limit the first repair of the top made no progress in
# 20 minutes. Most nets are repeated here first.
source flow/kemi_fre/route_layers.tcl
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement -max_displacement $legalize_displacement

# The repair needs wire estimates only, so a little congestion may stand
# here. The final route of the stage must have none.
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance, setup, then hold
# HB delay cells are free for hold repair only, as after the tree. Hold
# buffers ahead of the north-edge port buffers can land over W3 and W4,
# so the legalizer may move them up to 40 um to reach the spine.
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $grt_hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

write_db $::env(REPAIR_TO)
