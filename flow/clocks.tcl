source flow/setup.tcl
set mode $::env(CLOCKS_MODE)
set corner $::env(CLOCKS_CORNER)
set sdc [dict get $modes $mode]
set views [dict get $corners $corner]

# ONE CORNER AND MODE
# Each corner and mode is read in a session of its own, so that every figure below is that scene's.
read_db $::env(CLOCKS_DB)
read_liberty [lindex $views 0]
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(CLOCKS_SPEF).$corner.spef

# CLOCK-PATH SLEW LIMIT
# The timer has no query for the limit of set_max_transition -clock_path, so it is read from the
# mode's SDC, which must give it as a number for all clocks.
set limit ""
set channel [open $sdc]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
  if {![regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path\s+\[all_clocks\]\s*$} $line -> limit]} {
    error "clocks: clock-path slew limit not understood in $sdc: $line"
  }
}
close $channel
if {$limit eq ""} {
  error "clocks: $sdc sets no clock-path slew limit (set_max_transition -clock_path)"
}

# CELL KINDS
# Clock gates and combinational cells (buffers, inverters, muxes) pass the clock on, and flops,
# latches and macros end it.
set kinds [dict create]
proc cell_kind {cell} {
  global kinds
  set name [get_property $cell ref_name]
  if {![dict exists $kinds $name]} {
    set library_cell [get_lib_cells -quiet -of_objects $cell]
    if {$library_cell eq ""} {
      dict set kinds $name other
    } elseif {[get_property $library_cell is_clock_gate]} {
      dict set kinds $name gate
    } elseif {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
      dict set kinds $name macro
    } elseif {[get_property $library_cell is_sequential]} {
      dict set kinds $name register
    } else {
      dict set kinds $name logic
    }
  }
  dict get $kinds $name
}

# Earliest and latest arrival of the clock's rising edge at a pin, as a rise or a fall there.
proc edge_times {clock pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  foreach line [split $text "\n"] {
    if {[string first "($clock ^) " $line] != 0} continue
    set early {}
    set late {}
    foreach pair [regexp -all -inline {\-?[0-9.]+:\-?[0-9.]+} $line] {
      lassign [split $pair :] early_time late_time
      lappend early $early_time
      lappend late $late_time
    }
    if {[llength $early]} {
      return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
  return {}
}

proc pin_text {pin} {
  set cell [get_cells -of_objects $pin]
  return "[string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]]/[get_property $pin lib_pin_name]"
}

# TREES
# Each tree is walked from its port one level at a time. Every pin that it reaches on a flop,
# latch or macro is a sink.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tree_rows {}
set slew_rows {}
set pin_slews {}
set figures [dict create mode $mode corner $corner limit $limit]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_property $clock sources]
  set tree_cells {}
  set seen [dict create]
  set sinks {}
  set levels 0
  set depth 0
  set nets [get_nets -of_objects $port]
  set tree_nets [dict create]
  while {[llength $nets]} {
    incr depth
    set next {}
    foreach net $nets {
      dict set tree_nets [get_full_name $net] 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[cell_kind $cell] ni {gate logic}} {
          lappend sinks $pin
          continue
        }
        if {[dict exists $seen [get_full_name $cell]]} continue
        dict set seen [get_full_name $cell] 1
        lappend tree_cells $cell
        set levels $depth
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[get_property $output net] ne "NULL"} {
            lappend next [get_property $output net]
          }
        }
      }
    }
    set nets $next
  }
  if {![llength $tree_cells] || ![llength $sinks]} {
    error "clocks: $name has no tree or no sinks"
  }
  set root [lindex $tree_cells 0]
  lassign [[$block findInst [get_full_name $root]] getLocation] x y
  set root_text [format "%s (%.0f, %.0f)" [string map {sky130_fd_sc_hd__ ""} [get_property $root ref_name]] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]

  # Insertion
  # Latency runs from the edge at the port. The low figure is the earliest arrival with the early
  # derate and the high one the latest with the late derate, so skew holds their spread too.
  set origin [lindex [edge_times $name $port] 0]
  set low ""
  set high ""
  set unreached {}
  foreach pin $sinks {
    set times [edge_times $name $pin]
    if {![llength $times]} {
      lappend unreached [get_full_name $pin]
      continue
    }
    lassign $times early late
    if {$low eq "" || $early - $origin < $low} {
      set low [expr {$early - $origin}]
    }
    if {$high eq "" || $late - $origin > $high} {
      set high [expr {$late - $origin}]
    }
  }
  if {[llength $unreached]} {
    error "clocks: [llength $unreached] sinks of $name see no rising edge of it, such as [lrange $unreached 0 2]"
  }

  # Slew
  # Sinks are judged at the pin that the tree reaches. Tree cells are judged at every pin on the
  # clock's own nets: a clock gate's enable and test enable are data pins, under the data limit.
  set clock_slews {}
  set sink_slew 0.0
  set register_slew 0.0
  set register_pin ""
  foreach pin $sinks {
    set slew [get_property $pin slew_max]
    set sink_slew [expr {max($sink_slew, $slew)}]
    if {[cell_kind [get_cells -of_objects $pin]] eq "register" && $slew > $register_slew} {
      set register_slew $slew
      set register_pin [get_full_name $pin]
    }
    lappend clock_slews [list $slew $name [pin_text $pin] [get_full_name $pin]]
  }
  set tree_slew 0.0
  foreach cell $tree_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input || direction == output"] {
      if {[get_property $pin net] eq "NULL"} continue
      if {![dict exists $tree_nets [get_full_name [get_property $pin net]]]} continue
      set slew [get_property $pin slew_max]
      set tree_slew [expr {max($tree_slew, $slew)}]
      lappend clock_slews [list $slew $name [pin_text $pin] [get_full_name $pin]]
    }
  }
  set over 0
  foreach row $clock_slews {
    if {[lindex $row 0] > $limit} {
      incr over
    }
  }
  set clock_slews [lsort -real -decreasing -index 0 $clock_slews]
  lassign [lindex $clock_slews 0] worst - - worst_pin
  lappend pin_slews {*}[lrange $clock_slews 0 9]

  lappend tree_rows [format "%-8s %-6s %-5s %-26s %6d %7d %8.3f %8.3f %7.3f %9.1f %9.1f" $name \
    [string range $corner 0 1] $mode $root_text $levels [llength $tree_cells] $low $high \
    [expr {$high - $low}] [expr {1000 * $sink_slew}] [expr {1000 * $tree_slew}]]
  lappend slew_rows [format "%-8s %-6s %-5s %6d %6d %9.1f %9.1f  %s" $name [string range $corner 0 1] \
    $mode [llength $clock_slews] $over [expr {1000 * $limit}] [expr {1000 * $worst}] $worst_pin]
  dict set figures clocks $name [dict create cells [llength $tree_cells] levels $levels sinks [llength $sinks] \
    low $low high $high skew [expr {$high - $low}] register_slew $register_slew register_pin $register_pin \
    pins [llength $clock_slews] over $over worst $worst worst_pin $worst_pin]
}

