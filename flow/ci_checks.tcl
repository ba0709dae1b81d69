source flow/setup.tcl
set stage $::env(CHECK_STAGE)
read_db $build/$stage.odb
read_libraries
tee -variable sdc_messages { read_constraints }

set failures {}
proc fail {text} {
  global failures
  puts "CHECK FAIL: $text"
  lappend failures $text
}

# CONSTRAINTS
foreach line [split $sdc_messages "\n"] {
  if {[regexp {not found|does nothing|matches nothing} $line]} {
    fail "a constraint names nothing: $line"
  }
}
foreach mode {func shift} {
  set_mode $mode
  tee -quiet -variable gaps { check_setup -verbose }
  if {[string trim $gaps] ne ""} {
    fail "check_setup in mode $mode:\n$gaps"
  }
}

# MACROS
# Every macro is fixed inside the core, on the manufacturing grid, and clear of the others.
set block [ord::get_db_block]
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLIES
# Every supply pin of every instance is on vccd1 or vssd1, and each grid is whole.
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "vccd1" : "vssd1"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      if {[incr open] <= 10} {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
foreach net {vccd1 vssd1} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    fail "grid of $net: $result"
  }
}

if {[llength $failures]} {
  puts "CHECK FAIL: [llength $failures] problems in $stage"
  exit 1
}
puts "CHECK PASS: $stage"
