# ASAP7 views, corners and wire parasitics for the openroad stages

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_128x64.lef

source $platform_dir/liberty_suppressions.tcl

# Slow and fast corners. The register file has one typical view, which
# serves both; the SDC derates it for that.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Same exclusions as synthesis. Each stage applies them, and the kit's wire
# parasitics (setRC.tcl), once the design is loaded, because both need a
# linked netlist. Scan flops and clock gates come in by script only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Hold repair with the kit's delay cells
# repair_timing -hold takes the buffer with the most delay per area. With
# the platform's ban on *xp* cells that is BUFx2 (11 ps at FF for 0.073
# um2), and a port input that needs 50 ps got a chain of five, which packed
# the rows behind the pins. HB4xp67 gives 30 ps for 0.102 um2. The delay
# cells are freed for this repair only, so that no other step drives a
# wire with them.
#
# A delay cell between an input pin and its port buffer sees the full input
# transition budget at SS: at 150 ps an HB4xp67 there took 122 ps, which left the
# path no setup, and the setup repair then made it a fast buffer and broke
# hold. The nets from the pins to their port buffers are held during the
# repair, so that delay cells go behind the buffers' sharp edges. A scan
# input drives its first flop directly and stays free.
proc hold_repair {margin} {
  set port_names [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] ni $port_names || $net eq "NULL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      continue
    }
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      lappend port_nets [get_nets [$net getName]]
    }
  }
  set_dont_touch $port_nets
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -verbose
  set_dont_use $delay_cells
  unset_dont_touch $port_nets
}
