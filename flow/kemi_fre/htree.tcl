# Top clock H-tree: clock port to one tap per way, with the spine fed beside the ways' pairs

# The tree is a binary tree laid along the strip. Each way's clk pin sits at
# the middle of its north edge, so with the taps ordered west to east every
# branch point is the midpoint of the two taps or branch points below it, and
# both arms of a branch have the same length, layers and load. The branch
# points then fall in the spine (root), in the channels W1/W2 and W5/W6
# (first level) and in the four remaining channels (second level).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sizes are for buffered way clk pins of 2 to 3 fF. The root drives two
# arms of 191 um, the first level two of 78 um and the second two of 39 um.
set root_master BUFx24_ASAP7_75t_L
set first_master BUFx16f_ASAP7_75t_L
set second_master BUFx12f_ASAP7_75t_L
set spine_master BUFx12f_ASAP7_75t_L

proc center_x {box} {
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Taps
set taps {}
set way_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "kemi_way"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend taps [list [center_x [$pin getBBox]] $pin]
  set box [$inst getBBox]
  lappend way_spans [list [$box xMin] [$box xMax]]
}
if {[llength $taps] != 8} {
  utl::error FLW 90 "expected 8 way clock pins, found [llength $taps]"
}
set taps [lsort -integer -index 0 $taps]
set way_spans [lsort -integer -index 0 $way_spans]

# Branch points
proc midpoints {points} {
  set found {}
  foreach {west east} $points {
    lappend found [expr {($west + $east) / 2}]
  }
  return $found
}
set second_x [midpoints [lmap tap $taps {lindex $tap 0}]]
set first_x [midpoints $second_x]
set root_x [midpoints $first_x]

# A branch buffer must sit between two ways, clear of their halos.
set clearance [expr {round((1.08 + 1.0) * $dbu)}]
foreach x [concat $root_x $first_x $second_x] {
  foreach span $way_spans {
    lassign $span left right
    if {$x > $left - $clearance && $x < $right + $clearance} {
      utl::error FLW 91 [format "branch point at x = %.3f um falls on a way" [expr {double($x) / $dbu}]]
    }
  }
}

set port [$block findBTerm clk]
set port_x [center_x [$port getBBox]]
utl::info FLW 92 [format "clock port at x = %.3f um, tree root at %.3f um" \
  [expr {double($port_x) / $dbu}] [expr {double($root_x) / $dbu}]]

# Branch buffers
# Every buffer goes in the top row of its channel or of the spine, next to
# the ways' clock pins, centered on its branch point. The status is FIRM, so
# the legalizer moves other cells out of the way and never these.
set top_row_y 0
foreach row [$block getRows] {
  set top_row_y [expr {max($top_row_y, [[$row getBBox] yMin])}]
}

proc place_branch_buffer {name master_name x {row_y ""}} {
  global block top_row_y
  if {$row_y eq ""} {
    set row_y $top_row_y
  }
  set master [[ord::get_db] findMaster $master_name]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $row_y && $x > [$box xMin] && $x < [$box xMax]} {
      set site_width [[$row getSite] getWidth]
      set origin [expr {$x - [$master getWidth] / 2}]
      set origin [expr {[$box xMin] + round(double($origin - [$box xMin]) / $site_width) * $site_width}]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin $row_y
      $inst setPlacementStatus FIRM
      return $inst
    }
  }
  utl::error FLW 93 [format "no row under the branch point of %s at x = %.3f um" $name [expr {double($x) / 1000}]]
}

proc connect {inst pin_name net} {
  [$inst findITerm $pin_name] connect $net
}

set clock_net [$port getNet]
set root_net [odb::dbNet_create $block clk_root]
set root [place_branch_buffer clk_root_buf $root_master $root_x]
connect $root A $clock_net
connect $root Y $root_net

