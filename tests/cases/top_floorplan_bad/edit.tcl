# One fault for each rule of scripts/check_top_floorplan.py

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# First pin shape of a port (um)
proc pin_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Redraw a port's pin on a layer, moved by dx and dy (um)
proc redraw {name layer dx dy} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $name]
  set corners [lmap value [pin_box $name] {expr {round($value * $dbu)}}]
  lassign $corners x0 y0 x1 y1
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  set dx [expr {round($dx * $dbu)}]
  set dy [expr {round($dy * $dbu)}]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
    [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
  $bpin setPlacementStatus PLACED
}

# Pins
# A packet pin and a frame pin leave the middle third, clk moves 5 um off
# the middle, scan_en drops 1 um inside the die and s_axis_tlast goes up
# to M8. rst_n and a scan input go to the south edge, a scan output to the
# north edge.
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
redraw {s_axis_tdata[0]} M5 [expr {100.0 - [lindex [pin_box {s_axis_tdata[0]}] 0]}] 0
redraw m_axis_tvalid M5 [expr {600.0 - [lindex [pin_box m_axis_tvalid] 0]}] 0
redraw clk M7 5.0 0
redraw scan_en M5 0 -1.0
redraw s_axis_tlast M8 0 0
redraw rst_n M7 0 [expr {-[lindex [pin_box rst_n] 1]}]
redraw {scan_in[5]} M5 0 [expr {-[lindex [pin_box {scan_in[5]}] 1]}]
redraw {scan_out[5]} M5 0 [expr {$die_top - [lindex [pin_box {scan_out[5]}] 3]}]

# Ways
# W5 is turned to R0 where it stands, and W0 moves 1.5 um west, which
# widens the channel to W1 past 12 um.
set way [$block findInst {g_way\[5\].u_way}]
set left [[$way getBBox] xMin]
$way setPlacementStatus PLACED
$way setOrient R0
$way setLocation $left [[$way getBBox] yMin]
$way setPlacementStatus LOCKED

set way [$block findInst {g_way\[0\].u_way}]
$way setPlacementStatus PLACED
$way setLocation [expr {[[$way getBBox] xMin] - round(1.5 * $dbu)}] [[$way getBBox] yMin]
$way setPlacementStatus LOCKED

# Way abstract
odb::dbBox_create [[ord::get_db] findMaster kemi_way] [$tech findLayer M6] 0 0 [expr {10 * $dbu}] [expr {10 * $dbu}]

# Scan
# The first chains of W0 and W1 leave on each other's scan_out, and one spine
# flop loses its scan enable.
set first [[$block findInst {g_way\[0\].u_way}] findITerm {scan_out[0]}]
set second [[$block findInst {g_way\[1\].u_way}] findITerm {scan_out[0]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}
utl::info FLW 141 "top floorplan faults injected"
