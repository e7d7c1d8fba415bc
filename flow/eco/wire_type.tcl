# Wire type of routed nets, for the ECO's detailed route
#
# OpenROAD's detailed router takes a net whose wire starts with a FIXED path
# as fixed: it neither rips it up nor writes it back. The ECO gives the
# wires of every net it does not change the FIXED type for its route and
# the ROUTED type again afterwards, so that those nets keep their released
# wires. The type is rewritten by decoding a wire and encoding it again
# with another type; the raw opcode and data stream of each wire is kept
# and compared after the round trip, so a wire that does not come back
# identical stops the stage.

# Raw stream of a wire: opcode and data of each entry
proc wire_stream {wire} {
  set stream {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    lappend stream [$wire getOpcode $i] [$wire getData $i]
  }
  return $stream
}

# Encode the wire of a net again with every path of the given type. Only
# the entries that the detailed router writes are taken (paths with an
# optional rule, points, vias, rectangles); any other entry stops the
# stage rather than being lost.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op \
      $odb::dbWireDecoder_PATH {
        set layer [$decoder getLayer]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $decoder next
          lappend items path [list $layer [$decoder getRule]]
        } else {
          lappend items path [list $layer NULL]
        }
      } \
      $odb::dbWireDecoder_POINT {
        lappend items point [$decoder getPoint]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend items point_ext [$decoder getPoint_ext]
      } \
      $odb::dbWireDecoder_VIA {
        lappend items via [$decoder getVia]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend items tech_via [$decoder getTechVia]
      } \
      $odb::dbWireDecoder_RECT {
        # getRect has no Tcl form; its four operands follow the opcode
        set index [$decoder getJunctionId]
        set rect {}
        for {set i 0} {$i < 4} {incr i} {
          lappend rect [$wire getData [expr {$index + $i}]]
        }
        lappend items rect $rect
      } \
      default {
        utl::error FLW 250 "wire of [$net getName] has entry $op, which the ECO does not encode"
      }
  }
  rename $decoder ""
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach {kind value} $items {
    switch -- $kind {
      path {
        lassign $value layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      point {
        $encoder addPoint {*}$value
      }
      point_ext {
        $encoder addPoint {*}$value
      }
      via {
        $encoder addVia $value
      }
      tech_via {
        $encoder addTechVia $value
      }
      rect {
        $encoder addRect {*}$value
      }
    }
  }
  $encoder end
  rename $encoder ""
}

# Give the nets the FIXED type; returns the raw streams before the change
proc fix_wires {nets} {
  set streams [dict create]
  foreach net $nets {
    set stream [wire_stream [$net getWire]]
    dict set streams [$net getName] $stream
    set_wire_type $net FIXED
    # The encoding must differ from the raw stream in the type bits of
    # the paths alone, that is in the opcodes, never in the data
    set fixed [wire_stream [$net getWire]]
    if {[llength $fixed] != [llength $stream]} {
      utl::error FLW 251 "the FIXED wire of [$net getName] has another length"
    }
    foreach {op data} $stream {fixed_op fixed_data} $fixed {
      if {$data != $fixed_data} {
        utl::error FLW 252 "the FIXED wire of [$net getName] has other data"
      }
    }
  }
  return $streams
}

# Give the nets the ROUTED type again; each wire must equal its stream
# from before the route entry by entry
proc release_wires {block streams} {
  dict for {name stream} $streams {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 253 "fixed net $name lost its wire in the route"
    }
    set_wire_type $net ROUTED
    if {[wire_stream [$net getWire]] ne $stream} {
      utl::error FLW 254 "the wire of fixed net $name is not its released wire after the route"
    }
  }
}
