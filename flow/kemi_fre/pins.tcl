# Pin placement

# Packets enter and frames leave over the spine, on the north and south
# edges, which lie inside the middle third. A pin over W3 or W4 sent its net
# along M6 across the way's edge, the only horizontal layer there, and the
# band at W3's east edge overflowed. The spine's width gives about 630 M7
# slots an edge at two tracks, for about 600 pins, so M5 serves as well.
# The clock is at the middle of the north edge. rst_n and s_axis_tready sit
# right beside it, since rst_n reaches s_axis_tready through one gate.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

# Spine edges
set west_edges {}
set east_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kemi_way"} {
    set box [$inst getBBox]
    if {[$box xMax] < [$die xMax] / 2} {
      lappend west_edges [expr {double([$box xMax]) / $dbu}]
    } else {
      lappend east_edges [expr {double([$box xMin]) / $dbu}]
    }
  }
}
set spine_left [tcl::mathfunc::max {*}$west_edges]
set spine_right [tcl::mathfunc::min {*}$east_edges]

# M7 tracks are 64 nm apart from 16 nm
set track 0.064
set middle [expr {round($die_width / 2 / $track) * $track + 0.016}]
foreach name {clk rst_n s_axis_tready} offset {0 8 16} {
  place_pin -pin_name $name -layer M7 -location [list [expr {$middle + $offset * $track}] $die_top] \
    -pin_size {0.032 0.192} -force_to_die_boundary
}

set north {}
foreach port [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid scan_en scan_in*}] {
  lappend north [get_full_name $port]
}
set south {}
foreach port [get_ports {m_axis_t* scan_out*}] {
  lappend south [get_full_name $port]
}
set_io_pin_constraint -pin_names $north -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right

# Pins four tracks apart
# At two tracks the placer packed all packet pins into the west 40 um of
# the spine, next to the parser's registers, which then filled that corner
# with their port buffers and about two HB4xp67 each for the input hold
# (the input's minimum budget of 0 counts from the mean arrival, about
# 50 ps ahead of the registers' clock at FF with the derates): rel3 had
# 1,060 delay cells in x 310-360 um, y above 124 um, rows there at 100%,
# and its final global route overflowed there (71 gcells), while the
# spine's north-east quarter stood at 0-24%. Four tracks give 418 M5 and 313 M7
# slots over the spine's 80.3 um, so about 600 pins an edge take 82% of
# them and reach across the whole spine.
place_pins -hor_layers M6 -ver_layers {M5 M7} -min_distance 4 -min_distance_in_tracks
