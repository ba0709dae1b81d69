source flow/setup.tcl
set stage $::env(CLOCKS_STAGE)
set corner $::env(CLOCKS_CORNER)
set views [dict get $corners $corner]

# ONE CORNER
# Each corner is read in a session of its own, so that every slew below is that corner's.
read_db $build/$stage.odb
read_liberty [lindex $views 0]
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(CLOCKS_SPEF).$corner.spef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports
set channel [open $build/reports/$stage.clocks.$corner.rpt w]
puts $channel [format "%-8s %-6s %-26s %6s %7s %8s %8s %7s %9s %9s" clock corner root levels buffers \
  "min ns" "max ns" "skew ns" "sink ps" "tree ps"]

# TREES
# The tree is walked from the clock port through buffers, inverters and clock gates.
proc tree_cells {net level} {
  global tree_levels tree_cells
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {clkbuf|clkinv|buf_|inv_|sdlclkp} $master]} continue
    lappend tree_cells $inst
    if {$level + 1 > $tree_levels} {
      set tree_levels [expr {$level + 1}]
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        tree_cells [$out getNet] [expr {$level + 1}]
      }
    }
  }
}

foreach clock {core_clk fs_clk reg_clk} {
  set tree_levels 0
  set tree_cells {}
  tree_cells [[$block findBTerm $clock] getNet] 0
  set root [lindex $tree_cells 0]
  lassign [$root getLocation] x y
  set root_text [format "%s (%.0f, %.0f)" [[$root getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set root_text [string map {sky130_fd_sc_hd__ ""} $root_text]

  with_output_to_variable latency { report_clock_latency -clock $clock -digits 3 }
  if {![regexp {\n\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency\n\s*(-?[0-9.]+) skew} $latency -> low high skew]} {
    error "clocks: no latency for $clock"
  }

  set sink_slew 0.0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set sink_slew [expr {max($sink_slew, [get_property $pin slew_max])}]
  }
  set tree_slew 0.0
  foreach inst $tree_cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne ""} {
          set tree_slew [expr {max($tree_slew, [get_property $pin slew_max])}]
        }
      }
    }
  }
  puts $channel [format "%-8s %-6s %-26s %6d %7d %8.3f %8.3f %7.3f %9.1f %9.1f" $clock \
    [string range $corner 0 1] $root_text $tree_levels [llength $tree_cells] $low $high $skew \
    [expr {1000 * $sink_slew}] [expr {1000 * $tree_slew}]]
}
close $channel

# SRAM PINS
# The worst slew at the input pins of each kind on every SRAM, against the 0.04 ns that ends the
# views' tables.
set channel [open $build/reports/$stage.sram_pins.$corner.rpt w]
set worst [dict create]
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set kind [regsub {\[[0-9]+\]$} [get_property $pin lib_pin_name] ""]
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew [get_full_name $pin]]
    }
  }
}
puts $channel [format "%-8s %-8s %9s  %s" corner pin "slew ns" "worst at"]
foreach kind [lsort [dict keys $worst]] {
  lassign [dict get $worst $kind] slew name
  puts $channel [format "%-8s %-8s %9.3f  %s" [string range $corner 0 1] $kind $slew $name]
}
close $channel
