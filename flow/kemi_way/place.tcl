# kemi_way global placement, scan stitching and placement checks

source flow/common/setup.tcl
source flow/kemi_way/settings.tcl
read_db build/kemi_way/2_2_pdn.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
read_sdc flow/kemi_way/kemi_way.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# Ties and port buffers
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
buffer_ports

# Bank sides
# Neither M2 nor M4 crosses a register file, so a net between the west
# column, the channel and the east column of one bank has to detour through
# the middle band. The placer does not know this and filled the rows beside
# the macros with logic, which left over a hundred such nets and about 1,200
# global-route overflows. A partial blockage over each stack of short rows
# beside a bank keeps the placer to the cells that the macro pins pull in.
# The detailed placer takes any blockage as hard, so they are removed before
# legalization and later buffers may still use the rows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set bank_sides {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
    continue
  }
  set key [list [$box xMin] [$box xMax] [expr {[$box yMin] > $core_middle}]]
  if {[dict exists $bank_sides $key]} {
    lassign [dict get $bank_sides $key] bottom top
    dict set bank_sides $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
  } else {
    dict set bank_sides $key [list [$box yMin] [$box yMax]]
  }
}
set dbu [$block getDbUnitsPerMicron]
dict for {key span} $bank_sides {
  lassign $key left right
  lassign $span bottom top
  create_blockage -max_density $bank_side_density \
    -region [lmap value [list $left $bottom $right $top] {expr {double($value) / $dbu}}]
}

global_placement -timing_driven -routability_driven -density $place_density

foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source flow/common/scan_stitch.tcl
source flow/common/check_macros.tcl

# The stitched scan enable reaches every flop and needs a buffer tree, but
# repair_design leaves alone a net that case analysis holds. The enable is
# freed for this one repair and held low again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Delay ahead of the scan enable's tree for hold in shift mode
# (flow/common/scan_enable_delay.tcl): 6 stages, about 66 ps at FF against
# about 55 ps that the first flops need.
source flow/common/scan_enable_delay.tcl
scan_enable_delay 6

# Legalize
detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Timing at the slow corner
file mkdir build/kemi_way/reports
set report build/kemi_way/reports/3_place
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_checks -corner slow -path_delay max -group_path_count 20 -format end > $report.worst.rpt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# Constraint checks
# check_setup returns 1 and prints nothing on a clean design: any
# unconstrained endpoint, unclocked register, loop or clock fault fails the
# stage.
if {[check_setup -verbose > $report.check_setup.rpt] != 1 || [file size $report.check_setup.rpt] > 0} {
  utl::error FLW 50 "check_setup reports problems, see $report.check_setup.rpt"
}

write_db build/kemi_way/3_1_place.odb
