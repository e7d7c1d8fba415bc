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
# loads went over the kit's 320 ps at FF after it, so every net with a pin
# over 85% of that limit is repaired here, and such a net alone is reason
# enough for the route.
set_max_transition [expr {0.85 * 320}] [current_design]
set slew_pins [sta::max_slew_violation_count]
utl::info FLW 154 "$slew_pins pins over 85% of the slew limit"

if {[llength $endpoints] || $slew_pins} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
  repair_design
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
