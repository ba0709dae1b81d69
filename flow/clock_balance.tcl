# CLOCK TREE BALANCE
# Shared by the balance step after the tree and the ECO step on the routed database.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# TAPS
# Below every tap each register is three stages away, so the taps are evened out as wholes. A tap's
# latest register is found by walking the tree below it.
proc sinks_below {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master]} {
    set output [$inst findITerm GCLK]
  } elseif {[regexp {__(clkbuf|clkdlybuf4s[0-9]+|buf|inv|clkinv)_} $master]} {
    set output [$inst findITerm X]
    if {$output eq "NULL"} {
      set output [$inst findITerm Y]
    }
  } else {
    return [list [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
  }
  set pins {}
  if {[$output getNet] ne "NULL"} {
    foreach load [[$output getNet] getITerms] {
      if {![$load isOutputSignal]} {
        set pins [concat $pins [sinks_below $load]]
      }
    }
  }
  return $pins
}

proc taps {} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    if {[string match clock_tap* [$inst getName]]} {
      lappend result $inst
    }
  }
  return $result
}

# The loads of a tap: middle stages, leaves, row gates and SRAM port gates.
proc branches {tap} {
  set result {}
  foreach load [[[$tap findITerm X] getNet] getITerms] {
    if {![$load isOutputSignal]} {
      lappend result $load
    }
  }
  return $result
}

proc latest {iterm} {
  set latest 0.0
  foreach pin [sinks_below $iterm] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# DELAY STAGES
# Each tap that reaches its registers early gets delay cells at its input until its latest register
# is within a tenth of a nanosecond of the latest register of the whole tree. Delays are
# those of the cells at ss driving a tap, on the high side, so that a round never passes the target.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 1.25
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.90
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.75
  sky130_fd_sc_hd__clkbuf_2 0.30
  sky130_fd_sc_hd__clkbuf_1 0.15
}
set tolerance 0.10
# Inserts delay cells at a pin for the deficit, by the table, and returns how many.
proc pad {iterm deficit} {
  global delay_cells units tolerance
  set count 0
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [[$iterm getInst] getLocation] x y
  while {$deficit > $tolerance} {
    set cell ""
    foreach {candidate delay} $delay_cells {
      if {$delay <= $deficit} {
        set cell $candidate
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    set stage [insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name clock_delay -net_name clock_delay]
    set pin [get_pins [get_full_name $stage]/A]
    set deficit [expr {$deficit - $delay}]
    incr count
  }
  return $count
}

