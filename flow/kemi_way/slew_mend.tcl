# Slew mending for the way's routed hold repair (flow/kemi_way/eco_hold.tcl):
# the nets with a load over a share of the kit's limit, and a split of such
# a net with the far half of its loads behind a BUFx12. Sourced after the
# design, its SDC and its parasitics are loaded.

set slew_limit 320.0

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nets with an input pin over share * limit, from the timer's violator list
proc slew_nets {share report} {
  set_max_transition [expr {$share * $::slew_limit}] [current_design]
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set listed [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} [read $stream]]
  close $stream
  if {[llength $listed] / 2 != [sta::max_slew_violation_count]} {
    utl::error FLW 155 "$report lists [expr {[llength $listed] / 2}] slew violations, the timer counts [sta::max_slew_violation_count]"
  }
  set nets [dict create]
  foreach {line name} $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "input"} {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set_max_transition $::slew_limit [current_design]
  utl::info FLW 154 [format "%d pins over %.0f%% of the slew limit, %d nets to mend" \
    [expr {[llength $listed] / 2}] [expr {100 * $share}] [dict size $nets]]
  return [dict keys $nets]
}

# The far half of a net's loads behind a BUFx12 at their middle
proc split_net {name} {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $driver] + [llength $port] != 1 || [llength $loads] == 0} {
    utl::error FLW 157 "$name has [expr {[llength $driver] + [llength $port]}] drivers and [llength $loads] loads"
  }
  if {[llength $driver]} {
    lassign [pin_center $driver] driver_x driver_y
  } else {
    set box [[sta::sta_to_db_port $port] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[pin_center $load]]
  }
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  # Split along the longer side at the median, names breaking ties
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis [lsort -index 0 -dictionary \
    [lmap point $points {list [get_full_name [lindex $point 0]] {*}[lrange $point 1 2]}]]]
  if {[llength $sorted] == 1} {
    set far $sorted
  } else {
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]
    set distance {}
    foreach group [list $low $high] {
      set x 0.0
      set y 0.0
      foreach point $group {
        set x [expr {$x + [lindex $point 1] / [llength $group]}]
        set y [expr {$y + [lindex $point 2] / [llength $group]}]
      }
      lappend distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    }
    set far [expr {[lindex $distance 1] >= [lindex $distance 0] ? $high : $low}]
  }
  set x 0.0
  set y 0.0
  foreach point $far {
    set x [expr {$x + [lindex $point 1] / [llength $far]}]
    set y [expr {$y + [lindex $point 2] / [llength $far]}]
  }
  set far_pins [get_pins [lmap point $far {lindex $point 0}]]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $far_pins -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  utl::info FLW 156 [format "%s: a BUFx12 at %.1f %.1f um drives %d of its %d loads" \
    $name $x $y [llength $far] [llength $loads]]
}

# New cells into free space with every other cell held, then every signal
# net routed again from its guides, as the top's routed ECO does, since
# routing the changed nets alone stopped on pins without access points.
proc place_and_route {before pass} {
  set block [ord::get_db_block]
  # Only new and resized cells move. A cell that moves under wires that
  # stay can lose its pins' access points.
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {20 4}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc build/kemi_way/reports/5_4_eco_hold_drc$pass.rpt -drc_report_iter_step 5 -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    write_db build/kemi_way/5_4_eco_hold_markers.odb
    utl::error FLW 153 "the hold repair's route left $markers violations"
  }
}

proc start_incremental {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock M4-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer $::routing_adjustment
  global_route -start_incremental
}

proc snapshot {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $names
}

# Nets over 90% of the limit on a new extraction of the routed way
proc extracted_slew_nets {tag} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  set spef $::slew_spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return [slew_nets 0.90 $::slew_report_prefix$tag.rpt]
}

