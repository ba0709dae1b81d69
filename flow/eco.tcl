source flow/setup.tcl
set change_margins 1
open_stage 5_1_route 1
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# The routed wires load some nets up to a third more than their global routes did, beyond the
# margin of the repair there, so slew and load are repaired once more on extracted values.
read_extracted_parasitics 5_2_eco
free_test_pins

# REPAIR
# The margin is 10%. At 20%, as before routing, this stage added 648 buffers in release 1.2
# against release 1.1's 136 at 10%; a net that comes out longer once routed again is caught by
# the rounds below.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# SETUP ON EXTRACTED WIRES
# Cells are sized on the extracted wires, with the test pins held as the modes hold them, to
# 0.2 ns: the slew and hold rounds that follow took 0.18 ns from a path sized with none (trial
# e21). Sizing keeps the placement and the wires of all other nets.
reread_constraints
repair_timing -setup -setup_margin 0.2 -sequence size
free_test_pins

# DECAP BESIDE NEW CELLS
# Decap fills the free sites of the rows, so a new or resized cell found no site near its nets and
# was legalized up to 300 um away: in trial c10 of the compact derivative a photon-threshold net
# from the register file took buffers in each slew round, each placed away from the last, and ended
# with 25 in series and -1.198 ns of setup. The decap within 5 um of each such cell goes first.
proc free_decap_in {areas} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match "sky130_fd_sc_hd__decap_*" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach area $areas {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  return $removed
}

