# Timing ECO on a routed level (ECO_LEVEL: kemi_way or kemi_fre)

set level $::env(ECO_LEVEL)
source flow/common/setup.tcl
source flow/$level/settings.tcl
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
set_dont_use $dont_use_cells
source $platform_dir/setRC.tcl
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/$level/$level.sdc

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef build/$level/${stage}_extracted.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

file mkdir build/$level/reports
set report build/$level/reports/$stage
source flow/$level/report.tcl
report_stage ${report}_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight]]
}

# Threshold swaps only
# A faster flavour of a cell has the same outline and pins, so the routes
# stay as they are and no net is routed again. An incremental route of 128
# nets after sizing and hold buffers broke the connectivity of untouched
# nets, and repair_timing's own swap stops in the global router's callback
# on a routed database, so the cells on each path short of the margin are
# swapped here, worst path first, until none is left. The margin covers the
# difference between this extraction and sign-off's (2.6 ps on the worst
# path of w5). Hold cells are left as they are, since a faster hold cell
# on a port input that also feeds a setup path leaves the port's other
# registers short of hold.
proc faster_twin {cell} {
  if {![regsub {_ASAP7_75t_L$} $cell _ASAP7_75t_SL twin]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$twin]
  return [expr {[llength $cells] ? [lindex $cells 0] : ""}]
}

# A swap that speeds one branch of a net can break hold on another. It
# stands only when the worst hold slack through the cell's outputs, which
# covers every endpoint in its fanout, is still at least the margin.
proc worst_hold_through {inst} {
  set worst ""
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set margin $eco_setup_margin
set refused [dict create]
for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -corner slow -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  # The cells are collected before any swap, since a timing query after
  # a swap frees the paths found above.
  set candidates [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      dict set candidates [get_full_name $inst] $inst
    }
  }
  set swaps 0
  dict for {name inst} $candidates {
    if {[regexp {^(eco_)?hold[0-9]+$} $name] || [dict exists $refused $name]} {
      continue
    }
    set master [get_property $inst ref_name]
    set twin [faster_twin $master]
    if {$twin eq ""} {
      continue
    }
    replace_cell $inst $twin
    set hold [worst_hold_through $inst]
    if {$hold eq "" || $hold >= $eco_swap_hold_margin} {
      incr swaps
    } else {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      dict set refused $name 1
    }
  }
  utl::info FLW 96 "round $round: [llength $paths] paths short of the margin, $swaps cells swapped, [dict size $refused] refused for hold"
  if {$swaps == 0} {
    break
  }
}

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [dict get $before [$inst getName]] name width height
  if {$name ne [$master getName]} {
    if {$width != [$master getWidth] || $height != [$master getHeight]} {
      utl::error FLW 93 "[$inst getName] changed outline from $name to [$master getName]"
    }
    utl::info FLW 94 "[$inst getName]: $name to [$master getName]"
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 95 "the ECO added or removed cells"
}
utl::info FLW 92 "ECO swapped $swapped cells"

report_stage ${report}_after

# The swaps are applied to the routed database in a session of its own,
# since extract_parasitics drops the router's patches from the wires in
# memory.
set stream [open build/$level/${stage}_swaps.txt w]
foreach inst [$block getInsts] {
  set name [lindex [dict get $before [$inst getName]] 0]
  if {$name ne [[$inst getMaster] getName]} {
    puts $stream [list [$inst getName] $name [[$inst getMaster] getName]]
  }
}
close $stream
