# Facts of the placed top for scripts/check_top_floorplan.py

read_db $::env(FACTS_ODB)
set facts_file $::env(FACTS_JSON)

# Optional edit of the database, such as an injected fault. Nothing is
# written back.
if {[info exists ::env(FACTS_EDIT)] && $::env(FACTS_EDIT) ne ""} {
  source $::env(FACTS_EDIT)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.4f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc box_microns {box} {
  return "\[[microns [$box xMin]], [microns [$box yMin]], [microns [$box xMax]], [microns [$box yMax]]\]"
}

proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc quoted_list {items} {
  return "\[[join [lmap item $items {quoted $item}] {, }]\]"
}

set lines {}
lappend lines "  \"design\": [quoted [$block getName]],"
lappend lines "  \"die\": [box_microns [$block getDieArea]],"
lappend lines "  \"core\": [box_microns [$block getCoreArea]],"

# Layers
# A cut layer counts as the routing layer above it, and implant and well
# layers reach none.
set entries {}
foreach layer [[ord::get_db_tech] getLayers] {
  set type [$layer getType]
  set level 0
  set pitch 0
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    set pitch [$layer getPitch]
  } elseif {$type eq "CUT" && [$layer getUpperLayer] ne "NULL"} {
    set level [[$layer getUpperLayer] getRoutingLevel]
  }
  lappend entries [format {%s: {"type": "%s", "level": %d, "direction": "%s", "pitch": %s}} \
    [quoted [$layer getName]] $type $level [$layer getDirection] [microns $pitch]]
}
lappend lines "  \"layers\": \{\n    [join $entries ",\n    "]\n  \},"

# Rows
# Row segments are listed once for each distinct span along x.
set spans [dict create]
set site_width 0
set site_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr spans "[microns [$box xMin]], [microns [$box xMax]]"
  set site_width [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
}
lappend lines "  \"site\": \[[microns $site_width], [microns $site_height]\],"
set entries [lmap {span count} $spans {format {{"x": [%s], "rows": %d}} $span $count}]
lappend lines "  \"row_spans\": \[\n    [join $entries ",\n    "]\n  \],"

# Ways and other blocks
set entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend entries [format {{"name": %s, "master": "%s", "orient": "%s", "status": "%s", "box": %s}} \
      [quoted [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] \
      [$inst getPlacementStatus] [box_microns [$inst getBBox]]]
  }
}
lappend lines "  \"blocks\": \[\n    [join $entries ",\n    "]\n  \],"

# Way abstract as the top reads it
set master [[ord::get_db] findMaster kemi_way]
if {$master eq "NULL"} {
  lappend lines "  \"way_master\": null,"
} else {
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set obstruction_layers {}
  foreach shape [$master getObstructions] {
    lappend obstruction_layers [[$shape getTechLayer] getName]
  }
  lappend lines [format {  "way_master": {"size": [%s, %s], "pin_layers": %s, "obstruction_layers": %s},} \
    [microns [$master getWidth]] [microns [$master getHeight]] \
    [quoted_list [lsort -unique $pin_layers]] [quoted_list [lsort -unique $obstruction_layers]]]
}

# Signal pins
# A port without a pin shape is listed with a null box.
set entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [quoted [$bterm getName]]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend entries [format {{"name": %s, "direction": "%s", "status": "%s", "layer": "%s", "box": %s}} \
        $name [$bterm getIoType] [$bpin getPlacementStatus] [[$box getTechLayer] getName] [box_microns $box]]
      incr shapes
    }
  }
  if {!$shapes} {
    lappend entries [format {{"name": %s, "direction": "%s", "status": "NONE", "layer": null, "box": null}} \
      $name [$bterm getIoType]]
  }
}
lappend lines "  \"pins\": \[\n    [join $entries ",\n    "]\n  \],"

# Spine flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDF* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
lappend lines "  \"scan_flops\": $scan_flops,"
lappend lines "  \"plain_flops\": $plain_flops,"

# Scan loads of a net, through buffers: the SI pin of a flop, the scan_in pin
# of a way or an output port. Other loads, such as the logic on a QN, are
# left out.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock] && [string match {scan_in\[*\]} $pin]} {
      lappend found [list way $inst $pin]
    } elseif {$pin eq "SI" && [string match SDF* [$master getName]]} {
      lappend found [list flop $inst]
    } elseif {$pin eq "A" && [string match BUF* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  return $found
}

# Scan chains
# A chain is followed from its scan_in port to the port that it leaves on,
# through the scan_in and scan_out pins of the same number on each way.
set entries {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    continue
  }
  set flops 0
  set ways {}
  set end ""
  set fault ""
  set visited [dict create]
  set loads {}
  if {[$bterm getNet] ne "NULL"} {
    set loads [scan_loads [$bterm getNet]]
  }
  while {1} {
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after $flops flops and [llength $ways] ways"
      break
    }
    lassign [lindex $loads 0] kind object pin
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited [$object getName]/$pin]} {
      set fault "loop at [$object getName]"
      break
    }
    dict set visited [$object getName]/$pin 1
    if {$kind eq "flop"} {
      incr flops
      set output [$object findITerm QN]
    } else {
      set out_pin [string map {scan_in scan_out} $pin]
      lappend ways [format {{"name": %s, "in": %s, "out": %s}} [quoted [$object getName]] [quoted $pin] [quoted $out_pin]]
      set output [$object findITerm $out_pin]
    }
    set loads {}
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set loads [scan_loads [$output getNet]]
    }
  }
  lappend entries [format {{"scan_in": %s, "scan_out": %s, "flops": %d, "ways": [%s], "fault": %s}} \
    [quoted [$bterm getName]] [quoted $end] $flops [join $ways {, }] [quoted $fault]]
}
lappend lines "  \"scan_chains\": \[\n    [join $entries ",\n    "]\n  \],"

# Scan enable
# The port's buffer tree is followed to the SE pins of flops and clock gates
# and to the scan_en pins of the ways.
set enable_flops 0
set enable_gates 0
set enable_ways {}
set pending {}
set enable_term [$block findBTerm scan_en]
if {$enable_term ne "NULL" && [$enable_term getNet] ne "NULL"} {
  lappend pending [$enable_term getNet]
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock] && $pin eq "scan_en"} {
      lappend enable_ways [$inst getName]
    } elseif {$pin eq "SE" && [string match SDF* $master]} {
      incr enable_flops
    } elseif {$pin eq "SE" && [string match ICG* $master]} {
      incr enable_gates
    } elseif {$pin eq "A" && [string match BUF* $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
lappend lines [format {  "scan_enable": {"flops": %d, "clock_gates": %d, "ways": %s}} \
  $enable_flops $enable_gates [quoted_list [lsort -dictionary $enable_ways]]]

file mkdir [file dirname $facts_file]
set out [open $facts_file w]
puts $out "\{\n[join $lines \n]\n\}"
close $out
utl::info FLW 140 "facts written to $facts_file"
