# kemi_way clock tree, then setup and hold repair at both corners

source flow/common/setup.tcl
source flow/kemi_way/settings.tcl
read_db build/kemi_way/3_place.odb
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
read_sdc flow/kemi_way/kemi_way.sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The tree is routed on M4 and M5, and the kit's clock wire estimate
# (51 ohm/um) is close to M2's. M5 has 19 ohm/um.
set_wire_rc -clock -layer M5

# Register file clocks
# Each bank's read and write gate clocks four macro pins. Left to the tree
# builder, the gates would be balanced as ordinary sinks and the macros
# clocked a gate and a subtree after the flops. The gates' clock pins and
# the macros' clock pins are taken off the clock while the tree is built,
# and the gated nets are built by hand below.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_gates {}
foreach bank {0 1} {
  foreach kind {read write} {
    set gate [$block findInst "u_store.g_bank\\\[$bank\\\].u_${kind}_gate.u_icg"]
    if {$gate eq "NULL"} {
      utl::error FLW 46 "no $kind gate for bank $bank"
    }
    set pins {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[$load getInst] getMaster] ne "NULL" && [[[$load getInst] getMaster] isBlock]} {
        lappend pins $load
      }
    }
    if {[llength $pins] != 4} {
      utl::error FLW 47 "[$gate getName] clocks [llength $pins] register file pins, expected 4"
    }
    foreach pin $pins {
      $pin disconnect
    }
    [$gate findITerm CLK] disconnect
    lappend bank_gates [list $gate $pins]
  }
}

# Port registers on the ungated clock
# The commit, reset and key-valid registers take their inputs straight from
# ports whose budgets count from the mean flop arrival, and the tree
# builder can leave them well after it (46 ps at FF in trial gfd, 43 ps on
# reset_n in run wg1). They are taken off the clock too and hung on a
# buffer of their own, whose tap is chosen for the mean.
set port_pins {}
foreach inst [$block getInsts] {
  if {[regexp {^(commit_(valid|way|action|stamp)|reset_n|valid\\?\[1\\?\])} [$inst getName]]
      && [[$inst getMaster] getType] eq "CORE" && [$inst findITerm CLK] ne "NULL"} {
    lappend port_pins [$inst findITerm CLK]
  }
}
if {[llength $port_pins] != 48} {
  utl::error FLW 48 "found [llength $port_pins] port registers on the ungated clock, expected 48"
}
set clock_net [[lindex $port_pins 0] getNet]
foreach pin $port_pins {
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none

# Each gate then sits at the middle of its four pins with a BUFx8 beside
# it, which drives a BUFx4 at each pin. ICGx1 reaches the 60 ps slew limit
# at about 5 fF at SS, so it drives the one buffer alone. The read address
# from the hash is the longest path into a macro, so a macro clocked early
# costs it setup, and one clocked late costs hold buffers on every data and
# address input. The gate's tap is chosen so that the macros are clocked at
# the mean flop latency: each gate is first hung on the nearest net, the
# delay of gate, buffers and wire is timed, and it then moves to the net
# whose arrival leaves exactly that much. The gate's enable then has the
# gate and two buffer levels less time than the macro's own inputs.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk slow] * 1e12}]
}

set flop_times {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  lappend flop_times [expr {[dict get $corners slow] * 1e12}]
}
set target [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]

# Inner nets of the ungated tree, each with its driver, position and
# arrival. Leaf nets are left out, since the extra wire would make their
# flops late.
set taps {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
    lappend pending [$output getNet]
    if {!$leaf} {
      lappend taps [list [$output getNet] {*}[$inst getLocation] [arrival_ps [get_pins [$inst getName]/Y]]]
    }
  }
}

proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  return $output_net
}

