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

# SRAM WRITE CLOCKS
# The builder balances each accumulator SRAM's write gate as a sink of its own beside the macro,
# where the tree is shallow: in release 1.3 the write clock reached the macro about 1 ns before
# the bank registers that launch its write data, and the write data of banks 0 and 1 read -0.94
# and -0.80 ns at 85 MHz on the saturating layout, the skew being the largest part after the
# clamp (run record r16). Each write gate therefore takes its clock from the leaf of its bank's
# sum registers, and the branch that fed it alone goes.
proc unloaded_branch {net} {
  set removed 0
  while {$net ne "NULL"} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $upstream
  }
  return $removed
}

for {set bank 0} {$bank < 4} {incr bank} {
  set sum [$block findInst [format {u_bank%d.sum_value\[0\]$_DFF_P_} $bank]]
  if {$sum eq "NULL"} {
    error "cts: no sum register in bank $bank"
  }
  set leaf [[$sum findITerm CLK] getNet]
  foreach side {n s} {
    set gate [$block findInst "u_bank$bank.u_acc_$side.u_write_gate.u_cell"]
    if {$gate eq "NULL"} {
      error "cts: no write gate u_bank$bank.u_acc_$side"
    }
    set pin [$gate findITerm CLK]
    set old [$pin getNet]
    if {$old eq $leaf} continue
    set old_name [$old getName]
    $pin disconnect
    $pin connect $leaf
    set gone [unloaded_branch $old]
    puts "cts: write gate of u_bank$bank.u_acc_$side moved from $old_name to the sum registers' leaf [$leaf getName], $gone buffers removed"
  }
}
source flow/scan_order.tcl
detailed_placement

# The spare flops now hang on their leaves and are kept from every later repair.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

save_stage 4_1_cts
