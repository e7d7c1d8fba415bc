# Flat timing of kemi_fre and its ways for one mode and one corner (OpenSTA)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "FLAT FAIL: missing $path"
    exit 1
  }
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set clock [setting FLAT_CLOCK propagated]
set report_dir [setting FLAT_REPORTS]
set way_netlist [setting FLAT_WAY_NETLIST]
set top_netlist [setting FLAT_TOP_NETLIST]
set sdc [setting FLAT_SDC flow/kemi_fre/kemi_fre.sdc]
set estimate [setting FLAT_ESTIMATE 0]
file mkdir $report_dir
set report $report_dir/$mode.$corner

# Libraries
# The way comes from its netlist, so its own Liberty view is not read. The
# kit's libraries have timing groups on output pins, which OpenSTA reports
# for every cell (1212) and ignores.
suppress_msg 1212
set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
if {$corner ni {SS FF}} {
  puts "FLAT FAIL: corner $corner is neither SS nor FF"
  exit 1
}
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
    if {[llength $found] != 1} {
      puts "FLAT FAIL: no single $group $vt $corner library in $lib_dir"
      exit 1
    }
    read_liberty [lindex $found 0]
  }
  require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
require_file $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# Netlists
# The way's module is read once and serves every instance.
require_file $way_netlist
require_file $top_netlist
read_verilog $way_netlist
read_verilog $top_netlist
if {[catch {link_design -no_black_boxes kemi_fre} message]} {
  puts $message
  puts "FLAT FAIL: kemi_fre does not link"
  exit 1
}
set ways [get_cells -filter "ref_name == kemi_way" *]
if {[llength $ways] != 8} {
  puts "FLAT FAIL: [llength $ways] instances of kemi_way, expected 8"
  exit 1
}

# Parasitics
# Without them the wires count as zero and every figure is an estimate,
# which must be asked for.
set top_spef [setting FLAT_TOP_SPEF none]
set way_spef [setting FLAT_WAY_SPEF none]
if {$top_spef eq "none" || $way_spef eq "none"} {
  if {!$estimate} {
    puts "FLAT FAIL: no parasitics given, and FLAT_ESTIMATE is not set"
    exit 1
  }
  puts "FLAT NOTE: no parasitics read, every figure is an estimate"
} else {
  require_file $top_spef
  require_file $way_spef
  read_spef $top_spef
  foreach way $ways {
    read_spef -path [get_full_name $way] $way_spef
  }

  # A SPEF written from another database leaves nets bare without an error.
  # The dummy loads of the way's clock tree drive nothing and have no
  # parasitics, so only a bare driver with a load counts.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts $annotation
    puts "FLAT FAIL: no parasitic annotation report"
    exit 1
  }
  set bare 0
  set unloaded 0
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "bare driver with a load: $name"
      incr bare
    } else {
      incr unloaded
    }
  }
  puts "$listed drivers without parasitics, $unloaded of them with no load"
  if {$bare + $unloaded != $listed || $bare > 0} {
    puts "FLAT FAIL: parasitics do not cover every driver"
    exit 1
  }
}

