# kemi_way power grid

source flow/common/setup.tcl
read_db build/kemi_way/2_1_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 strap pairs
# The way's supply stops at M5, and every strap is a supply pin that the
# top's M6 straps land on. Most of the drop is in the via stack from M2 to
# M5 and in the thin rails beside it, so a rail must not run far past its
# last stack. A pair therefore sits just inside the inner end of every row
# segment beside a macro and just inside each edge of a macro. At the core
# edges the first pair stands half a logic pitch in, which keeps the stacks'
# M4 pads off the tracks that the east and west pins leave on, where global
# route overflowed on M4. Between these anchors the pairs are spread evenly,
# at no more than 3.24 um over logic and 1.62 um over the register files,
# where 8.85 mW of each macro (its 5.7 mW clock pins, leakage and the 3 mW
# allowance) comes up through the M4 bars. The 1.62 um grid of the first
# placement everywhere cost 112 overflows on M3 and M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set strap_width 0.12
set strap_spacing 0.072
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set logic_pitch 3.24
set macro_pitch 1.62
set inset 0.1
set track 0.048

set anchors [list [expr {$core_left + $logic_pitch / 2}] \
  [expr {double([$core xMax]) / $dbu - $logic_pitch / 2 - $pair_width}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > [$core xMin]} {
    lappend anchors [expr {double([$box xMin]) / $dbu + $inset}]
  }
  if {[$box xMax] < [$core xMax]} {
    lappend anchors [expr {double([$box xMax]) / $dbu - $inset - $pair_width}]
  }
}
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    lappend macro_spans [list $left $right]
    lappend anchors [expr {$left + $inset}] [expr {$right - $inset - $pair_width}]
  }
}

# Anchors on M5 tracks; where two abutted macros give anchors closer than a
# pair, only the first is kept.
set pairs {}
foreach x [lsort -real -unique [lmap x $anchors {expr {round($x / $track) * $track}}]] {
  if {![llength $pairs] || $x - [lindex $pairs end] > $pair_width + 0.2} {
    lappend pairs $x
  }
}

proc over_macro {x spans} {
  foreach span $spans {
    if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set strap_x {}
foreach left [lrange $pairs 0 end-1] right [lrange $pairs 1 end] {
  lappend strap_x $left
  set pitch [expr {[over_macro [expr {($left + $right) / 2}] $macro_spans] ? $macro_pitch : $logic_pitch}]
  set steps [expr {int(ceil(($right - $left) / $pitch - 0.01))}]
  for {set step 1} {$step < $steps} {incr step} {
    lappend strap_x [expr {round(($left + ($right - $left) * $step / $steps) / $track) * $track}]
  }
}
lappend strap_x [lindex $pairs end]
utl::info FLW 70 "[llength $strap_x] M5 strap pairs"

# One stripe command a pair. The offset is the center of its VDD strap.
foreach x $strap_x {
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch 100 -number_of_straps 1 -starts_with POWER \
    -offset [expr {$x + $strap_width / 2 - $core_left}]
}
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' M3 pads stay where pdngen puts them, as in release 1.1. With
# -ongrid {M3} they sat on the M3 tracks, and the hold repair's route of
# run wg3 needed 8 iterations where wg2's needed 28 for markers of wires
# two tracks from a pad; but pdngen then gave the stacks' via
# VIA45_1_2_58_58 an M4 pad 96 nm tall, four times the minimum width, and
# the top's sign-off judged 4,834 such pads inside the ways against rule
# M4.W.3 (record runs/kemi_way/w10_slew_and_mirror.rst).
add_pdn_connect -grid core -layers {M2 M5}

# Register files
# Their VDD and VSS pins are M4 bars across the full width, so the M5 straps
# that pass over them are dropped onto every bar they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Supply pins
# pdngen makes no pins of stripes placed one at a time, so each M5 strap
# becomes a pin of its net here.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db build/kemi_way/2_2_pdn.odb
