# Where the way's bank clock gates, their buffers and the port registers'
# clock buffers stand in a database, and how many buffers the repairs added.
# Run: WAY_ODB=build/kemi_way/6_final.odb openroad -no_init -no_splash -exit scripts/clock_gate_places.tcl
# Prints one line for each gate or clock buffer: name, cell, x and y of its
# lower left corner in um, its orientation, the net it drives and that net's number of loads. Stops when
# no gate is found, since then the names below no longer match the flow's.

read_db $::env(WAY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc loads {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set count 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} { incr count }
      }
      return [list [[$iterm getNet] getName] $count]
    }
  }
  return [list - 0]
}

proc show {inst dbu} {
  set box [$inst getBBox]
  lassign [loads $inst] net count
  puts [format "%-58s %-22s %8.3f %8.3f %-4s %s (%d loads)" [$inst getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [$inst getOrient] $net $count]
}

set gates 0
set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    show $inst $dbu
    incr gates
  } elseif {[string match *_clock $name] || [string match port_clock* $name]} {
    show $inst $dbu
  }
  foreach prefix {hold eco_hold eco_slew place rebuffer clkbuf_ clkload delaybuf_} {
    if {[string match ${prefix}* $name]} { dict incr counts $prefix }
  }
}
if {$gates == 0} {
  utl::error FLW 90 "no clock gate in [$::env(WAY_ODB)]"
}
foreach prefix [lsort [dict keys $counts]] {
  puts [format "instances named %s*: %d" $prefix [dict get $counts $prefix]]
}
