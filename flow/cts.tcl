source flow/setup.tcl
open_stage 3_4_place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The net that a clock gate drives, and whether it ends at a macro's clock pin.
proc gated_net {gate} {
  return [[$gate findITerm GCLK] getNet]
}

proc clocks_macro {gate} {
  foreach iterm [[gated_net $gate] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}

# FLOORPLAN
# The trunk follows the channels that the floorplan keeps: the strip under the score SRAM, the gap
# between the score and map SRAMs, the south channel under the field, the vertical channels
# between the accumulator columns and the central channel.
set core [$block getCoreArea]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set columns {}
foreach inst [$block getInsts] {
  if {![regexp {^u_bank(\d)\.u_acc_([ns])\.u_macro$} [$inst getName] -> bank side]} continue
  set box [$inst getBBox]
  dict set columns $bank [list [microns [$box xMin]] [microns [$box xMax]]]
  if {$side eq "s"} {
    set south_bottom [microns [$box yMin]]
    set south_top [microns [$box yMax]]
  } else {
    set north_bottom [microns [$box yMin]]
    set north_top [microns [$box yMax]]
  }
}
set score_box [[$block findInst u_correlator.u_score_sram.u_macro] getBBox]
set channel_y [expr {($south_top + $north_bottom) / 2}]
set crossing_y [expr {$south_bottom - 35}]
set logic_top [expr {$south_bottom - 90}]
set strip_y [expr {$core_bottom + 120}]
lassign [pin_xy [lindex [[$block findBTerm core_clk] getBPins] 0]] pin_x pin_y
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Vertical channels: west of column 0, between the columns, east of column 3.
set gaps [list [expr {[lindex [dict get $columns 0] 0] - 60}]]
for {set bank 1} {$bank < 4} {incr bank} {
  lappend gaps [expr {([lindex [dict get $columns [expr {$bank - 1}]] 1] + [lindex [dict get $columns $bank] 0]) / 2}]
}
lappend gaps [expr {([lindex [dict get $columns 3] 1] + $core_right) / 2}]

# PORT GATES
# Each SRAM port's clock gate stands beside the macro pin that it clocks: the write gates in the
# vertical channels beside the macros' west edges, the read gates of the north row in the north
# channel and those of the south row and of the logic SRAMs beyond the far edges.
foreach gate $clock_gates {
  if {![clocks_macro $gate]} continue
  foreach iterm [[gated_net $gate] getITerms] {
    set macro [$iterm getInst]
    if {[[$macro getMaster] isBlock]} break
  }
  lassign [pin_xy $iterm] x y
  set box [$macro getBBox]
  if {abs($x - [microns [$box xMin]]) < 2} {
    set x [expr {$x - 12}]
  } elseif {abs($y - [microns [$box yMax]]) < 2} {
    set y [expr {$y + 7}]
  } else {
    set y [expr {$y - 9}]
  }
  place_inst -name [$gate getName] -location [list $x $y]
}

# ROW GATES
# Every other clock gate stands at the centre of the registers that it clocks, so that its net
# takes one level of buffers.
foreach gate $clock_gates {
  if {[clocks_macro $gate]} continue
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [[gated_net $gate] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count > 0} {
    place_inst -name [$gate getName] -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
}
detailed_placement

# GROUPS
# Splits {item x y} lists at the median of the wider axis until no part holds more than limit
# items or spans more than span um.
proc bisect {items limit {span 1e9}} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lsort -real [lmap item $items { lindex $item 1 }]]
  set ys [lsort -real [lmap item $items { lindex $item 2 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $items] <= $limit && $width + $height <= $span || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $sorted $half end] $limit $span]]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# The sinks of the core clock by region: the logic region under the field, the central channel
