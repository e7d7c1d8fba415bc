# kemi_way hold repair on the routed way: a delay cell at each endpoint
# short of hold, then a detailed route from the kept guides

source flow/common/setup.tcl
source flow/kemi_way/settings.tcl
read_db build/kemi_way/5_3_eco.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/kemi_way/kemi_way.sdc

# The threshold swaps keep every net, so their extraction still holds
read_spef -corner slow build/kemi_way/5_3_eco_extracted.spef
read_spef -corner fast build/kemi_way/5_3_eco_extracted.spef

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Endpoints short of hold
# Every endpoint under 10 ps gets a delay cell. Half of it covers the step
# from this extraction to sign-off's (2.6 ps on the worst path of w5) and
# the 4 to 6 ps that a flat top costs inside the way. The other half is for
# the route below, which moves every wire, clock wires too: in run wg2 it
# moved hold by up to 4.6 ps on endpoints that it did not touch (copies of
# g_stage[7], whose clock wires changed). An endpoint without 40 ps of
# setup to spare is left to the report, since the cell takes from its setup.
set margin 10.0
set endpoints {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ni {D SI}} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {$slack >= $margin} {
    continue
  }
  if {[get_property $pin slack_max] < 40} {
    utl::warn FLW 151 [format "%s has %.1f ps of hold and no setup to spare" [get_full_name $pin] $slack]
    continue
  }
  utl::info FLW 152 [format "%s hold slack %.1f ps" [get_full_name $pin] $slack]
  lappend endpoints $pin
}
utl::info FLW 150 "[llength $endpoints] endpoints short of $margin ps of hold"

# Slew
# The route below lengthens some wires. In run wf1 a BUFx24 net of 86
# loads went over the kit's 320 ps at FF after it, and repair_design after
# the incremental route start saw one such net of the 32 pins over 85%
# (wf2), since it reads its own wire estimates. Each net with a load over
# 85% of the limit on this extraction therefore gets a BUFx12 at the middle
# of its loads over, which drives those loads. Such a net alone is reason
# enough for the route.
set_max_transition [expr {0.85 * 320}] [current_design]
set report build/kemi_way/reports/5_4_eco_hold_slew.rpt
report_check_types -max_slew -violators > $report
set stream [open $report]
set listed [regexp -all -line -inline {^(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} [read $stream]]
close $stream
if {[llength $listed] / 2 != [sta::max_slew_violation_count]} {
  utl::error FLW 155 "$report lists [expr {[llength $listed] / 2}] slew violations, the timer counts [sta::max_slew_violation_count]"
}
set far_loads [dict create]
foreach {line name} $listed {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend far_loads [get_full_name [get_nets -of_objects $pin]] $pin
}
utl::info FLW 154 "[expr {[llength $listed] / 2}] pins over 85% of the slew limit, [dict size $far_loads] nets to mend"

proc pin_center {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

if {[llength $endpoints] || [dict size $far_loads]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
  dict for {net loads} $far_loads {
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign [pin_center $load] load_x load_y
      set x [expr {$x + $load_x / [llength $loads]}]
      set y [expr {$y + $load_y / [llength $loads]}]
    }
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name eco_slew -net_name eco_slew_net
    utl::info FLW 156 [format "%s: a BUFx12 at %.1f %.1f um drives %d loads" $net $x $y [llength $loads]]
  }
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
  foreach pin $endpoints {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  }
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]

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

  # Every signal net is routed again from its guides, as the top's routed
  # ECO does, since routing the changed nets alone stopped on pins without
  # access points there.
  global_route -end_incremental
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc build/kemi_way/reports/5_4_eco_hold_drc.rpt -drc_report_iter_step 5 -verbose 1
  set markers [detailed_route_num_drvs]
  if {$markers > 0} {
    write_db build/kemi_way/5_4_eco_hold_markers.odb
    utl::error FLW 153 "the hold repair's route left $markers violations"
  }
}

check_placement -verbose
write_db build/kemi_way/5_4_eco_hold.odb
