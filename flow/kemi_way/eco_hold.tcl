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
# g_stage[7], whose clock wires changed). The cell takes from setup, and
# an endpoint without 70 ps of setup to spare is left to the report. In
# rel13's first two ways the cell and the route took about 60 ps from
# input_key[63] (45.9 ps to spare, then 17.9 ps short with an HB1xp67 and
# 13.7 ps short with a BUFx2), whose hold stood at 9.4 ps without a cell.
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
  if {[get_property $pin slack_max] < 70} {
    utl::warn FLW 151 [format "%s has %.1f ps of hold and no setup to spare" [get_full_name $pin] $slack]
    continue
  }
  utl::info FLW 152 [format "%s hold slack %.1f ps" [get_full_name $pin] $slack]
  lappend endpoints $pin
}
utl::info FLW 150 "[llength $endpoints] endpoints short of $margin ps of hold"

# Slew
# The route below moves every wire. In run wf1 a BUFx24 net of 86 loads
# went over the kit's 320 ps at FF after it, and repair_design after the
# incremental route start saw one such net of the 32 pins over 85% (wf2),
# since it reads its own wire estimates. In the release run rel12 a BUFx10
# net of 51 loads (net2779) read 272.6 ps before the route, had its four
# worst loads moved behind a BUFx12, and read 363.8 ps after it, since the
# route gave the net another tree and other loads became the far ones.
# A net with a load over 75% of the limit (240 ps) on the extraction at
# hand is therefore split in two along the longer side of its loads' box:
# the half farther from the driver gets a BUFx12 at the middle of its
# loads. After the route the way is extracted again, and a net with a load
# still over 90% of the limit (288 ps) is split and routed once more; the
# stage fails if one is left after that.
source flow/kemi_way/slew_mend.tcl
set slew_spef build/kemi_way/5_4_eco_hold_extracted.spef
set slew_report_prefix build/kemi_way/reports/5_4_eco_hold_slew_

# The database is written under another name until the last check has
# passed, so that make never takes a failed stage for a finished one.
set partial build/kemi_way/5_4_eco_hold.partial.odb
file delete $partial

set far_nets [slew_nets 0.75 build/kemi_way/reports/5_4_eco_hold_slew.rpt]

if {[llength $endpoints] || [llength $far_nets]} {
  start_incremental
  foreach net $far_nets {
    split_net $net
  }
  unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
  foreach pin $endpoints {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
  }
  set_dont_use [get_lib_cells HB1xp67_ASAP7_75t_L]
  place_and_route $before ""
  check_placement -verbose
  write_db $partial

  # The routed way again, with its own extraction. extract_parasitics drops
  # the router's patches from the wires in memory, so the database is
  # written before it, and a second route starts from destroyed wires.
  define_process_corner -ext_model_index 0 X
  set late_nets [extracted_slew_nets routed]
  if {[llength $late_nets]} {
    set before [snapshot]
    start_incremental
    foreach net $late_nets {
      split_net $net
    }
    place_and_route $before _2
    check_placement -verbose
    write_db $partial
    set left [extracted_slew_nets routed_2]
    if {[llength $left]} {
      utl::error FLW 158 "[llength $left] nets over 90% of the slew limit after a second route: [join $left {, }]"
    }
  }
} else {
  check_placement -verbose
  write_db $partial
}
file rename -force $partial build/kemi_way/5_4_eco_hold.odb
