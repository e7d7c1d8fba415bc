# Clock arrival and late port registers of kemi_fre, shared by the tree
# (cts.tcl) and the routed ECO (eco_route.tcl)

# The latest arrival of a rising clock edge at a pin at one corner, in ps
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

# Late port registers
# A port budget counts from the mean arrival at the late corner, and the
# capturing register's clock is read early, so a path from a port loses
# the derates on the whole insertion delay. Where a spine register misses
# setup and its outputs have room, its clock pin gets up to three buffers
# of stage_delay each. The sign-off holds a port register within 5% of the
# period (47 ps) of the mean arrival at the spine's registers, so the delay
# stops 12 ps short of that. Each register that gets stages is handed to
# on_late (register, clock pin, stages, slack, arrival, spine mean) at once,
# so that later registers are read after its change. Returns the spine's
# mean arrival at SS.
proc late_port_registers {stage_delay on_late} {
  set port_skew_limit [expr {0.05 * 941 - 12}]
  sta::worst_slack_cmd max
  set spine_arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [clock_arrival $pin slow]
    if {$master ne "kemi_way" && ![string match ICG* $master] && $arrival ne ""} {
      lappend spine_arrivals $arrival
    }
  }
  set spine_mean [expr {[tcl::mathop::+ {*}$spine_arrivals] / [llength $spine_arrivals]}]
  foreach data_pin [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"] {
    set slack [get_property $data_pin slack_max]
    if {$slack >= 0 || [get_property [get_cells -of_objects $data_pin] ref_name] eq "kemi_way"} {
      continue
    }
    set register [get_cells -of_objects $data_pin]
    set clock_pin [get_pins -of_objects $register -filter "is_clock"]
    set output_slack [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects $register -filter "direction == output"] \
      {get_property $pin slack_max}]]
    set arrival [clock_arrival $clock_pin slow]
    if {$arrival eq ""} {
      continue
    }
    set room [expr {min($output_slack - 20, $spine_mean + $port_skew_limit - $arrival)}]
    set stages [expr {min(3, int(ceil(-$slack / $stage_delay)), int(floor($room / $stage_delay)))}]
    if {$stages > 0} {
      {*}$on_late $register $clock_pin $stages $slack $arrival $spine_mean
    } else {
      utl::warn FLW 137 [format "%s misses setup by %.1f ps and has no room for clock delay" \
        [get_full_name $register] [expr {-$slack}]]
    }
  }
  return $spine_mean
}