# Port budgets
# The SDC counts port budgets from the mean clock arrival at the registers
# (the sign-off's sdc.tcl, which the SDC sources). The top's sign-off reads
# each way as a macro, so its mean covers the top's own registers only. Read
# flat, the ways' registers would join the mean and move every port budget
# (rel1: 487.4 ps against 433.1 ps at SS). Each time that file is sourced,
# its register list is narrowed to the registers outside the ways.
set way_prefixes {}
foreach way $ways {
  lappend way_prefixes "[get_full_name $way]/"
}
proc outside_ways {pin} {
  set name [sta::get_full_name $pin]
  foreach prefix $::way_prefixes {
    if {[string first $prefix $name] == 0} {
      return 0
    }
  }
  return 1
}
proc narrow_register_list {} {
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [all_latencies $skip] {
      dict for {pin corners} $pins {
        if {[::outside_ways $pin]} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[file tail [lindex $args end]] eq "sdc.tcl"} {
    if {[info commands ::clock_arrival::latencies] eq ""} {
      puts "FLAT FAIL: [lindex $args end] defines no ::clock_arrival::latencies"
      exit 1
    }
    narrow_register_list
  }
  return $result
}

# Constraints
set ::env(SIGNOFF_MODE) $mode
if {$clock eq "propagated"} {
  set ::clock_tree_built 1
}
require_file $sdc
read_sdc $sdc
set extra_sdc [setting FLAT_EXTRA_SDC none]
if {$extra_sdc ne "none"} {
  require_file $extra_sdc
  read_sdc $extra_sdc
}
if {$clock eq "propagated"} {
  set_propagated_clock [all_clocks]
  # The reference that the port budgets count from
  if {[info commands ::clock_arrival::all_latencies] eq ""} {
    puts "FLAT FAIL: the SDC did not source sdc.tcl, so the port budgets' reference is unknown"
    exit 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  set everything [dict get [::clock_arrival::all_latencies] clk]
  if {![dict size $means]} {
    puts "FLAT FAIL: no mean clock arrival at the top's registers"
    exit 1
  }
  puts [format "FLAT NOTE: port budgets count from the mean arrival %.1f ps over %d top registers (%.1f ps over all %d)" \
    [expr {[lindex [dict values $means] 0] * 1e12}] [dict size $pins] \
    [expr {[tcl::mathop::+ {*}[lmap corners [dict values $everything] {lindex [dict values $corners] 0}]] / [dict size $everything] * 1e12}] \
    [dict size $everything]]
}

# Whole design
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.hold.rpt
check_setup -verbose > $report.check_setup.rpt

proc worst {delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    return "-"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Paths across a way's edge
# Hierarchical pins of each way mark where a path enters or leaves it.
set boundary {}
set crossing [open $report.ways.rpt w]
puts $crossing [format "%-18s %10s %10s %10s %10s" way setup_in setup_out hold_in hold_out]
set named {}
foreach way $ways {
  lappend named [list [get_full_name $way] $way]
}
foreach entry [lsort -dictionary -index 0 $named] {
  lassign $entry name way
  set inputs [get_pins -of_objects $way -filter "direction == input"]
  set outputs [get_pins -of_objects $way -filter "direction == output"]
  lappend boundary {*}$inputs {*}$outputs
  puts $crossing [format "%-18s %10s %10s %10s %10s" $name \
    [worst max -through $inputs] [worst max -through $outputs] \
    [worst min -through $inputs] [worst min -through $outputs]]
}
close $crossing
report_checks -path_delay max -through $boundary -group_path_count 5 -digits 1 > $report.crossing_setup.rpt
report_checks -path_delay min -through $boundary -group_path_count 5 -digits 1 > $report.crossing_hold.rpt

# Scan enable and neighbor chains
# Reported for the run records, and not judged here: scan_en from its port
# to every scan flop and clock gate, and the chain paths through the ways'
# chain inputs, which start at the sending way's or the spine's register.
set chain_inputs {}
foreach way $ways {
  lappend chain_inputs {*}[get_pins -quiet [get_full_name $way]/exp_in_*] \
    {*}[get_pins -quiet [get_full_name $way]/cfg_in_*] {*}[get_pins -quiet [get_full_name $way]/scan_in*]
}
set ports [open $report.ports.rpt w]
puts $ports [format "%-14s %10s %10s" paths setup hold]
puts $ports [format "%-14s %10s %10s" scan_en [worst max -from [get_ports scan_en]] [worst min -from [get_ports scan_en]]]
puts $ports [format "%-14s %10s %10s" chain_inputs [worst max -through $chain_inputs] [worst min -through $chain_inputs]]
close $ports
report_checks -path_delay max -from [get_ports scan_en] -digits 1 >> $report.ports.rpt
report_checks -path_delay min -from [get_ports scan_en] -digits 1 >> $report.ports.rpt
report_checks -path_delay max -through $chain_inputs -digits 1 >> $report.ports.rpt

# Summary for the wrapper
set setup [worst max]
set hold [worst min]
set crossing_setup [worst max -through $boundary]
set crossing_hold [worst min -through $boundary]
puts "FLAT RESULT $mode $corner setup $setup hold $hold crossing_setup $crossing_setup crossing_hold $crossing_hold"

set failed 0
foreach value [list $setup $hold] {
  if {$value eq "-" || $value < 0} {
    set failed 1
  }
}
exit $failed
