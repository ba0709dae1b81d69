# CHAIN ORDER BY CLOCK LEAF
# The chains were stitched by place before the tree existed, so most shift links joined flops on
# two different leaves, and every hold cell on a shift link of release 1.2 stood on such a link.
# Each chain keeps its flops, its ends and its runs of one clock; within a run the flops are taken
# leaf by leaf, the leaves in order of nearness, and the flops of a leaf likewise. A synchronizer's
# second stage stays right after its first stage. The lockup latches are made again where the
# clock changes.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1]

proc leaf_of {inst} {
  [[$inst findITerm CLK] getNet] getName
}

proc place_of {inst} {
  global units
  lassign [$inst getLocation] x y
  list [expr {double($x) / $units}] [expr {double($y) / $units}]
}

proc gap {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc first_stage {inst} {
  regexp {(^|\.)first_stage(\[\d+\])?\$} [$inst getName]
}

# Items are lists of a place and a payload. The walk goes from a place to the nearest item left.
proc nearest_walk {start items} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_gap 1e30
    for {set at 0} {$at < [llength $items]} {incr at} {
      set distance [gap $here [lindex $items $at 0]]
      if {$distance < $best_gap} {
        set best $at
        set best_gap $distance
      }
    }
    set item [lindex $items $best]
    lappend order [lindex $item 1]
    set here [lindex $item 0]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc centre_of {places} {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0] / [llength $places]}]
    set y [expr {$y + [lindex $place 1] / [llength $places]}]
  }
  list $x $y
}

# A run's units (a flop, or a synchronizer pair) in leaf order, from the given place.
proc order_run {pieces start} {
  set leaves [dict create]
  foreach unit $pieces {
    dict lappend leaves [leaf_of [lindex $unit 0]] $unit
  }
  set groups {}
  dict for {leaf members} $leaves {
    lappend groups [list [centre_of [lmap unit $members { place_of [lindex $unit 0] }]] $members]
  }
  set order {}
  set here $start
  foreach members [nearest_walk $start $groups] {
    set items [lmap unit $members { list [place_of [lindex $unit 0]] $unit }]
    foreach unit [nearest_walk $here $items] {
      lappend order $unit
      set here [place_of [lindex $unit end]]
    }
  }
  return $order
}

# CHAINS AS STITCHED
set chains [dict create]
set domain [dict create]
set channel [open $build/scan_chains.stitched.txt]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 0 || [lindex $line 1] ne "flop"} continue
  lassign $line chain kind name clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: no flop $name"
  }
  dict lappend chains $chain $inst
  dict set domain $inst $clock
}
close $channel

# SPARE FLOPS
# Each spare flop joins a chain with a run of its own clock, next to its nearest flop of that
# clock, while the chain is short of the common length; the flops left over go one each to the
# chains that may take one more, so that the lengths still differ by at most one. The eight bank
# spares lie beside chain 5 alone, so the spare that loses most by not joining its nearest chain
# chooses first.
set stitched [dict create]
dict for {chain members} $chains {
  foreach member $members {
    if {[dict exists $stitched $member]} {
      error "scan order: [$member getName] stands twice in the chains"
    }
    dict set stitched $member $chain
  }
}
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"
      && ![dict exists $stitched $inst]} {
    lappend spares $inst
  }
}
set total [llength $spares]
dict for {chain members} $chains {
  incr total [llength $members]
}
set length [expr {$total / [dict size $chains]}]
set longer [expr {$total % [dict size $chains]}]

# Nearest flop of the spare's clock in each chain, off the chain's ends and first stages.
set choices {}
foreach spare $spares {
  set clock [get_name [lindex [get_property [get_pins [$spare getName]/CLK] clocks] 0]]
  dict set domain $spare $clock
  set near {}
  dict for {chain members} $chains {
    set best_gap 1e30
    set best_at -1
    for {set at 1} {$at < [llength $members] - 1} {incr at} {
      set member [lindex $members $at]
      if {[dict get $domain $member] ne $clock || [first_stage $member]} continue
      set distance [gap [place_of $spare] [place_of $member]]
      if {$distance < $best_gap} {
        set best_gap $distance
        set best_at $at
      }
    }
    if {$best_at >= 0} {
      lappend near [list $best_gap $chain [lindex $members $best_at]]
    }
  }
  set near [lsort -real -index 0 $near]
  set regret [expr {[llength $near] > 1 ? [lindex $near 1 0] - [lindex $near 0 0] : 1e30}]
  lappend choices [list $regret $spare $near]
}

