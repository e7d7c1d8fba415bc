# Functional ECO: the nets whose pins changed are routed again; every other
# wire stays, unless the repair route (repair.tcl) has to move it

source flow/common/setup.tcl
source flow/kemi_fre/settings.tcl
source flow/kemi_fre/views.tcl
read_db build/eco/3_place.odb
source flow/kemi_fre/route_layers.tcl
source flow/eco/wire_type.tcl

set eco build/eco
set block [ord::get_db_block]
set stream [open $eco/3_place_nets.txt]
set changed [split [string trim [read $stream]] \n]
close $stream

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 240 "net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# Global route
# After read_db the global router holds no routes (have_routes is 0 on a
# final database), so global_route -start_incremental finds nothing to
# update and -end_incremental reroutes nothing: the edits of the earlier
# sessions are not seen. On a routed database a plain global_route routes
# exactly the nets without wires and leaves the others, so the changed
# nets lose their wires first and are then routed in full.
set destroyed [destroy_wires $changed]
utl::info FLW 241 "$destroyed of [llength $changed] changed nets had wires, which are removed"
file mkdir $eco/reports
global_route -allow_congestion -congestion_iterations 20 -congestion_report_file $eco/reports/4_route_congestion.rpt
set unguided 0
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    utl::warn FLW 242 "$name has no global route"
    incr unguided
  }
}
if {$unguided} {
  utl::error FLW 243 "$unguided changed nets have no global route"
}

# Detailed route
# Every net that the ECO does not change keeps its wire in the first
# route: its wire is FIXED for the router, which then neither rips it up
# nor rewrites it, and is ROUTED again after the route, entry for entry as
# released. Without this the router moved wires of unchanged nets, clock
# leaf nets among them, while it cleared the markers of its first pass
# (run eco7: 56 such nets).
set kept {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $changed} {
    lappend kept $net
  }
}
set streams [fix_wires $kept]
utl::info FLW 247 "[dict size $streams] unchanged nets keep their wires in the route"
# A pin beside the new cells can lose its access point (DRT-1231), on a net
# that was not touched. That net's wires are removed too and the route
# runs again, up to three times.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set rerouted $changed
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $eco/reports/4_1_route_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set nets {}
  foreach {- name} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
    set iterm [$block findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] ni $rerouted} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  if {$attempt == 3 || ![llength $nets]} {
    utl::error FLW 244 "detailed route failed in attempt $attempt: $message"
  }
  utl::warn FLW 245 "attempt $attempt stopped on pins without access points; the wires of [join $nets {, }] are removed too"
  destroy_wires $nets
  foreach name $nets {
    dict unset streams $name
  }
  lappend rerouted {*}$nets
  global_route -allow_congestion -congestion_iterations 20
}

release_wires $block $streams
utl::info FLW 248 "[dict size $streams] unchanged nets have their released wires"

# The repair route runs in a session of its own (repair.tcl): in this
# session the router still takes the nets of its first run as fixed, and a
# second run here found no marker and rewrote the wire of every net (eco9)
set stream [open $eco/4_1_route_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
write_db $eco/4_1_route.odb
