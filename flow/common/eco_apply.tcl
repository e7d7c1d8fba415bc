# Threshold swaps of the ECO, applied to the routed database of ECO_LEVEL

set level $::env(ECO_LEVEL)
source flow/common/setup.tcl
if {$level eq "kemi_fre"} {
  source flow/kemi_fre/views.tcl
}
# A level may run the swaps again after a later route (ECO_FROM, ECO_STAGE)
set from build/$level/5_2_route.odb
set stage 5_3_eco
if {[info exists ::env(ECO_FROM)]} {
  set from $::env(ECO_FROM)
  set stage $::env(ECO_STAGE)
}
read_db $from

set db [ord::get_db]
set block [ord::get_db_block]
set stream [open build/$level/${stage}_swaps.txt]
set swaps 0
while {[gets $stream line] >= 0} {
  if {[llength $line] != 3} {
    utl::error FLW 89 "ECO swap line not understood: '$line'"
  }
  lassign $line name from to
  set inst [$block findInst $name]
  set master [$db findMaster $to]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || $master eq "NULL"} {
    utl::error FLW 97 "ECO swap $name from $from to $to does not match the database"
  }
  $inst swapMaster $master
  incr swaps
}
close $stream
utl::info FLW 98 "applied $swaps threshold swaps"

check_placement -verbose
write_db build/$level/$stage.odb
