source flow/setup.tcl
open_stage 5_1_route 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed wires load some nets up to a third more than their global routes did, beyond the
# margin of the repair there, so slew and load are repaired once more on extracted values.
read_extracted_parasitics 5_2_eco
free_test_pins

# REPAIR
# The extraction here reads slews a few percent above sign-off's, but the nets routed again after
# the repair can come out longer, which left four pins up to 0.556 ns against the 0.5 ns limit
# with a margin of 10%, so the margin is that of global route.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

# SETUP ON EXTRACTED WIRES
# The repairs before routing aim at 1.5 ns on estimated wires, which left 0.6 to 1.1 ns at
# sign-off. Cells are sized here on the extracted wires, with the test pins held as the modes
# hold them, to 1.6 ns; sizing keeps the placement and the wires of all other nets.
reread_constraints
repair_timing -setup -setup_margin 1.6 -sequence size
free_test_pins

# LEGALIZE
# Cells that are neither new nor resized are locked, so that only those move.
set touched {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend touched $inst
  }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REROUTE
# Every net on a new or resized cell loses its wires and is routed again.
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/5_2_eco.drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

# REPORTS
read_extracted_parasitics 5_2_eco
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2_eco.limits.rpt

save_stage 5_2_eco