# The spare that loses most by not joining its nearest chain chooses first.
set joined [dict create]
foreach pass {common longer} {
  foreach choice [lsort -real -decreasing -index 0 $choices] {
    lassign $choice regret spare near
    if {[dict exists $joined $spare]} continue
    foreach option $near {
      lassign $option distance chain after
      set members [dict get $chains $chain]
      if {$pass eq "common" && [llength $members] >= $length} continue
      if {$pass eq "longer" && ([llength $members] != $length || $longer == 0)} continue
      if {$pass eq "longer"} {
        incr longer -1
      }
      set at [lsearch -exact $members $after]
      dict set chains $chain [linsert $members [expr {$at + 1}] $spare]
      dict set joined $spare $chain
      break
    }
  }
}
if {[dict size $joined] != [llength $spares]} {
  error "scan order: [expr {[llength $spares] - [dict size $joined]}] spare flops found no chain"
}
puts "scan order: [llength $spares] spare flops joined the chains, lengths\
  [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]"

# CHAIN ENDS
# The first and last flops of each chain are port registers of the scan ports, and the port
# skew counts their clock arrival from the mean of all registers: the end of one chain stood
# 0.245 ns late at ss behind a template-store gate in a trial (e26). Each chain's ends move to
# the ungated flops of core_clk nearest the mean arrival on the built tree, within 200 um of the
# old ends so that the scan ports' wires stay short, or 600 um where an old end is gated and no
# ungated flop is nearer; synchronizer stages stay inside the chains.
set ::clock_tree_built 1
reread_constraints
estimate_parasitics -placement
set_mode func
proc arrival {inst} {
  set value [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  if {$value eq ""} {
    error "scan order: no clock arrival at [$inst getName]"
  }
  return $value
}
set sum 0.0
set count 0
dict for {chain members} $chains {
  foreach member $members {
    if {[dict get $domain $member] eq "core_clk"} {
      set sum [expr {$sum + [arrival $member]}]
      incr count
    }
  }
}
set mean [expr {$sum / $count}]

# Behind a clock gate a flop's branch is routed round more of the field than the estimate sees:
# a template-store flop taken as a chain end in a trial (e29) read 0.26 ns late at sign-off.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc end_flop {members old} {
  global domain mean
  set best $old
  set best_offset [expr {abs([arrival $old] - $mean) + 1.0 * [gated $old]}]
  foreach reach {200 600} {
    foreach member $members {
      if {[dict get $domain $member] ne "core_clk" || [gated $member]} continue
      if {[regexp {(first|second)_stage} [$member getName]]} continue
      if {[gap [place_of $member] [place_of $old]] > $reach} continue
      set offset [expr {abs([arrival $member] - $mean)}]
      if {$offset < $best_offset} {
        set best $member
        set best_offset $offset
      }
    }
    if {![gated $best]} break
  }
  return $best
}

proc port_net {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan order: no net on $port_name"
  }
  $port getNet
}

set ends [dict create]
set moved_ends 0
dict for {chain members} $chains {
  set old_first [lindex $members 0]
  set old_last [lindex $members end]
  set first [end_flop [lrange $members 1 end-1] $old_first]
  set last [end_flop [lrange $members 1 end-1] $old_last]
  if {$first eq $last} {
    set last $old_last
  }
  puts [format "scan order: chain %s ends %+.3f and %+.3f ns from the mean, were %+.3f and %+.3f" \
    $chain [expr {[arrival $first] - $mean}] [expr {[arrival $last] - $mean}] \
    [expr {[arrival $old_first] - $mean}] [expr {[arrival $old_last] - $mean}]]
  dict set ends $chain [list $first $last $old_first $old_last]
  incr moved_ends [expr {($first ne $old_first) + ($last ne $old_last)}]
}
puts "scan order: $moved_ends chain ends moved"