# Root arms
# Each arm of the root is repeated once, in the row below the second-level
# buffer of the inner channel (W2/W3 or W4/W5). Unrepeated, the root drove
# 2 x 191 um of M6 and the spine's feed alone, the arms ended with 256 and
# 405 ps of slew at SS, and the two halves of the tree arrived 55 ps apart
# on the extracted layout.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set arm_nets {}
foreach side {west east} arm_x [list [lindex $second_x 1] [lindex $second_x 2]] {
  set arm_net [odb::dbNet_create $block clk_${side}_arm]
  set arm_buffer [place_branch_buffer clk_${side}_arm_buf $first_master $arm_x [expr {$top_row_y - $row_height}]]
  connect $arm_buffer A $root_net
  connect $arm_buffer Y $arm_net
  lappend arm_nets $arm_net
}

# First and second levels
set tap_index 0
foreach side {west east} side_x $first_x pair_x [list [lrange $second_x 0 1] [lrange $second_x 2 3]] \
    arm_net $arm_nets {
  set side_net [odb::dbNet_create $block clk_$side]
  set side_buffer [place_branch_buffer clk_${side}_buf $first_master $side_x]
  connect $side_buffer A $arm_net
  connect $side_buffer Y $side_net
  foreach x $pair_x {
    set label "ways$tap_index[expr {$tap_index + 1}]"
    set pair_net [odb::dbNet_create $block clk_$label]
    set pair_buffer [place_branch_buffer clk_${label}_buf $second_master $x]
    connect $pair_buffer A $side_net
    connect $pair_buffer Y $pair_net
    foreach tap [lrange $taps $tap_index [expr {$tap_index + 1}]] {
      set pin [lindex $tap 1]
      $pin disconnect
      $pin connect $pair_net
    }
    incr tap_index 2
  }
}

# Spine feed
# The spine is fed from the west arm, next to the arm's buffer at the W2/W3
# branch point, so that part of its clock runs through the same wires and
# buffers as the ways' clocks. Fed from the root, the spine's clock was
# nearly all cell delay, which scales more between corners than the ways'
# wires: balanced at SS, it came 35 ps early at FF (tr7). A feed at the
# ways' own pair level would make the spine late even without balance
# buffers, since its tree is deeper than a way's. A dummy buffer on the
# east arm gives both arms the same load.
set spine_net [odb::dbNet_create $block clk_spine]
set feed_net [odb::dbNet_create $block clk_spine_feed]
set feed_row_y [expr {$top_row_y - 2 * $row_height}]
set feed_buffer [place_branch_buffer clk_spine_feed_buf $second_master [lindex $second_x 1] $feed_row_y]
connect $feed_buffer A [lindex $arm_nets 0]
connect $feed_buffer Y $feed_net
set east_load [place_branch_buffer clk_east_load $second_master [lindex $second_x 2] $feed_row_y]
connect $east_load A [lindex $arm_nets 1]

set spine_buffer [place_branch_buffer clk_spine_buf $spine_master $root_x [expr {$top_row_y - $row_height}]]
foreach pin [$clock_net getITerms] {
  if {[$pin getInst] ne $root} {
    $pin disconnect
    $pin connect $spine_net
  }
}
connect $spine_buffer A $feed_net
connect $spine_buffer Y $spine_net

foreach net [list $clock_net $root_net $spine_net] {
  $net setSigType CLOCK
}
foreach name {clk_west_arm clk_east_arm clk_west clk_east clk_ways01 clk_ways23 clk_ways45 clk_ways67 clk_spine_feed} {
  [$block findNet $name] setSigType CLOCK
}

# Tap wires
# The router keeps only clock nets that drive no register clock pin on the
# clock layers, and a way's clk pin counts as one, so the tap wires could
# run on M2 and M4 along the strip between the ways' north edges and the
# die edge. M2 and M4 are blocked over that strip, so the tap wires cross
# the ways on M6 and drop onto the clk pins on M5.
set tech [ord::get_db_tech]
set die_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "kemi_way"} {
    set box [$inst getBBox]
    foreach layer {M2 M4} {
      odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMax] [$box xMax] $die_top
    }
  }
}
