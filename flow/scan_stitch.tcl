# SCAN CHAINS
# Six chains of equal length (within one flop), stitched by place. The core_clk flops are taken
# in a serpentine over bands of the die, south to north, and cut into six runs. The fs_clk and
# reg_clk flops go as one run each into the chain nearest to them, between two core_clk flops, so
# every chain starts and ends on core_clk. A dlxtn lockup latch, open while the launching clock is
# low, stands wherever a chain changes clock. No chain ends on the first stage of a synchronizer.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set chain_count 6
set band_height 40.0
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]

proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  get_name [lindex $clocks 0]
}

proc place_key {inst} {
  global band_height units
  lassign [$inst getLocation] x y
  set band [expr {int($y / $units / $band_height)}]
  set along [expr {$band % 2 ? -$x : $x}]
  list $band $along
}

proc serpentine {insts} {
  set keyed [lmap inst $insts { list {*}[place_key $inst] $inst }]
  lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

proc centre {insts} {
  global units
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  list [expr {$x / [llength $insts] / $units}] [expr {$y / [llength $insts] / $units}]
}

proc distance {inst point} {
  global units
  lassign [$inst getLocation] x y
  lassign $point px py
  expr {hypot($x / $units - $px, $y / $units - $py)}
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc first_stage {inst} {
  regexp {(^|\.)first_stage(\[\d+\])?\$} [$inst getName]
}

# FLOPS BY CLOCK
# The spare flops join the chains once the clock tree is built (scan_order.tcl). Stitched here,
# ahead of the timing-driven placement, their links pulled the template store from the north
# side of the map SRAM round its south-west corner (release 1.2).
set flops [dict create]
set domain [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {[string match spare_* [$inst getName]]} continue
  set clock [clock_of $inst]
  dict lappend flops $clock $inst
  dict set domain $inst $clock
}
set core_flops [serpentine [dict get $flops core_clk]]
set total 0
dict for {clock insts} $flops {
  incr total [llength $insts]
}

# CHAIN LENGTHS
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# The other clocks' runs join the chain whose share of the core flops lies nearest to them.
set share [expr {[llength $core_flops] / $chain_count}]
set extra [lrepeat $chain_count {}]
dict for {clock insts} $flops {
  if {$clock eq "core_clk"} continue
  set point [centre $insts]
  set best 0
  set best_distance 1e30
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set part [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
    set here [centre $part]
    set gap [expr {hypot([lindex $here 0] - [lindex $point 0], [lindex $here 1] - [lindex $point 1])}]
    if {$gap < $best_distance} {
      set best $chain
      set best_distance $gap
    }
  }
  lset extra $best [concat [lindex $extra $best] [list [serpentine $insts]]]
}

# CHAINS
set chains {}
set next 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set runs [lindex $extra $chain]
  set core_length [lindex $lengths $chain]
  foreach run $runs {
    incr core_length -[llength $run]
  }
  set members [lrange $core_flops $next [expr {$next + $core_length - 1}]]
  incr next $core_length
  foreach run $runs {
    set point [centre $run]
    set best 0
    set best_distance 1e30
    for {set at 0} {$at < [llength $members] - 1} {incr at} {
      set here [lindex $members $at]
      set after [lindex $members [expr {$at + 1}]]
      if {[dict get $domain $here] ne "core_clk" || [dict get $domain $after] ne "core_clk"} continue
      set gap [distance $here $point]
      if {$gap < $best_distance} {
        set best $at
        set best_distance $gap
      }
    }
    set members [linsert $members [expr {$best + 1}] {*}$run]
  }
  set last [expr {[llength $members] - 1}]
  if {[first_stage [lindex $members $last]]} {
    for {set at [expr {$last - 1}]} {$at >= 0} {incr at -1} {
      set member [lindex $members $at]
      if {![first_stage $member] && [dict get $domain $member] eq "core_clk"} break
    }
    set members [lreplace $members $at $at]
    lappend members $member
  }
  lappend chains $members
}

# SYNCHRONIZER PAIRS
# A first stage may feed nothing but its own second stage, so in shift mode too its scan output
# goes only there: the second stage is swapped into the place right after it, wherever it was.
proc base_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

set position [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set at 0
  foreach member [lindex $chains $chain] {
    dict set position [base_name $member] [list $chain $at $member]
    incr at
  }
}
set swaps 0
dict for {name place} $position {
  if {![regexp {^(.*)first_stage(\[\d+\])?$} $name -> prefix bit]} continue
  set partner ""
  foreach candidate [list ${prefix}second_stage$bit ${prefix}q$bit] {
    if {[dict exists $position $candidate]} {
      set partner $candidate
      break
    }
  }
  if {$partner eq ""} {
    error "scan: no second stage found for $name"
  }
  set place [dict get $position $name]
  lassign $place chain at first
  set members [lindex $chains $chain]
  if {$at + 1 >= [llength $members]} {
    error "scan: $name ends chain $chain"
  }
  set follower [lindex $members [expr {$at + 1}]]
  if {[base_name $follower] eq $partner} continue
  lassign [dict get $position $partner] partner_chain partner_at partner_inst
  lset chains $chain [expr {$at + 1}] $partner_inst
  lset chains $partner_chain $partner_at $follower
  dict set position $partner [list $chain [expr {$at + 1}] $partner_inst]
  dict set position [base_name $follower] [list $partner_chain $partner_at $follower]
  incr swaps
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  for {set at 0} {$at < [llength $members]} {incr at} {
    set name [base_name [lindex $members $at]]
    if {![regexp {^(.*)first_stage(\[\d+\])?$} $name -> prefix bit]} continue
    set follower [base_name [lindex $members [expr {$at + 1}]]]
    if {$follower ni [list ${prefix}second_stage$bit ${prefix}q$bit]} {
      error "scan: $name is followed by $follower in chain $chain"
    }
  }
}
puts "scan: $swaps second stages moved next to their first stages"

# STITCH
set latches 0
set report [open $build/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous ""
  foreach flop [lindex $chains $chain] {
    if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $flop]} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      set net [output_net $latch Q]
      puts $report "$chain latch [$latch getName]"
      incr latches
    }
    [$flop findITerm SCD] connect $net
    puts $report "$chain flop [$flop getName] [dict get $domain $flop]"
    set net [output_net $flop Q]
    set previous $flop
  }

  # The synthesized netlist ties each scan output low, through a buffer or straight from a tie
  # cell; the chain takes the port over, and a buffer left without a load goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        $iterm disconnect
      } else {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
}
close $report
# The chains are ordered again behind the clock tree (scan_order.tcl), which rewrites the list;
# this copy keeps the order as stitched for that step, so that it can run again.
file copy -force $build/scan_chains.txt $build/scan_chains.stitched.txt

# Tie cells that drove only the scan outputs go too.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}
puts "scan: [llength $chains] chains of [lmap chain $chains { llength $chain }] flops, $latches lockup latches"
