# Register file clock pins behind their bank's gates

# Each rclk must be driven through buffers alone from its bank's read gate,
# and each wclk from its bank's write gate, and each gate's clock from the
# clk port through buffers alone. Anything else clocks the macro on every
# edge and undoes the gating.
proc clock_source {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [list port [$bterm getName] $path]
      }
      return [list none "" $path]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [list cell [$inst getName] $path]
    }
    lappend path [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $path]
}

proc check_macro_clocks {} {
  set block [ord::get_db_block]
  set faults 0
  set pins 0
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    if {![regexp {g_bank\\?\[([01])\\?\]} [$inst getName] -> bank]} {
      utl::warn FLW 300 "[$inst getName] names no bank"
      incr faults
      continue
    }
    foreach {pin kind} {rclk read wclk write} {
      incr pins
      set gate "u_store.g_bank\\\[$bank\\\].u_${kind}_gate.u_icg"
      lassign [clock_source [$inst findITerm $pin]] type source path
      if {$type ne "cell" || $source ne $gate} {
        utl::warn FLW 301 "[$inst getName]/$pin is clocked from $type $source, not from $gate"
        incr faults
        continue
      }
      if {[llength $path] < 1} {
        utl::warn FLW 302 "[$inst getName]/$pin has no buffer behind $gate"
        incr faults
      }
      dict set gates $gate 1
    }
  }
  dict for {gate -} $gates {
    lassign [clock_source [[$block findInst $gate] findITerm CLK]] type source path
    if {$type ne "port" || $source ne "clk"} {
      utl::warn FLW 303 "$gate is clocked from $type $source, not from the clk port"
      incr faults
    }
  }
  if {$pins != 16 || [dict size $gates] != 4} {
    utl::warn FLW 304 "found $pins macro clock pins and [dict size $gates] gates, expected 16 and 4"
    incr faults
  }
  if {$faults} {
    utl::error FLW 305 "$faults register file clock faults"
  }
  utl::info FLW 306 "all 16 register file clock pins are behind their bank's gates"
}
