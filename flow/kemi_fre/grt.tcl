# kemi_fre global route of the repaired top

source flow/common/setup.tcl
source flow/kemi_fre/settings.tcl
source flow/kemi_fre/views.tcl
read_db build/kemi_fre/5_1_grt_repaired.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/kemi_fre/kemi_fre.sdc

source flow/kemi_fre/route_layers.tcl
file mkdir build/kemi_fre/reports
set report build/kemi_fre/reports/5_1_grt
pin_access
global_route -congestion_report_file $report.congestion.rpt -verbose
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $report.electrical_before.rpt

# Slew on the final route
# The repairs before this stage judged routes made with congestion allowed,
# and the hold cells that they placed last were never judged for slew. On
# this route, slew and capacitance are repaired with more margin, the hold
# misses that the new repeaters open are mended with delay cells, and the
# delay cells' own nets are judged once more. Only the nets that changed,
# or whose cells the legaliser moved, are routed again.
global_route -start_incremental
repair_design -slew_margin $final_slew_margin -cap_margin $final_slew_margin
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_timing -hold -hold_margin $grt_hold_margin -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_L]
repair_design -slew_margin $final_slew_margin -cap_margin $final_slew_margin
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
global_route -end_incremental -congestion_report_file $report.congestion_incremental.rpt
estimate_parasitics -global_routing

report_design_area
source flow/kemi_fre/report.tcl
report_stage $report

write_db build/kemi_fre/5_1_grt.odb