proc free_decap_near_cells {insts} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  set areas {}
  foreach inst $insts {
    if {[string match "sky130_fd_sc_hd__decap_*" [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set removed [free_decap_in $areas]
  puts "eco: $removed decap cells beside [llength $areas] new or resized cells go"
}

# LEGALIZE AND REROUTE
# Cells that are neither new nor resized are locked, so that only those move, and every net on a
# new or resized cell loses its wires and is routed again.
proc legalize_and_route {masters} {
  global block build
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
  free_decap_near_cells $touched
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
}

proc masters_now {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc limit_violations {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  regexp -all {VIOLATED} $text
}

# Clock nets are left to the tree builder's cells, so a clock net that routing made too long for
# its driver gets the next larger clock buffer.
# A clkbuf_16 that is still too weak gets a second clkbuf_16 for the cluster of its sinks farthest
# from it, at their centre. A net made so is split again in a later round if need be: in trial e9
# a gated template-store leaf kept a sink 350 um round the map SRAM's corner (243 ps at tt) on
# such a net.
# Where a clock buffer drives the first one, the second is a clone: it takes its input from the
# net that feeds the first, so that it stands beside it in the tree and adds no level. Put after
# the first, as in release 1.2's first layouts, the splits stood up to four deep ahead of far
# template-store sinks and took core_clk's latest arrival from 5.67 to 6.63 ns at ss. Behind a
# clock gate the second buffer still follows the first: three clones on a gate's output read
# 1.35 ns of slew in trial e18. A net made in a round is split again only in a later round, once
# it has been routed and extracted; in e18 one round split a leaf and then its new net three
# times on timing from before the first split.
proc split_clock_net {net driver} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$driver getLocation] dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  # Two clusters by place, seeded with the farthest and the nearest sink; the far cluster moves.
  # Halves by distance alone can take sinks on both sides of a macro corner to one buffer.
  set sorted [lsort -real -decreasing -index 0 $sinks]
  if {[llength $sorted] < 2} {
    return 0
  }
  set far_centre [lrange [lindex $sorted 0] 1 2]
  set near_centre [lrange [lindex $sorted end] 1 2]
  for {set pass 0} {$pass < 8} {incr pass} {
    set far {}
    set near {}
    foreach sink $sorted {
      lassign $sink d x y
      set to_far [expr {abs($x - [lindex $far_centre 0]) + abs($y - [lindex $far_centre 1])}]
      set to_near [expr {abs($x - [lindex $near_centre 0]) + abs($y - [lindex $near_centre 1])}]
      if {$to_far < $to_near} {
        lappend far $sink
      } else {
        lappend near $sink
      }
    }
    if {[llength $far] == 0 || [llength $near] == 0} break
    foreach name {far near} {
      set sx 0.0
      set sy 0.0
      foreach sink [set $name] {
        set sx [expr {$sx + [lindex $sink 1] / double([llength [set $name]])}]
        set sy [expr {$sy + [lindex $sink 2] / double([llength [set $name]])}]
      }
      set ${name}_centre [list $sx $sy]
    }
  }
  if {[llength $far] == 0 || [llength $near] == 0} {
    set far [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
  }
  set x 0.0
  set y 0.0
  foreach sink $far {
    set x [expr {$x + [lindex $sink 1] / double($units) / [llength $far]}]
    set y [expr {$y + [lindex $sink 2] / double($units) / [llength $far]}]
  }
  set feed [[$driver findITerm A] getNet]
  if {$feed eq "NULL" || [$feed getFirstOutput] eq "NULL"} {
    error "eco: clock buffer [$driver getName] has no driven input net"
  }
  set feed_master [[[[$feed getFirstOutput] getInst] getMaster] getName]
  set feed_loads 0
  foreach iterm [$feed getITerms] {
    if {![$iterm isOutputSignal]} {
      incr feed_loads
    }
  }
  # Behind a clock gate whose output feeds this buffer alone, the second buffer is a clone too, but
  # beside the first: the gate's output stays short, and each buffer drives its half of the wire.
  # Put at the far sinks and fed by the first, a split of a gate's root net left the root's own
  # wire as it was, and three such splits stood in series on one template-store gate in trial e40
  # (1.0 ns more clock to its registers, hold -0.16 ns at sign-off, the root still at 0.47 ns).
  set gate_clone [expr {[string match "sky130_fd_sc_hd__sdlclkp_*" $feed_master] && $feed_loads == 1}]
  if {$gate_clone} {
    set x [expr {$dx / double($units)}]
    set y [expr {$dy / double($units)}]
  }
  set load_pins [get_pins [lmap sink $far { lindex $sink 3 }]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -location [list $x $y] \
    -load_pins $load_pins -buffer_name clock_split -net_name clock_split
  regexp {^(.*)/([^/]+)$} [lindex $far 0 3] -> sink_name sink_pin
  set new_net [[[[ord::get_db_block] findInst $sink_name] findITerm $sink_pin] getNet]
  lappend ::clock_nets_made [$new_net getName]
  set split [[$new_net getFirstOutput] getInst]
  if {$gate_clone} {
    set input [$split findITerm A]
    $input disconnect
    $input connect $feed
    puts "eco: [llength $far] sinks of [$net getName] on a clkbuf_16 [$split getName] beside its driver, fed by the gate's [$feed getName]"
  } elseif {[string match "sky130_fd_sc_hd__clkbuf_*" $feed_master]} {
    set input [$split findITerm A]
    $input disconnect
    $input connect $feed
    puts "eco: [llength $far] sinks of [$net getName] on a clkbuf_16 [$split getName] beside its driver, fed by [$feed getName]"
    # The clone's input loads the feed, and a clkbuf_4 there took 0.55 ns to the latest sink of
    # a trial (e26), so a feed buffer below clkbuf_16 is made one.
    if {$feed_master ne "sky130_fd_sc_hd__clkbuf_16"} {
      set feed_driver [[$feed getFirstOutput] getInst]
      replace_cell [$feed_driver getName] sky130_fd_sc_hd__clkbuf_16
      puts "eco: [$feed_driver getName] to clkbuf_16 for the split on [$feed getName]"
    }
  } else {
    puts "eco: [llength $far] sinks of [$net getName] on a clkbuf_16 [$split getName] after its driver"
  }
  return 1
}

proc upsize_clock_drivers {registers_only args} {
  set block [ord::get_db_block]
  set ::clock_nets_made {}
  with_output_to_variable text [concat report_check_types -max_slew -violators $args]
  set count 0
  set done {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} continue
    if {$registers_only && ($pin ne "CLK" || [$inst findITerm Q] eq "NULL")} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] in $done || [$net getName] in $::clock_nets_made} continue
    if {![string match "clknet*" [$net getName]] && ![string match "clock_split*" [$net getName]]} continue
    lappend done [$net getName]
    set driver [[$net getFirstOutput] getInst]
    if {![regexp {__clkbuf_(\d+)$} [[$driver getMaster] getName] -> size]} continue
    if {$size >= 16} {
      incr count [split_clock_net $net $driver]
      continue
    }
    replace_cell [$driver getName] sky130_fd_sc_hd__clkbuf_[expr {$size * 2}]
    puts "eco: [$driver getName] to clkbuf_[expr {$size * 2}] for [$net getName]"
    incr count
  }
  return $count
}

legalize_and_route $masters

# A net routed again can come out longer than its estimate, so slew and load are repaired once
# more on the new extraction while any pin is over its limit; at most three more rounds.
for {set round 1} {$round <= 3} {incr round} {
  read_extracted_parasitics 5_2_eco
  free_test_pins
  set count [limit_violations]
  puts "eco: $count slew and load violations before round $round"
  if {$count == 0} break
  set masters [masters_now]
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  upsize_clock_drivers 0
  legalize_and_route $masters
}

# REGISTER CLOCK PINS
# Sign-off holds register clock pins to 150 ps at tt, which the tree builder aims at before
# routing; a leaf that routing took round an SRAM corner read 238 ps in a trial. Such leaves get a
# larger clock buffer, or a second one for their far sinks; at most six rounds, since a split can
# leave a far sink for the next round (trial e13 ended three rounds with one pin at 234 ps). The
# aim is 130 ps, since aimed at 150 ps sign-off still read 161 ps at eleven pins.
for {set round 1} {$round <= 6} {incr round} {
  read_extracted_parasitics 5_2_eco
  set_mode func
  set_max_transition 0.130 -clock_path [all_clocks]
  set masters [masters_now]
  global_route -start_incremental
  set count [upsize_clock_drivers 1 -scenes func_tt_025C_1v80]
  reread_constraints
  puts "eco: $count register clock leaves over 130 ps at tt in round $round"
  if {$count == 0} {
    global_route -end_incremental
    break
  }
  legalize_and_route $masters
}

# SETUP AGAIN
# A split leaf puts a clock buffer more ahead of its far sinks, so registers launch later: in
# trial e16 the template store's read data reached the correlator lanes at +0.999 ns at sign-off
# after the sizing above had left +1.601 ns. Setup is sized once more to the same aim.
read_extracted_parasitics 5_2_eco
reread_constraints
set masters [masters_now]
global_route -start_incremental
repair_timing -setup -setup_margin 0.2 -sequence size
legalize_and_route $masters

# HOLD
# A larger clock buffer takes its sinks' clock earlier, so hold is repaired once more at the
# margin of the route stage, on the final extraction, and the hold cells are placed and routed.
read_extracted_parasitics 5_2_eco
reread_constraints
set masters [masters_now]
global_route -start_incremental
repair_timing -hold -hold_margin 0.10 {*}$::env(HOLD_ARGS)
legalize_and_route $masters

# LAST SLEW AND LOAD
# The clock-leaf and hold rounds route nets again too, and a trial base (e9) ended with two pins
# at 0.545 ns at sign-off after them; slew and load are repaired once more, at most three rounds.
# Sign-off's extraction can load a net more than this one: 0.068 against 0.060 pF on a 294 um
# net of trial e36, whose inv_2 then read 0.506 ns of slew at sign-off and 0.450 ns here. So these
# rounds hold data pins to 0.43 ns, 14% under the limit, and repair only the nets over it.
proc hold_data_slew_to {limit} {
  foreach mode {func shift} {
    set_mode $mode
    set_max_transition $limit [current_design]
  }
}

# From the second round on, the decap cells within 5 um of the pins of each data net over the
# limit go before the repair, so that its new and larger cells find sites beside the net. In
# trial e44 the frame-control rows were full of decap, and rounds 1 to 3 put such cells up to
# 190 um from their nets: one net behind an a21oi_1 took buffers in three rounds, and its driver
# went 144 um away as an a21oi_2. That net ended with six buffers in series and the net into its
# driver with four, at -2.17 ns of setup. In the first round this would take 1,308 of e44's
# 10,628 decap cells (206 of 9,488 in e65), so that round is left as it was; the later rounds
# took 416 and 25. Decap does not count in the static drop that sign-off checks.
proc free_decap_near_violations {} {
  set block [ord::get_db_block]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set areas {}
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)/(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> inst_name pin]} continue
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] in $nets} continue
    lappend nets [$net getName]
    if {[string match "clknet*" [$net getName]] || [string match "clock_split*" [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set removed [free_decap_in $areas]
  puts "eco: $removed decap cells beside [llength $nets] nets over the limit go"
}

# Clock nets keep their own limit of 0.45 ns here: judged at 0.43 ns, these rounds split clock
# nets that met it. Up to five rounds run while the count falls (trial e40 ended three rounds
# with 27 pins over 0.43 ns, five of them over the limit).
proc last_slew_rounds {first} {
  set clock_changes 0
  set last_count -1
  for {set round $first} {$round <= $first + 4} {incr round} {
    read_extracted_parasitics 5_2_eco
    free_test_pins
    hold_data_slew_to 0.43
    set count [limit_violations]
    puts "eco: $count slew and load violations at 0.43 ns before last round $round"
    if {$count == 0 || ($last_count >= 0 && $count >= $last_count)} break
    set last_count $count
    set masters [masters_now]
    global_route -start_incremental
    if {$round > 1} {
      free_decap_near_violations
    }
    repair_design -slew_margin 0 -cap_margin 10
    reread_constraints
    incr clock_changes [upsize_clock_drivers 0]
    legalize_and_route $masters
  }
  reread_constraints
  return $clock_changes
}
set clock_changes [last_slew_rounds 1]

# A clock buffer that these rounds made larger, or a split, takes its sinks' clock earlier or
# later, so hold is repaired again on the new extraction, and slew once more behind it.
if {$clock_changes > 0} {
  puts "eco: $clock_changes clock nets changed in the last rounds; hold is repaired again"
  read_extracted_parasitics 5_2_eco
  reread_constraints
  set masters [masters_now]
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.10 {*}$::env(HOLD_ARGS)
  legalize_and_route $masters
  set clock_changes [last_slew_rounds 6]
  if {$clock_changes > 0} {
    puts "eco: $clock_changes clock nets changed after the hold repair"
  }
}
check_antennas

# REPORTS
read_extracted_parasitics 5_2_eco
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2_eco.limits.rpt

# SETUP CHECK
# No setup repair follows the last rounds, so the stage stops on a miss that they leave. It reads
# the SDC as sign-off does, without the change margins: release 1.4's base (trial e65) reads
# +0.429 ns that way and -0.203 ns with them, on an accumulator SRAM's write data that they cover.
# It judges the fastest grade that the outline is signed off at, which can be slower than the
# period that the layout is closed at (the compact derivative is closed at 85 MHz and signed off
# at 75 MHz).
source flow/check_setup.tcl
unset change_margins
drop_change_margins
set ::env(CORE_CLK_PERIOD) $::env(SIGNOFF_CORE_CLK_PERIOD)
reread_constraints
check_setup

save_stage 5_2_eco