# SRAM PINS
# The worst slew at the input pins of each kind on every SRAM, against the 0.04 ns that ends the
# views' tables.
file mkdir $::env(CLOCKS_REPORTS)
set channel [open $::env(CLOCKS_REPORTS)/6_final.sram_pins.$mode.$corner.rpt w]
set sram_worst [dict create]
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set kind [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    set slew [get_property $pin slew_max]
    if {![dict exists $sram_worst $kind] || $slew > [lindex [dict get $sram_worst $kind] 0]} {
      dict set sram_worst $kind [list $slew [get_full_name $pin]]
    }
  }
}
puts $channel [format "%-8s %-5s %-8s %9s  %s" corner mode pin "slew ns" "worst at"]
foreach kind [lsort [dict keys $sram_worst]] {
  lassign [dict get $sram_worst $kind] slew name
  puts $channel [format "%-8s %-5s %-8s %9.3f  %s" [string range $corner 0 1] $mode $kind $slew $name]
}
close $channel

# REPORT
# The tree table, the clock-path slew of each tree against the SDC's limit, and the worst pins.
set stem $::env(CLOCKS_REPORTS)/6_final.clocks.$mode.$corner
set channel [open $stem.figures w]
puts $channel $figures
close $channel

set channel [open $stem.rpt w]
puts $channel [format "%-8s %-6s %-5s %-26s %6s %7s %8s %8s %7s %9s %9s" clock corner mode root levels buffers \
  "min ns" "max ns" "skew ns" "sink ps" "tree ps"]
puts $channel [join $tree_rows "\n"]
puts $channel ""
puts $channel [format "%-8s %-6s %-5s %6s %6s %9s %9s  %s" clock corner mode pins over "limit ps" "worst ps" "worst at"]
puts $channel [join $slew_rows "\n"]
puts $channel ""
puts $channel [format "%9s  %-8s %-16s %s" "slew ps" clock "cell/pin" "worst clock-path pins"]
foreach row [lrange [lsort -real -decreasing -index 0 $pin_slews] 0 9] {
  lassign $row slew name kind pin
  puts $channel [format "%9.1f  %-8s %-16s %s" [expr {1000 * $slew}] $name $kind $pin]
}
puts $channel ""
close $channel
