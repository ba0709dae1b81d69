# DECOUPLING CAPACITANCE
# Decap cells go where the static analysis of the grid finds the largest drops, before detailed
# routing so that the router sees them. Each cell's capacitance is its gate area times the thin
# oxide's 8.4 fF/um2, measured from the kit's layouts, in pF as the libraries give it.
set decap_target 400.0
set decap_cells {
  sky130_fd_sc_hd__decap_12 0.0564
  sky130_fd_sc_hd__decap_8 0.0345
  sky130_fd_sc_hd__decap_6 0.0235
  sky130_fd_sc_hd__decap_4 0.0125
  sky130_fd_sc_hd__decap_3 0.0070
}

# SUM-REGISTER WINDOWS
# The saturating ECO places its clamp and flag cells in a window 40 um around each bank's sum
# registers. Blockages keep decap out of them while it is inserted, and any decap found inside
# afterwards goes. The rest is fixed, since the slew repair after routing otherwise moved some of
# it into the windows.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set margin [expr {40 * $units}]
set windows {}
foreach bank {0 1 2 3} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match "u_bank$bank.sum_value*" [$inst getName]]} {
      lappend boxes [$inst getBBox]
    }
  }
  lappend windows [list \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] - $margin}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] + $margin}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] + $margin}]]
}
set window_blockages {}
foreach window $windows {
  lappend window_blockages [odb::dbBlockage_create $block {*}$window]
}
analyze_power_grid -net vccd1
insert_decap -target_cap $decap_target -cells $decap_cells -net vccd1
foreach blockage $window_blockages {
  odb::dbBlockage_destroy $blockage
}

set decap_count 0
set decap_total 0.0
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_cells $master]} continue
  set box [$inst getBBox]
  set inside 0
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      set inside 1
    }
  }
  if {$inside} {
    odb::dbInst_destroy $inst
    incr removed
    continue
  }
  $inst setPlacementStatus FIRM
  incr decap_count
  set decap_total [expr {$decap_total + [dict get $decap_cells $master]}]
}
set out [open $build/sum_windows.txt w]
foreach window $windows {
  puts $out $window
}
close $out
global_connect
puts [format "decap: %d cells, %.1f pF, %d removed from the sum-register windows" \
  $decap_count $decap_total $removed]
