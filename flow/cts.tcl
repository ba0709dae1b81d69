source flow/setup.tcl
open_stage 3_4_place

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  global units
  return [expr {double($value) / $units}]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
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

# CLOCK TREE
# One tree for each clock pin; gated registers and SRAM ports hang behind their clock gates, which
# the builder balances with the free branches.
# Sign-off holds register clock pins to 150 ps at the typical corner. The tool include hands that
# limit to the tree builder for the sinks alone (CTS_ARGS). Held on every clock path instead, it
# spaced the trunk repeaters about 350 um apart, and fs_clk took ten levels for 139 sinks.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  {*}$::env(CTS_ARGS)
repair_clock_nets
source flow/scan_order.tcl
detailed_placement

# The spare flops now hang on their leaves and are kept from every later repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 4_1_cts
