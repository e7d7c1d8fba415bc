# Scan enable delay stages at the port
#
# In shift mode scan_en is timed from the port, with a minimum delay of 0
# from the mean clock arrival, to the SE pin of every scan flop. The flow
# works in func mode, where scan_en is held at 0, so its hold repair never
# sees these paths. The first flops of the buffer tree would be reached
# sooner than the clock's late arrival at them, less its early arrival at
# the reference register, plus hold and uncertainty. Enough delay is put
# ahead of the tree by construction instead: a chain of BUFx2 (LVT), each
# about 11 ps at FF and 19 ps at SS with a light load, between the port and
# the tree that repair_design has built. In func mode the chain is not
# timed; in shift mode its setup costs nothing of the 10 ns cycle.
#
# Call after the repair_design that buffers the enable: scan_enable_delay
# STAGES. Put ahead of that repair, the chain's last net kept all the flops
# unbuffered, since the repair saw no violation on the new cells (3,885
# loads on one BUFx2 in rel13's first way). Nets and cells have names of
# their own, since a written netlist cannot hold a wire and a cell of one
# name. The cells stand at the port and are legalized with the rest;
# global_connect later gives them their supplies.

proc scan_enable_delay {stages} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  if {$master eq "NULL"} {
    utl::error FLW 170 "BUFx2_ASAP7_75t_L is not loaded"
  }
  set net [[$block findBTerm scan_en] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    utl::error FLW 171 "scan_en reaches no input"
  }
  set box [[$block findBTerm scan_en] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set from $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set inst [odb::dbInst_create $block $master "scan_en_delay_$stage"]
    set to [odb::dbNet_create $block "scan_en_delayed_$stage"]
    [$inst findITerm A] connect $from
    [$inst findITerm Y] connect $to
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set from $to
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  utl::info FLW 172 "scan_en: $stages delay stages ahead of [llength $loads] loads"
}
