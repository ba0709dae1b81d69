read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
source flow/setup.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc check {ok text} {
  global failures
  if {!$ok} {
    puts "FLOORPLAN FAIL: $text"
    incr failures
  }
}

# A placement target that stands in signoff/pending under its key, with the outline's key prefix,
# is printed as open with its figure and does not fail the check; every other miss does.
set open_targets [dict create]
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^([a-z_]+)\s+(.*)$} $line -> key reason]} {
      dict set open_targets $key $reason
    }
  }
  close $channel
}
proc check_target {ok text key} {
  global open_targets
  set key "$::env(TREE_TARGET_KEYS)$key"
  if {!$ok && [dict exists $open_targets $key]} {
    puts "FLOORPLAN OPEN: $text (signoff/pending $key)"
    return
  }
  check $ok $text
}
proc um {value} {
  global units
  expr {double($value) / $units}
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
set aspect $::env(FLOORPLAN_ASPECT)
check [expr {abs($ratio - $aspect) < 0.002}] [format "die is %.4f:1, not %s:1" $ratio $aspect]
foreach {side gap} [list west [um [expr {[$core xMin] - [$die xMin]}]] east [um [expr {[$die xMax] - [$core xMax]}]] \
    south [um [expr {[$core yMin] - [$die yMin]}]] north [um [expr {[$die yMax] - [$core yMax]}]]] {
  check [expr {$gap >= 28 && $gap <= 40}] [format "ring margin on the %s is %.1f um, not about 30" $side $gap]
}

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100 * $used / ([um [$core dx]] * [um [$core dy]])}]
lassign $::env(FLOORPLAN_UTILIZATION) least most
check [expr {$utilization >= $least && $utilization <= $most}] \
  [format "utilization is %.1f%%, not within %s to %s%%" $utilization $least $most]

# MACROS
# Accumulators in two rows of four, bank b in column b, north row R0 and south row MX, with the
# central channel between them and vertical channels between the columns, each within 10 um of
# its planned width. The other SRAMs R0.
set accumulators {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {^u_bank(\d)\.u_acc_([ns])\.u_macro$} $name -> bank side]} {
    dict set accumulators $bank $side $inst
    set wanted [expr {$side eq "n" ? "R0" : "MX"}]
  } else {
    set wanted R0
  }
  check [expr {[$inst getOrient] eq $wanted}] "macro $name is [$inst getOrient], not $wanted"
}
check [expr {[dict size $accumulators] == 4}] "found [dict size $accumulators] banks of accumulators, not 4"
for {set bank 0} {$bank < [dict size $accumulators]} {incr bank} {
  set north [[dict get $accumulators $bank n] getBBox]
  set south [[dict get $accumulators $bank s] getBBox]
  set channel [um [expr {[$north yMin] - [$south yMax]}]]
  check [expr {$channel >= 225 && $channel <= 275}] [format "central channel at bank %d is %.1f um, not about 250" $bank $channel]
  check [expr {[$north xMin] == [$south xMin]}] "bank $bank's macros are not in one column"
  check [expr {[um [expr {[$die yMax] - [$north yMax]}]] < 120}] "bank $bank's north macro is not at the north of the core"
  if {$bank > 0} {
    set west [[dict get $accumulators [expr {$bank - 1}] n] getBBox]
    set gap [um [expr {[$north xMin] - [$west xMax]}]]
    set planned [lindex $::env(FIELD_CHANNELS) $bank-1]
    check [expr {abs($gap - $planned) <= 10}] [format "channel west of bank %d is %.1f um, not about %s" $bank $gap $planned]
  }
}
if {[dict size $accumulators] == 4} {
  foreach gap [list [um [expr {[[[dict get $accumulators 0 n] getBBox] xMin] - [$core xMin]}]] \
      [um [expr {[$core xMax] - [[[dict get $accumulators 3 n] getBBox] xMax]}]]] {
    check [expr {$gap >= $::env(FIELD_EDGE_CHANNEL)}] \
      [format "an outer channel is %.1f um, under %s" $gap $::env(FIELD_EDGE_CHANNEL)]
  }
}

# LOGIC REGION
# The map SRAM is centred under its inner vertical channel, and the score SRAM stands west of it
# with room for the selector between them. Both lie below the south channel.
set map_sram [$block findInst u_frontend.u_map_sram.u_macro]
set score_sram [$block findInst u_correlator.u_score_sram.u_macro]
if {$map_sram eq "NULL" || $score_sram eq "NULL" || [dict size $accumulators] != 4} {
  check 0 "the map SRAM, the score SRAM or the accumulator field is missing"
} else {
  set map_box [$map_sram getBBox]
  set score_box [$score_sram getBBox]
  set east_bank $::env(MAP_CHANNEL)
  set channel_middle [um [expr {([[[dict get $accumulators [expr {$east_bank - 1}] s] getBBox] xMax] \
    + [[[dict get $accumulators $east_bank s] getBBox] xMin]) / 2}]]
  set map_middle [um [expr {([$map_box xMin] + [$map_box xMax]) / 2}]]
  check [expr {abs($map_middle - $channel_middle) <= 10}] \
    [format "map SRAM is centred at x = %.1f um, not under channel %d at %.1f um" $map_middle $east_bank $channel_middle]
  set gap [um [expr {[$map_box xMin] - [$score_box xMax]}]]
  check [expr {$gap >= 100}] [format "score SRAM ends %.1f um west of the map SRAM, not 100 um or more" $gap]
  set south_row [um [[[dict get $accumulators 0 s] getBBox] yMin]]
  foreach inst [list $map_sram $score_sram] {
    check [expr {[um [[$inst getBBox] yMax]] <= $south_row - 50}] "macro [$inst getName] is not in the logic region"
  }
}

