# Stage reports: slack by corner, clock tree, cell shares

proc write_clock_report {file_name} {
  set stream [open $file_name w]

  # Latency of each register, midway between early and late, as the port
  # budgets count it
  set macros [::clock_arrival::macros]
  set registers [dict get [::clock_arrival::latencies $macros] clk]
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $registers {
      lappend times [expr {[dict get $corners $corner] * 1e12}]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-5s flops %5d  insertion min %6.1f  mean %6.1f  max %6.1f ps  skew %5.1f ps" \
      $corner [llength $times] $low $mean $high [expr {$high - $low}]]
  }

  # Register file clock pins
  foreach inst [get_cells -hierarchical -filter "ref_name =~ fakeregfile*"] {
    foreach pin {rclk wclk} {
      set vertex [lindex [[get_pins [get_full_name $inst]/$pin] vertices] 0]
      set arrival [::clock_arrival::at_vertex $vertex rise]
      puts $stream [format "macro %-55s slow %6.1f  fast %6.1f ps" [get_full_name $inst]/$pin \
        [expr {[dict get $arrival clk slow] * 1e12}] [expr {[dict get $arrival clk fast] * 1e12}]]
    }
  }

  # Cell shares
  set cell_area 0.0
  set hold_area 0.0
  set cells 0
  set slvt 0
  set hold_buffers 0
  set clock_buffers 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    if {[string match clk* [$inst getName]]} {
      incr clock_buffers
    }
  }
  puts $stream [format "cells %d, area %.1f um2, SLVT %.1f%% of cells" $cells $cell_area [expr {100.0 * $slvt / $cells}]]
  puts $stream [format "clock buffers %d, hold buffers %d (%.1f um2, %.2f%% of cell area)" \
    $clock_buffers $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}]]
  close $stream
}

# Worst setup and hold slack at each corner, the worst paths and the
# electrical violators, in files that start with prefix
proc report_stage {prefix} {
  foreach corner {slow fast} {
    foreach {kind delay} {setup max hold min} {
      set path [find_timing_paths -corner $corner -path_delay $delay]
      utl::info FLW 90 [format "%s %s worst slack %.1f ps" $corner $kind [get_property $path slack]]
    }
  }
  report_tns -digits 1
  report_checks -corner slow -path_delay max -group_path_count 20 -format end > $prefix.setup.rpt
  report_checks -corner slow -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $prefix.setup.rpt
  report_checks -corner fast -path_delay min -group_path_count 20 -format end > $prefix.hold.rpt
  report_checks -corner fast -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

  # Bank clock gate enables, which close ahead of the macros by the gate
  # and its buffers
  set enables [get_pins -quiet u_store.g_bank*.u_*_gate.u_icg/ENA]
  if {[llength $enables]} {
    report_checks -corner slow -path_delay max -to $enables -group_path_count 4 -format end > $prefix.gates.rpt
    report_checks -corner slow -path_delay max -to $enables -fields {fanout cap slew} -digits 1 >> $prefix.gates.rpt
  }
  write_clock_report $prefix.clock.rpt
}