# Hangs a clock input (a gate's CLK or a buffer's A) on the tap that brings
# the mean arrival at its sinks closest to the flops' mean: the nearest tap
# first, to time the chain below it, then the twelve taps that best fit that
# chain, each timed.
proc hang {iterm net sinks} {
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  set times {}
  foreach sink $sinks {
    lappend times [arrival_ps [get_pins $sink]]
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc hang_for_mean {iterm x y sinks} {
  global taps target dbu
  set ranked [lsort -real -index 0 [lmap tap $taps {
    lassign $tap net tap_x tap_y arrival
    list [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}] {*}$tap
  }]]
  set nearest [lindex $ranked 0]
  set chain [expr {[mean [hang $iterm [lindex $nearest 1] $sinks]] - [lindex $nearest 4]}]
  set wanted [expr {$target - $chain}]
  set candidates [lrange [lsort -real -index 0 [lmap tap $ranked {
    lassign $tap distance net tap_x tap_y arrival
    list [expr {abs($arrival - $wanted) + 0.05 * $distance}] $net
  }]] 0 11]
  set best ""
  set best_error 0
  foreach candidate $candidates {
    set error [expr {abs([mean [hang $iterm [lindex $candidate 1] $sinks]] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best [lindex $candidate 1]
      set best_error $error
    }
  }
  return [hang $iterm $best $sinks]
}

proc pin_names {iterms} {
  return [lmap iterm $iterms {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

foreach entry $bank_gates {
  lassign $entry gate pins
  set gate_name [string map {. _ \\ {} [ _ ] {}} [$gate getName]]

  # Gate and its buffer at the middle of the pins
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / 4}]
  set y [expr {$sum_y / 4}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set trunk [add_buffer BUFx8_ASAP7_75t_L ${gate_name}_clock [expr {$x + round(1.0 * $dbu)}] $y \
    [[$gate findITerm GCLK] getNet]]

  # A buffer at each pin
  foreach pin $pins {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found pin_x pin_y
    set pin_side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    set name [string map {. _ \\ {} [ _ ] {}} [$inst getName]]_[[$pin getMTerm] getName]_clock
    $pin connect [add_buffer BUFx4_ASAP7_75t_L $name [expr {$pin_x + $pin_side * round(1.5 * $dbu)}] $pin_y $trunk]
  }

  set macro_times [hang_for_mean [$gate findITerm CLK] $x $y [pin_names $pins]]
  utl::info FLW 45 [format "%s: gate at %.1f ps, macros at %.1f to %.1f ps, flops at %.1f ps" \
    [$gate getName] [arrival_ps [get_pins [$gate getName]/CLK]] \
    [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] $target]
}

# Port registers at the mean
# A BUFx12 drives the 48 clock pins. Behind a BUFx8 five of them had 60.2 ps
# at TT in run wf1, over the 60 ps clock slew limit.
set sum_x 0
set sum_y 0
foreach pin $port_pins {
  lassign [[$pin getInst] getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set x [expr {$sum_x / [llength $port_pins]}]
set y [expr {$sum_y / [llength $port_pins]}]
set port_net [add_buffer BUFx12_ASAP7_75t_L port_clock $x $y $clock_net]
foreach pin $port_pins {
  $pin connect $port_net
}
set sinks [pin_names $port_pins]
set times [hang_for_mean [[$block findInst port_clock] findITerm A] $x $y $sinks]

# The tree's levels are about 40 ps apart, so the best tap alone left them
# 12 ps early in run wg2, and one BUFx2 ahead of the buffer 12 ps late in
# wf2. Chains of none to three BUFx2 ahead of it are each hung for the
# mean, and the closest is kept.
proc delay_chain {stages x y} {
  set block [ord::get_db_block]
  set buffer_input [[$block findInst port_clock] findITerm A]
  set tap [$buffer_input getNet]
  for {set stage 1} {[$block findInst port_clock_delay$stage] ne "NULL"} {incr stage} {
    set tap [[[$block findInst port_clock_delay$stage] findITerm A] getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match port_clock_delay* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  $buffer_input disconnect
  $buffer_input connect $tap
  set input $buffer_input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    $input disconnect
    $input connect [add_buffer BUFx2_ASAP7_75t_L port_clock_delay$stage $x $y $tap]
    set input [[$block findInst port_clock_delay$stage] findITerm A]
  }
  return $input
}

set best_stages 0
set best_error [expr {abs($target - [mean $times])}]
foreach stages {1 2 3} {
  set trial [hang_for_mean [delay_chain $stages $x $y] $x $y $sinks]
  set error [expr {abs($target - [mean $trial])}]
  if {$error < $best_error} {
    set best_stages $stages
    set best_error $error
  }
}
set times [hang_for_mean [delay_chain $best_stages $x $y] $x $y $sinks]
utl::info FLW 49 [format "%d port registers at %.1f to %.1f ps behind %d BUFx2, flops at %.1f ps" \
  [llength $port_pins] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $best_stages $target]

# The key registers sit behind the key gate, whose subtree the builder
# made. The gate is hung again in the same way.
set key_gate [$block findInst u_key_gate.u_icg]
set key_sinks {}
set pending [list [[$key_gate findITerm GCLK] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      # The builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend key_sinks $iterm
    }
  }
}
lassign [$key_gate getLocation] x y
set times [hang_for_mean [$key_gate findITerm CLK] $x $y [pin_names $key_sinks]]
utl::info FLW 50 [format "%d key registers at %.1f to %.1f ps, flops at %.1f ps" \
  [llength $key_sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]

detailed_placement

source flow/common/scan_reorder.tcl

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc flow/kemi_way/kemi_way.sdc
estimate_parasitics -placement

# Setup, then hold
# The hold margin covers the 4 to 6 ps that a flat top costs over the way
# timed alone, and the step from estimated to extracted wires.
repair_timing -setup -verbose
hold_repair $hold_margin

# Hold buffers on an input that also drives a clock gate enable (key_valid)
# take from the gate's setup window, which ends a gated subtree before the
# flops. A second setup pass, on the legalized cells, removes or resizes
# those.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
check_placement -verbose
source flow/kemi_way/macro_clocks.tcl
check_macro_clocks

# Reports
estimate_parasitics -placement
file mkdir build/kemi_way/reports
set report build/kemi_way/reports/4_cts
report_design_area
source flow/kemi_way/report.tcl
report_stage $report

if {[check_setup -verbose > $report.check_setup.rpt] != 1 || [file size $report.check_setup.rpt] > 0} {
  utl::error FLW 51 "check_setup reports problems, see $report.check_setup.rpt"
}

write_db build/kemi_way/4_1_cts.odb