# with the write gates beside it, and the read gates on the field's far edges.
set logic_sinks {}
set channel_sinks {}
set edge_sinks {}
foreach iterm [[$block findNet core_clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [pin_xy $iterm] x y
  set item [list [sta_pin $iterm] $x $y]
  set inst [$iterm getInst]
  if {[string match *sdlclkp* [[$inst getMaster] getName]] && [clocks_macro $inst] \
      && ($y > $north_top || ($y < $south_bottom && $y > $logic_top + 50))} {
    lappend edge_sinks [list $item]
  } elseif {$y > $south_bottom} {
    lappend channel_sinks $item
  } else {
    lappend logic_sinks $item
  }
}
set logic_groups [bisect $logic_sinks 120]
set channel_groups [bisect $channel_sinks 80]

# TRUNK
# Nodes of clkbuf_16 stages: name, x, y, parent. Taps join the nearest node of their region.
set nodes [dict create]
proc node {name x y parent} {
  global nodes
  dict set nodes $name [list $x $y $parent]
}
node root $pin_x [expr {$core_bottom + 25}] ""
node strip [expr {[microns [$score_box xMin]] - 190}] $strip_y root
node spine $pin_x $logic_top root
node feed [expr {$pin_x + 30}] $crossing_y root
node east [lindex $gaps 4] $strip_y root
for {set gap 1} {$gap <= 4} {incr gap} {
  set parent [expr {$gap == 4 ? "east" : "feed"}]
  node crossing$gap [lindex $gaps $gap] $crossing_y $parent
  node hub$gap [lindex $gaps $gap] $channel_y crossing$gap
}

proc nearest {x y names} {
  global nodes
  set best ""
  set best_distance 1e12
  foreach name $names {
    lassign [dict get $nodes $name] node_x node_y
    set distance [expr {abs($x - $node_x) + abs($y - $node_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set taps {}
foreach group $logic_groups {
  lassign [centroid $group] x y
  lappend taps [list $x $y [nearest $x $y {root strip spine}] $group]
}
foreach group $channel_groups {
  lassign [centroid $group] x y
  lappend taps [list $x $channel_y [nearest $x $channel_y {hub1 hub2 hub3 hub4}] $group]
}
foreach group $edge_sinks {
  lassign [centroid $group] x y
  if {$y > $north_top} {
    set parent [nearest $x $channel_y {hub1 hub2 hub3 hub4 crossing4}]
  } else {
    set parent [nearest $x $crossing_y {crossing1 crossing2 crossing3 crossing4}]
  }
  lappend taps [list $x $y $parent $group]
}
puts "cts: [llength $taps] taps on the core clock trunk"

# A stage drives at most this much wire, and a longer way gets repeaters.
set stage_reach 800
set trunk_cells {}
set tap_cells {}

# Inserts repeaters from a driven pin list toward a point and returns the new pin list.
proc reach_toward {pins from_x from_y to_x to_y name} {
  global stage_reach clock_buffer trunk_cells
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {int(ceil($length / double($stage_reach))) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set step [expr {$length * $index / ($count + 1.0)}]
    set rise [expr {abs($to_y - $from_y)}]
    if {$step <= $rise} {
      set x $from_x
      set y [expr {$from_y + ($to_y > $from_y ? $step : -$step)}]
    } else {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * ($step - $rise)}]
      set y $to_y
    }
    set repeater [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $x $y] \
      -buffer_name ${name}_repeater -net_name ${name}_repeater -load_pins_on_diff_nets]
    lappend trunk_cells $repeater
    set pins [list [get_pins [get_full_name $repeater]/A]]
  }
  return $pins
}

# Builds a node's stages from its children up and returns {pin wire} pairs for its parent.
proc build_node {name} {
  global nodes taps clock_buffer trunk_cells tap_cells stage_reach
  lassign [dict get $nodes $name] x y
  set loads {}
  dict for {child fields} $nodes {
    if {[lindex $fields 2] eq $name} {
      set loads [concat $loads [build_node $child]]
    }
  }
  foreach tap $taps {
    lassign $tap tap_x tap_y parent group
    if {$parent ne $name} continue
    set pins [lmap item $group { lindex $item 0 }]
    set cell [insert_buffer -buffer_cell $clock_buffer -load_pins $pins -location [list $tap_x $tap_y] \
      -buffer_name clock_tap -net_name clock_tap -load_pins_on_diff_nets]
    lappend tap_cells $cell
    set input [list [get_pins [get_full_name $cell]/A]]
    set input [reach_toward $input $tap_x $tap_y $x $y tap]
    set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    lappend loads [list [lindex $input 0] [expr {min($length, $stage_reach)}]]
  }
  # Each stage at the node drives at most three ways and the stage reach in wire.
  set groups {}
  set group {}
  set wire 0
  foreach load [lsort -real -decreasing -index 1 $loads] {
    lassign $load pin length
    if {[llength $group] > 0 && ($wire + $length > 1.1 * $stage_reach || [llength $group] >= 3)} {
      lappend groups $group
      set group {}
      set wire 0
    }
    lappend group $pin
    set wire [expr {$wire + $length}]
  }
  lappend groups $group
  set inputs {}
  set offset 0
  foreach group $groups {
    set cell [insert_buffer -buffer_cell $clock_buffer -load_pins $group -location [list [expr {$x + $offset}] $y] \
      -buffer_name clock_$name -net_name clock_$name -load_pins_on_diff_nets]
    lappend trunk_cells $cell
    lappend inputs [get_pins [get_full_name $cell]/A]
    set offset [expr {$offset + 8}]
  }
  set parent [lindex [dict get $nodes $name] 2]
  if {$parent eq ""} {
    return {}
  }
  lassign [dict get $nodes $parent] parent_x parent_y
  set length [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
  set inputs [reach_toward $inputs $x $y $parent_x $parent_y $name]
  return [lmap pin $inputs { list $pin [expr {min($length, $stage_reach)}] }]
}
build_node root

# The clock pin drives one stage, which feeds the root's stages beside it.
set root_inputs {}
foreach cell $trunk_cells {
  if {[string match clock_root* [get_full_name $cell]]} {
    lappend root_inputs [get_pins [get_full_name $cell]/A]
  }
}
lappend trunk_cells [insert_buffer -buffer_cell $clock_buffer -load_pins $root_inputs \
  -location [list $pin_x [expr {$core_bottom + 8}]] -buffer_name clock_pin -net_name clock_pin \
  -load_pins_on_diff_nets]
puts "cts: [llength $trunk_cells] trunk stages"

# LEAVES
# Under each tap the plain registers share leaves (clkbuf_8) of at most 16 pins within 150 um, and
# the leaves and SRAM port gates share middle stages (clkbuf_8 too) of at most eight. Row gates
# share middle stages of at most eight within 300 um. Where a tap feeds row gates, whose registers lie a gate and the tree
# builder's levels below it, the other way takes a second middle stage.
set leaf_buffer sky130_fd_sc_hd__clkbuf_8
set leaf_pins 16
set leaf_span 150
set leaves 0
set middles 0
proc add_stages {items limit span name {cell sky130_fd_sc_hd__clkbuf_16}} {
  global middles
  set result {}
  foreach cluster [bisect $items $limit $span] {
    lassign [centroid $cluster] x y
    set stage [insert_buffer -buffer_cell $cell -load_pins [lmap item $cluster { lindex $item 0 }] \
      -location [list $x $y] -buffer_name clock_$name -net_name clock_$name -load_pins_on_diff_nets]
    lappend result [list [get_pins [get_full_name $stage]/A] $x $y]
  }
  return $result
}
foreach tap $tap_cells {
  set net [[[$block findInst [get_full_name $tap]] findITerm X] getNet]
  set level {}
  set registers {}
  set row_gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [pin_xy $iterm] x y
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
      lappend registers [list [sta_pin $iterm] $x $y]
    } elseif {[clocks_macro $inst]} {
      lappend level [list [sta_pin $iterm] $x $y]
    } else {
      lappend row_gates [list [sta_pin $iterm] $x $y]
    }
  }
  if {[llength $row_gates] > 0} {
    incr middles [llength [add_stages $row_gates 8 300 middle $leaf_buffer]]
  }
  set new_leaves [add_stages $registers $leaf_pins $leaf_span leaf $leaf_buffer]
  incr leaves [llength $new_leaves]
  set level [concat $level $new_leaves]
  if {[llength $level] > 8 || ([llength $row_gates] > 0 && [llength $level] > 0)} {
    set level [add_stages $level 8 400 middle $leaf_buffer]
    incr middles [llength $level]
  }
  if {[llength $row_gates] > 0 && [llength $level] > 0} {
    set level [add_stages $level 8 800 middle $leaf_buffer]
    incr middles [llength $level]
  }
}
puts "cts: $leaves leaves, $middles middle stages"

# GATED NETS, PASS-THROUGH AND REGISTER CLOCKS
# The tree builder takes the nets behind the row gates, and the fs_clk and reg_clk trees. Sign-off
# holds register clock pins to 150 ps at the typical corner. The tool include hands that limit to
# the tree builder for the sinks alone (CTS_ARGS).
set built_nets {fs_clk reg_clk}
foreach gate $clock_gates {
  if {![clocks_macro $gate]} {
    lappend built_nets [[gated_net $gate] getName]
  }
}
foreach cell [concat $trunk_cells $tap_cells] {
  set_dont_touch $cell
}
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets $built_nets \
  {*}$::env(CTS_ARGS)
detailed_placement

save_stage 4_1_cts