# FRONT END
# The mean place of the front end's registers lies within 400 um of the pixel pins.
set pin_x 0.0
set pin_y 0.0
set pins 0
foreach bterm [$block getBTerms] {
  if {![string match pix_* [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {$pin_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set pin_y [expr {$pin_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr pins
}
set cell_x 0.0
set cell_y 0.0
set cells 0
foreach inst [$block getInsts] {
  if {![string match u_frontend.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set cell_x [expr {$cell_x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set cell_y [expr {$cell_y + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr cells
}
set distance -1
if {$pins == 0 || $cells == 0} {
  check 0 "found $pins pixel pins and $cells front end cells"
} else {
  set distance [expr {hypot($cell_x / $cells - $pin_x / $pins, $cell_y / $cells - $pin_y / $pins)}]
  check [expr {$distance <= 400}] [format "front end lies %.0f um from the pixel pins, not within 400 um" $distance]
}

# ROOM FOR THE SATURATING CHANGE
# Within 50 um of each bank's sum register at least 2,000 sites are free and at most 40% of the
# row area is used, so that the change's gates and flag flop can be placed beside it.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
proc overlap {box left bottom right top} {
  set width [expr {min([$box xMax], $right) - max([$box xMin], $left)}]
  set height [expr {min([$box yMax], $top) - max([$box yMin], $bottom)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {50 * $units}]
set rooms {}
for {set bank 0} {$bank < 4} {incr bank} {
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  set sums 0
  foreach inst [$block getInsts] {
    if {![string match u_bank$bank.sum_value* [$inst getName]]} continue
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin] - $reach)}]
    set bottom [expr {min($bottom, [$box yMin] - $reach)}]
    set right [expr {max($right, [$box xMax] + $reach)}]
    set top [expr {max($top, [$box yMax] + $reach)}]
    incr sums
  }
  if {$sums != 32} {
    check 0 "bank $bank has $sums sum register bits, not 32"
    continue
  }
  set rows_area 0.0
  foreach box $row_boxes {
    set rows_area [expr {$rows_area + [overlap $box $left $bottom $right $top]}]
  }
  set used_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set used_area [expr {$used_area + [overlap [$inst getBBox] $left $bottom $right $top]}]
  }
  set free [expr {max(0, round(($rows_area - $used_area) / $site / $row_height))}]
  set density [expr {$rows_area > 0 ? 100 * $used_area / $rows_area : 100}]
  lappend rooms [format "bank %d %d sites %.0f%%" $bank $free $density]
  check [expr {$free >= 2000 && $density <= 40}] \
    [format "bank %d's sum register has %d free sites and %.0f%% density within 50 um" $bank $free $density]
}

# TEMPLATE STORE
# The template store's flops stand together on the side of the map SRAM that the outline plans:
# north of it, or west of it in the selector's gap. Round the SRAM's south-west corner its gated
# words took clock branches of up to 987 um and held core_clk's latest sink (release 1.2).
set map_box [[$block findInst u_frontend.u_map_sram.u_macro] getBBox]
set score_box [[$block findInst u_correlator.u_score_sram.u_macro] getBBox]
set store_side $::env(STORE_SIDE)
set store_flops 0
set placed 0
foreach inst [$block getInsts] {
  if {![string match u_template_store.* [$inst getName]] || [$inst findITerm Q] eq "NULL"} continue
  incr store_flops
  lassign [$inst getLocation] x y
  if {$store_side eq "north"} {
    incr placed [expr {$y >= [$map_box yMax]}]
  } elseif {$store_side eq "west"} {
    incr placed [expr {$x >= [$score_box xMax] && $x < [$map_box xMin]}]
  }
}
check [expr {$store_flops > 0}] "no template-store flop is placed"
check_target [expr {$placed >= 0.95 * $store_flops}] \
  "$placed of $store_flops template-store flops lie $store_side of the map SRAM, not 95%" template_store_side

# KEEP-OUTS
# No cell within the halo of a macro, and the read-data channels keep their soft blockages.
set halo [expr {round(5 * $units) - 1}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set crowding 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo
        && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      incr crowding
      if {$crowding <= 5} {
        check 0 "cell [$inst getName] lies within 5 um of a macro"
      }
    }
  }
}
set soft 0
foreach blockage [$block getBlockages] {
  incr soft [$blockage isSoft]
}
check [expr {$soft >= 10}] "only $soft soft blockages over the channels"

# PINS
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
set central_low [[dict get $accumulators 0 s] getBBox]
set central_high [[dict get $accumulators 0 n] getBBox]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  switch -glob $name {
    pix_* { set wanted west }
    fs_out* { set wanted east }
    fs_* { set wanted west }
    default { set wanted south }
  }
  set side [side_of $bterm]
  check [expr {$side eq $wanted}] "pin $name is on the $side edge, not the $wanted"
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[string match fs_* $name]} {
    check [expr {[$box yMin] > [$central_low yMax] && [$box yMax] < [$central_high yMin]}] \
      "pin $name is not at the height of the central channel"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      check [expr {$layer in {met1 met2 met3 met4}}] "pin $name is on $layer, above met4"
    }
  }
}

# ROUTING LAYERS
# The placed layout has no wires yet; the routed one is held to met4 by the layout target check.
check [expr {$signal_layers eq "met1-met4"}] "the flow routes signals on $signal_layers, not met1-met4"

# SCAN CHAINS
# Each chain is followed from its scan input through scan data pins and lockup latches to its scan
# output. The clock of a flop is found by walking its clock net back through buffers and gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    set ports [$net getBTerms]
    if {[llength $ports]} { return [[lindex $ports 0] getName] }
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} { return "" }
  }
  return ""
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# What a chain net feeds: scan data pins, lockup latches and ports, also behind the buffers and
# pairs of inverters that placement and repair may have put on it.
proc chain_loads {net} {
  set found {}
  set nets [list $net 0]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set further {}
    foreach {net inverted} $nets {
      if {$net eq ""} continue
      foreach bterm [$net getBTerms] {
        lappend found port [$bterm getName] $inverted
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
          lappend found inst $inst $inverted
        } elseif {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
          lappend further [output_of $inst] $inverted
        } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
          lappend further [output_of $inst] [expr {!$inverted}]
        }
      }
    }
    set nets $further
  }
  return $found
}
# The spare flops join the chains behind the clock tree, so the placed chains hold the others.
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  incr flop_count [expr {[$inst findITerm SCD] ne "NULL"}]
}
set lengths {}
set seen 0
for {set chain 0} {$chain < 6} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$bterm eq "NULL" || $out eq "NULL" || [$bterm getNet] eq "NULL"} {
    check 0 "chain $chain has no scan ports"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set last ""
  set ending {}
  while {1} {
    set loads [chain_loads $net]
    set next {}
    set ending {}
    foreach {kind object inverted} $loads {
      if {$kind eq "inst"} {
        lappend next $object
      } elseif {[string match scan_out* $object]} {
        lappend ending $object
      } else {
        continue
      }
      check [expr {!$inverted}] "chain $chain is inverted before [expr {$kind eq "inst" ? [$object getName] : $object}]"
    }
    if {[llength $next] != 1} {
      check [expr {[llength $next] == 0}] "chain $chain forks at [$net getName]"
      break
    }
    set inst [lindex $next 0]
    if {[string match scan_lockup_* [$inst getName]]} {
      check [expr {$previous ne "" && [clock_root [$inst findITerm GATE_N]] eq [clock_root [$previous findITerm CLK]]}] \
        "lockup latch [$inst getName] is not on the clock of the flop before it"
    } else {
      if {$previous ne "" && ![string match scan_lockup_* [$last getName]]} {
        check [expr {[clock_root [$inst findITerm CLK]] eq [clock_root [$previous findITerm CLK]]}] \
          "chain $chain changes clock at [$inst getName] without a lockup latch"
      }
      set previous $inst
      incr length
    }
    set last $inst
    set net [[$inst findITerm Q] getNet]
    if {$length > $flop_count} {
      check 0 "chain $chain loops"
      break
    }
  }
  check [expr {$ending eq [list "scan_out\[$chain\]"]}] "chain $chain ends on {$ending}, not scan_out\[$chain\]"
  check [expr {$previous eq "" || ![regexp {(^|\.)first_stage(\[\d+\])?\$} [$previous getName]]}] \
    "chain $chain ends on a synchronizer's first stage"
  lappend lengths $length
  incr seen $length
}
if {[llength $lengths]} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check [expr {[llength $lengths] == 6 && $spread <= 1}] "chains are $lengths flops long, not balanced within one"
}
check [expr {$seen == $flop_count}] "the chains hold $seen of $flop_count scan flops"

puts [format "floorplan: die %.1f x %.1f um (%.4f:1), utilization %.1f%%, chains %s" \
  [um [$die dx]] [um [$die dy]] $ratio $utilization $lengths]
puts [format "floorplan: front end %.0f um from the pixel pins; room beside the sum registers: %s" $distance [join $rooms {, }]]
if {$failures} {
  puts "FLOORPLAN FAIL: $failures problems in $::env(CHECK_DEF)"
  exit 1
}
puts "FLOORPLAN PASS: $::env(CHECK_DEF)"
