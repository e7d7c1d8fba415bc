# Functional ECO: repair route after the first route (route.tcl)
#
# The router's count at the end of the first route leaves out markers
# between new wires and the fixed ones: in eco8 it read 0, while a second
# detailed route on the result, in a session of its own, found 51 (shorts
# and spacing on M2 to M4 and V2, V3), on which the sign-off's routing, DRC
# and LVS checks failed. This route reads the first route's database in a
# new session, where every wire is routable, finds those markers and
# repairs them. It may move unchanged nets near them; they are compared
# with their wires before the route and listed as rerouted (eco8's
# database: 23 nets).

source flow/common/setup.tcl
source flow/kemi_fre/settings.tcl
source flow/kemi_fre/views.tcl
read_db build/eco/4_1_route.odb
source flow/kemi_fre/route_layers.tcl
source flow/eco/wire_type.tcl

set eco build/eco
set block [ord::get_db_block]
set stream [open $eco/4_1_route_nets.txt]
set rerouted [split [string trim [read $stream]] \n]
close $stream
if {![llength $rerouted]} {
  utl::error FLW 255 "$eco/4_1_route_nets.txt lists no net"
}

set streams [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $rerouted} {
    dict set streams [$net getName] [wire_stream [$net getWire]]
  }
}
utl::info FLW 256 "[dict size $streams] unchanged nets before the repair route"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $eco/reports/4_route_drc.rpt -verbose 1
set moved {}
dict for {name wire} $streams {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" || [wire_stream [$net getWire]] ne $wire} {
    lappend moved $name
  }
}
utl::info FLW 249 "the repair route moved [llength $moved] unchanged nets: [join $moved {, }]"
set stream [open $eco/4_route_moved.txt w]
puts $stream [join $moved \n]
close $stream
lappend rerouted {*}$moved

# ASAP7 has no antenna rules, so check_antennas must find nothing
check_antennas -report_file $eco/reports/4_route_antennas.rpt

set stream [open $eco/4_route_nets.txt w]
puts $stream [join $rerouted \n]
close $stream
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  write_db $eco/4_route_markers.odb
  utl::error FLW 246 "detailed route left $markers violations, see $eco/reports/4_route_drc.rpt"
}
write_db $eco/4_route.odb