# NEW ORDER
set links_before 0
set links_after 0
set new_chains [dict create]
dict for {chain members} $chains {
  set previous ""
  foreach member $members {
    if {$previous ne "" && [leaf_of $previous] ne [leaf_of $member]} {
      incr links_before
    }
    set previous $member
  }

  # Units: a first stage takes its second stage along.
  set pieces {}
  for {set at 0} {$at < [llength $members]} {incr at} {
    set member [lindex $members $at]
    if {[first_stage $member]} {
      incr at
      lappend pieces [list $member [lindex $members $at]]
    } else {
      lappend pieces [list $member]
    }
  }

  lassign [dict get $ends $chain] first_flop last_flop
  set first [list $first_flop]
  set last [list $last_flop]
  set middle {}
  foreach unit $pieces {
    if {$unit ne $first && $unit ne $last} {
      lappend middle $unit
    }
  }
  set runs {}
  set run {}
  set run_clock ""
  foreach unit $middle {
    set clock [dict get $domain [lindex $unit 0]]
    if {$clock ne $run_clock && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    set run_clock $clock
    lappend run $unit
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  set order [list $first]
  set here [place_of [lindex $first end]]
  foreach run $runs {
    set placed [order_run $run $here]
    lappend order {*}$placed
    set here [place_of [lindex [lindex $placed end] end]]
  }
  lappend order $last
  set flat [concat {*}$order]
  if {[llength $flat] != [llength $members] || [lsort $flat] ne [lsort $members]} {
    error "scan order: chain $chain lost or gained flops"
  }
  set previous ""
  foreach member $flat {
    if {$previous ne "" && [leaf_of $previous] ne [leaf_of $member]} {
      incr links_after
    }
    set previous $member
  }
  dict set new_chains $chain $flat
}
puts "scan order: links between two leaves, $links_before before and $links_after after"

proc q_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_Q"]
    $iterm connect $net
  }
  return $net
}

# RESTITCH
# Every scan data pin but the first of each chain loses its net, and the old lockup latches go.
# A repair buffer left with no load on a shift net goes too, back to the flop's own output net.
foreach inst [$block getInsts] {
  if {[string match scan_lockup_* [$inst getName]]} {
    set net [[$inst findITerm Q] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
set freed {}

# The scan input's net goes to the new first flop, and the scan output's buffer takes the new
# last flop's output; what fed the old ends is swept below.
dict for {chain flops} $ends {
  lassign $flops first last old_first old_last
  if {$first ne $old_first} {
    set net [port_net "scan_in\[$chain\]"]
    set input_net [[$old_first findITerm SCD] getNet]
    if {$input_net eq "NULL"} {
      error "scan order: chain $chain has no scan input net at its first flop"
    }
    [$old_first findITerm SCD] disconnect
    set iterm [$first findITerm SCD]
    if {[$iterm getNet] ne "NULL"} {
      lappend freed [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $input_net
  }
  if {$last ne $old_last} {
    set net [port_net "scan_out\[$chain\]"]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      error "scan order: the scan output of chain $chain has no buffer"
    }
    set input [$driver findITerm A]
    lappend freed [$input getNet]
    $input disconnect
    $input connect [q_net $last]
  }
}

dict for {chain members} $new_chains {
  foreach member [lrange $members 1 end] {
    set iterm [$member findITerm SCD]
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend freed $net
    }
  }
}
set swept 0
while {[llength $freed] > 0} {
  set freed [lassign $freed net]
  if {[catch {$net getName}]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} continue
  if {$driver ne "" && [regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} [[$driver getMaster] getName]]
      && ![string match spare_* [$driver getName]]} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr swept
    if {$input ne "NULL"} {
      lappend freed $input
    }
  } elseif {$driver eq ""} {
    odb::dbNet_destroy $net
  }
}
puts "scan order: $swept buffers without a load removed"


set latches 0
set report [open $build/scan_chains.txt w]
dict for {chain members} $new_chains {
  set previous ""
  foreach flop $members {
    if {$previous ne ""} {
      set net [q_net $previous]
      if {[dict get $domain $previous] ne [dict get $domain $flop]} {
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_Q"]
        [$latch findITerm Q] connect $net
        puts $report "$chain latch [$latch getName]"
        incr latches
      }
      [$flop findITerm SCD] connect $net
    }
    puts $report "$chain flop [$flop getName] [dict get $domain $flop]"
    set previous $flop
  }
}
close $report
puts "scan order: [dict size $new_chains] chains restitched, $latches lockup latches"
