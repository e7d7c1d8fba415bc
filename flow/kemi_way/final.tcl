# kemi_way final database, hand-off netlist, parasitics and timing

source flow/common/setup.tcl
source flow/kemi_way/settings.tcl
read_db build/kemi_way/6_1_fill.odb
global_connect
source flow/kemi_way/macro_clocks.tcl
check_macro_clocks
write_db build/kemi_way/6_final.odb
write_def build/kemi_way/6_final.def

set handoff build/kemi_way/handoff
file mkdir $handoff
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $handoff/kemi_way.v

# Parasitics
# The kit has one set of extraction rules, so the three corners' files are
# the same extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $handoff/kemi_way_$corner.spef
}

# Timing on the extracted layout, each corner with its own file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/kemi_way/kemi_way.sdc
read_spef -corner slow $handoff/kemi_way_SS.spef
read_spef -corner fast $handoff/kemi_way_FF.spef
write_sdc $handoff/kemi_way.sdc

set report build/kemi_way/reports/6_final
source flow/kemi_way/report.tcl
report_stage $report
report_design_area
