# kemi_fre global placement, scan stitching and the checks that stop the flow

source flow/kemi_fre/load.tcl
source flow/kemi_fre/settings.tcl
read_db build/kemi_fre/2_2_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
read_sdc flow/kemi_fre/kemi_fre.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# First placement
# Pins are placed again against the placed cells, and the spine's chains are
# stitched in that order before the port buffers go in, so that the chain
# ends get port buffers like every other port.
global_placement -skip_io -density $place_density
source flow/kemi_fre/pins.tcl
source flow/kemi_fre/scan_stitch.tcl
buffer_ports

# Timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density

source flow/kemi_fre/check_ways.tcl

# The stitched scan enable reaches every flop and needs a buffer tree, but
# repair_design leaves alone a net that case analysis holds. The enable is
# freed for this one repair and held low again after it.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Delay ahead of the scan enable's tree for hold in shift mode
# (flow/common/scan_enable_delay.tcl): 10 stages, about 110 ps at FF against
# about 85 ps that the first spine flops need.
source flow/common/scan_enable_delay.tcl
scan_enable_delay 10

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement -verbose

estimate_parasitics -placement

# Timing at the slow corner
file mkdir build/kemi_fre/reports
set report build/kemi_fre/reports/3_place
report_design_area
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format summary > $report.worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $report.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

# Paths that cross the strip
# For each way: the key broadcast and the commit into it, its response back
# to the selector, and the chain words that enter it from its neighbour.
proc way_pins {way pattern} {
  set found {}
  foreach pin [get_pins -of_objects $way] {
    if {[string match $pattern [get_property $pin lib_pin_name]]} {
      lappend found $pin
    }
  }
  return $found
}

proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set stream [open $report.ways.rpt w]
puts $stream [format "%-16s %8s %8s %8s %8s %8s" way key cmt rsp cfg_in exp_in]
set ways {}
foreach way [get_cells -filter "ref_name == kemi_way"] {
  lappend ways [list [get_full_name $way] $way]
}
foreach entry [lsort -dictionary -index 0 $ways] {
  lassign $entry name way
  puts $stream [format "%-16s %8s %8s %8s %8s %8s" $name \
    [worst_slack -to [way_pins $way key_*]] \
    [worst_slack -to [way_pins $way cmt_*]] \
    [worst_slack -through [way_pins $way rsp_*]] \
    [worst_slack -to [way_pins $way cfg_in_*]] \
    [worst_slack -to [way_pins $way exp_in_*]]]
}
close $stream

source flow/kemi_fre/check_place.tcl

write_db build/kemi_fre/3_place.odb
