# Timing of one level's netlist at one corner, for comparison with its Liberty model (OpenSTA)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc require_file {path} {
  if {![file isfile $path]} {
    puts "MODEL FAIL: missing $path"
    exit 1
  }
}

set side [setting MODEL_SIDE]
set level [setting MODEL_LEVEL]
set corner [setting MODEL_CORNER]
set sdc [setting MODEL_SDC]
set load [setting MODEL_LOAD]
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM

# Model side
# The model is one cell in a wrapper whose ports carry the cell's pin
# names, so both sides are timed by the same commands below.
if {$side eq "model"} {
  set model_lib [setting MODEL_LIB]
  set wrapper [setting MODEL_WRAPPER]
  require_file $model_lib
  require_file $wrapper
  if {[catch {read_liberty $model_lib} message]} {
    puts $message
    puts "MODEL FAIL: $model_lib does not read"
    exit 1
  }
  read_verilog $wrapper
  if {[catch {link_design -no_black_boxes model_wrapper} message]} {
    puts $message
    puts "MODEL FAIL: the wrapper of $model_lib does not link"
    exit 1
  }
} else {
  # Netlist side
  # The kit's libraries have timing groups on output pins, which OpenSTA
  # reports for every cell (1212) and ignores.
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]
      if {[llength $found] != 1} {
        puts "MODEL FAIL: no single $group $vt $corner library in $lib_dir"
        exit 1
      }
      read_liberty [lindex $found 0]
    }
    require_file $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }

  # The way is read with its register file at its own level, and as its
  # model at the top, which is what the top's model was written from.
  if {$level eq "kemi_way"} {
    require_file $lib_dir/fakeregfile_128x64.lib
    read_liberty $lib_dir/fakeregfile_128x64.lib
  } else {
    set way_lib [setting MODEL_WAY_LIB]
    require_file $way_lib
    read_liberty $way_lib
  }

  set netlist [setting MODEL_NETLIST]
  require_file $netlist
  read_verilog $netlist
  if {[catch {link_design -no_black_boxes $level} message]} {
    puts $message
    puts "MODEL FAIL: $level does not link"
    exit 1
  }

  # Parasitics
  # Only a driver with a load and no parasitics is a fault. The dummy loads
  # of the way's clock tree drive nothing.
  set spef [setting MODEL_SPEF]
  require_file $spef
  read_spef $spef
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    puts $annotation
    puts "MODEL FAIL: no parasitic annotation report"
    exit 1
  }
  set bare 0
  set unloaded 0
  suppress_msg 101
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      puts "unannotated driver not found: $name"
      incr bare
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      puts "bare driver with a load: $name"
      incr bare
    } else {
      incr unloaded
    }
  }
  unsuppress_msg 101
  puts "$listed drivers without parasitics, $unloaded of them with no load"
  if {$bare > 0 || $bare + $unloaded != $listed} {
    puts "MODEL FAIL: the parasitics leave loaded drivers bare"
    exit 1
  }
}

# Constraints of the model, and port delays of zero against clk, so that
# each figure below is read as write_timing_model reads its arcs
require_file $sdc
read_sdc $sdc
set_propagated_clock [all_clocks]
set_load $load [all_outputs]

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc edge_name {end} {
  return [dict get {^ rise v fall} [[$end target_clk_edge] transition]]
}

set results [open [setting MODEL_RESULTS] w]
set count 0

# Clock to output, with no input delay, so that every path starts at a register
set_output_delay 0 -clock clk [all_outputs]
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set ends [find_timing_paths -path_delay max -${rf}_to $port -group_path_count 1]
    if {![llength $ends]} {
      puts $results "none clock_out $name $rf"
    } else {
      set end [lindex $ends 0]
      puts $results "clock_out $name $rf [ps [$end data_arrival_time]]"
    }
    incr count
  }
}

# Input to output, worst path into each output from any input
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set ends [find_timing_paths -path_delay max -from [all_inputs -no_clocks] -to [all_outputs] \
  -group_path_count 100000 -endpoint_path_count 1]
set pairs {}
foreach end $ends {
  lappend pairs [list [get_property $end startpoint] [get_property $end endpoint]]
}
foreach pair $pairs {
  lassign $pair start output
  foreach rf {rise fall} {
    set ends [find_timing_paths -path_delay max -from $start -${rf}_to $output -group_path_count 1]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      puts $results "combinational [get_full_name $start] [get_full_name $output] $rf [ps [$end data_arrival_time]]"
      incr count
    }
  }
}

# Setup and hold of each input: the worst data arrival at a capture pin
# less the clock arrival there, plus the check's own setup or hold time
unset_output_delay -clock clk [all_outputs]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach {delay check} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -${rf}_from $port -group_path_count 1]
      if {![llength $ends]} {
        puts $results "none $check $name $rf"
      } else {
        set end [lindex $ends 0]
        set arrival [$end data_arrival_time]
        set clock_arrival [$end target_clk_delay]
        if {$check eq "setup"} {
          set margin [expr {$arrival - $clock_arrival + [$end margin]}]
        } else {
          set margin [expr {$clock_arrival - $arrival + [$end margin]}]
        }
        puts $results "$check $name $rf [edge_name $end] [ps $margin]"
      }
      incr count
    }
  }
}
puts $results "done $count"
close $results
puts "MODEL RESULT $side $level $corner $count figures"
