# Scan enable and chain port slack of the way at one mode and corner (OpenSTA)
#
# For the run records: the way's sign-off netlist and extraction, read with
# the SDC named by PORT_SDC, so that an older copy of the constraints can be
# timed on the same layout. Usage:
#   PORT_MODE=shift PORT_CORNER=FF PORT_SDC=flow/kemi_way/kemi_way.sdc \
#   PORT_NETLIST=build/signoff/kemi_way/layout/final.v \
#   PORT_SPEF=build/signoff/kemi_way/parasitics/FF.spef sta -exit scripts/port_slack.tcl

foreach name {PORT_MODE PORT_CORNER PORT_SDC PORT_NETLIST PORT_SPEF} {
  if {![info exists ::env($name)] || ![file exists [set ::env($name)]] && $name ni {PORT_MODE PORT_CORNER}} {
    puts "PORT FAIL: $name is not set or names no file"
    exit 1
  }
}
set corner $::env(PORT_CORNER)
if {$corner ni {SS FF}} {
  puts "PORT FAIL: corner $corner is neither SS nor FF"
  exit 1
}

# Libraries
suppress_msg 1212
set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib

# Design and constraints
read_verilog $::env(PORT_NETLIST)
link_design kemi_way
read_spef $::env(PORT_SPEF)
set ::env(SIGNOFF_MODE) $::env(PORT_MODE)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

set chain_inputs [get_ports {exp_in_* cfg_in_* scan_in*}]
set chain_outputs [get_ports {exp_out_* cfg_out_* scan_out*}]
foreach {label delay points} [list \
    scan_en max [list -from [get_ports scan_en]] scan_en min [list -from [get_ports scan_en]] \
    chain_inputs max [list -from $chain_inputs] chain_inputs min [list -from $chain_inputs] \
    chain_outputs max [list -to $chain_outputs] chain_outputs min [list -to $chain_outputs]] {
  puts [format "PORT %s %s %s %s %s" $::env(PORT_MODE) $corner $label $delay [worst $delay {*}$points]]
}
