source flow/setup.tcl

# SLOW CORNER ALONE
# The core clock's branches are evened out at ss_100C_1v60, where the insertion targets stand, in
# a session that holds that corner only: with all three loaded, the tree's delays read about 15%
# short of sign-off's.
set corner ss_100C_1v60
set views [dict get $corners $corner]
read_db $build/4_1_cts.odb
read_liberty [lindex $views 0]
foreach sram $::env(SRAM_LIBS) {
  read_liberty $sram
}
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
dict for {layer rc} [layer_rc_from_rules [lindex $views 1]] {
  set_layer_rc -layer $layer -resistance [dict get $rc resistance] -capacitance [dict get $rc capacitance]
}
dict for {via ohms} $via_ohms {
  set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
}
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $signal_layers -clock $clock_layers

source flow/clock_balance.tcl
set added 0
set tap_names [lmap tap [taps] { $tap getName }]
unset_dont_touch $tap_names

# Within each tap the branches are brought up to its latest register, then the taps to the latest
# tap.
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set round_added 0
  set target 0.0
  set tap_latest {}
  foreach tap [taps] {
    set latest_register [latest [$tap findITerm A]]
    lappend tap_latest [list $tap $latest_register]
    set target [expr {max($target, $latest_register)}]
  }
  if {$round <= 2} {
    foreach entry $tap_latest {
      lassign $entry tap tap_target
      foreach branch [branches $tap] {
        incr round_added [pad $branch [expr {$tap_target - [latest $branch]}]]
      }
    }
    set stage "branches"
  } else {
    foreach entry $tap_latest {
      lassign $entry tap latest_register
      incr round_added [pad [$tap findITerm A] [expr {$target - $latest_register}]]
    }
    set stage "taps"
  }
  puts [format "balance: round %d (%s), latest register %.3f ns, %d delay stages added" $round $stage $target $round_added]
  incr added $round_added
}
puts "balance: $added delay stages"
estimate_parasitics -placement
foreach tap [taps] {
  puts [format "balance: %s %.3f" [$tap getName] [latest [$tap findITerm A]]]
}
set_dont_touch $tap_names

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 4_1_balance
