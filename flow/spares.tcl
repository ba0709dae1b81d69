# SPARE CELLS
# Groups of spare cells for later metal fixes, placed at the registers of each region after the
# first global placement, then fixed. The counts follow the spare plan of the specification. The
# decode group goes in after detailed placement (spare_stage decode), beside the register file's
# access registers where they finally stand, since the first placement left them 250 um from the
# port that they end at; it holds no flop, so the chains are stitched without it.
if {![info exists spare_stage]} {
  set spare_stage first
}
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

set full_group {
  sdfrtp_1 2 nand2_1 4 nor2_1 4 inv_2 2 mux2_1 2 a21o_1 2 o21a_1 2 xor2_1 1 xnor2_1 1
  buf_8 2 dlygate4sd3_1 1 diode_2 4
}
set station {nand2_1 1 nor2_1 1 inv_2 1 buf_8 4 dlygate4sd3_1 1 diode_2 4}

# The group at the register file's access registers holds a whole register decode.
set decode_group {
  nand2_1 8 nor2_1 8 inv_2 4 mux2_1 2 a21o_1 4 o21a_1 2 xor2_1 1 xnor2_1 1
  buf_8 4 dlygate4sd3_1 1 diode_2 4
}

# REGIONS
# Name, register name patterns, number of groups, clock of the spare flops, contents.
set regions {
  regfile    {u_regfile.*}                        2 core_clk full_group
  regport    {u_regport.*}                        1 reg_clk  full_group
  control    {u_frame_ctrl.* u_selector.*}        2 core_clk full_group
  extractor  {u_extractor.*}                      1 core_clk full_group
  frontend   {u_frontend.*}                       2 core_clk full_group
  correlator {u_correlator.* u_template_store.*}  2 core_clk full_group
  tiles      {u_tile_store.*}                     1 core_clk full_group
  histogram  {u_histogram.*}                      1 core_clk full_group
  readout    {u_readout.* u_stack_fifo.*}         1 core_clk full_group
  photons    {u_photon_stage.*}                   1 core_clk full_group
}
if {$spare_stage eq "decode"} {
  set regions {decode {u_regfile.access_*} 1 core_clk decode_group}
}

proc is_register {inst} {
  expr {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] getType] eq "CORE"
        && [$inst findITerm Q] ne "NULL"}
}

proc registers_of {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] left bottom
    set x [expr {$x + $left}]
    set y [expr {$y + $bottom}]
  }
  list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

# A region with several groups is cut west to east into parts of equal register count.
proc group_targets {insts count} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $insts]
  set size [expr {int(ceil([llength $sorted] / double($count)))}]
  set targets {}
  for {set part 0} {$part < $count} {incr part} {
    lappend targets [centre_of [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
  }
  return $targets
}

# KEEP-OUT
# The fs_clk stages' regions, and a window 40 um around each bank's sum registers, where the
# saturating ECO places its cells.
set window_margin [expr {40 * $units}]
set keep_out {}
foreach region [$block getRegions] {
  if {![string match "u_fs_stage*" [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set sum_windows {}
foreach bank {0 1 2 3} {
  set sums [registers_of [list "u_bank$bank.sum_value*"]]
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach inst $sums {
    set box [$inst getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set window [list [expr {int($left - $window_margin)}] [expr {int($bottom - $window_margin)}] \
    [expr {int($right + $window_margin)}] [expr {int($top + $window_margin)}]]
  lappend sum_windows $window
  lappend keep_out $window
}
set out [open $build/sum_windows.txt w]
foreach window $sum_windows {
  puts $out $window
}
close $out

# An outline can keep every spare a distance from the score and map SRAMs (SPARE_MACRO_HALO,
# um), whose pin edges the logic crowds. In the compact outline the register file's groups stood
# beside the score SRAM's port-1 address pins, at its south-east corner, and metal revision 1
# could route neither its new nets nor those pins' nets there within the slew limit (trials cm2
# to cm5).
set halo [expr {round($::env(SPARE_MACRO_HALO) * $units)}]
if {$halo > 0} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![string match "u_bank*" [$inst getName]]} {
      set box [$inst getBBox]
      lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
}

# The channel between the score and map SRAMs holds the register file, the selector and frame
# control, and their wires to both SRAMs crowd it; spares placed there at the first global
# placement tripled its overflow at global route, so they stand outside it. A gap of 200 um or
# more between the two is rows of logic, not a channel, and its spares stand among that logic:
# kept out of the compact outline's 520 um gap, the register file's groups stood at the score
# SRAM's corner beside its port-1 address pins, and metal revision 1 routed those nets round
# them into 0.95 ns of slew (trial cm2). The groups of the detailed placement take only sites
# that the logic left free, and may stand there.
set logic_macros {}
if {$spare_stage eq "first"} {
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && ![string match "u_bank*" [$inst getName]]} {
    lappend logic_macros [$inst getBBox]
  }
}
set logic_macros [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $logic_macros]
foreach west [lrange $logic_macros 0 end-1] east [lrange $logic_macros 1 end] {
  if {[$east xMin] - [$west xMax] >= 200 * $units} continue
  lappend keep_out [list [$west xMax] [expr {min([$west yMin], [$east yMin])}] \
    [$east xMin] [expr {max([$west yMax], [$east yMax])}]]
}
}

# ROWS AND OBSTACLES
# Each row keeps the spans taken by fixed cells and by spares already placed.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $site [$row getOrient] [$row getName]]
}
set taken [dict create]
proc take {row_name left right} {
  global taken
  dict lappend taken $row_name [list $left $right]
}
proc overlaps {a0 a1 b0 b1} {
  expr {$a0 < $b1 && $b0 < $a1}
}
# A placed cell's span takes its placement padding too: a spare that abutted one of the metal
# revision's tie cells failed the detailed placer's padding check (compact trial c1).
proc padding_of {inst} {
  set site 460
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    return $site
  }
  if {[string match u_bank*.sum_value* [$inst getName]]} {
    return [expr {4 * $site}]
  }
  return 0
}
foreach inst [$block getInsts] {
  if {$spare_stage eq "first" ? ![$inst isFixed] : [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set pad [padding_of $inst]
  foreach row $rows {
    lassign $row left bottom right top site orient name
    if {[overlaps $bottom $top [$box yMin] [$box yMax]]} {
      take $name [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]
    }
  }
}
foreach row $rows {
  lassign $row left bottom right top site orient name
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {[overlaps $bottom $top $y0 $y1]} {
      take $name $x0 $x1
    }
  }
}

# The free place nearest the target in one row, on the site grid, or an empty list.
proc place_in_row {row width target_x} {
  global taken
  lassign $row left bottom right top site orient name
  set spans {}
  if {[dict exists $taken $name]} {
    set spans [lsort -integer -index 0 [dict get $taken $name]]
  }
  set best {}
  set start $left
  foreach span [concat $spans [list [list $right $right]]] {
    lassign $span span_left span_right
    set end [expr {min($span_left, $right)}]
    if {$end - $start >= $width} {
      set x [expr {max($start, min($target_x - $width / 2, $end - $width))}]
      set x [expr {$left + int(ceil(($x - $left) / double($site))) * $site}]
      if {$x + $width > $end} {
        set x [expr {$left + int(floor(($end - $width - $left) / double($site))) * $site}]
      }
      if {$x >= $start && ($best eq "" || abs($x - $target_x) < abs([lindex $best 0] - $target_x))} {
        set best [list $x $orient $name]
      }
    }
    set start [expr {max($start, $span_right)}]
  }
  return $best
}

# A cell goes to the free place nearest the target within 150 um in y. Tie cells keep a free site
# on each side (npc.2), held by a placement blockage.
proc place_spare {inst target} {
  global rows units block
  lassign $target target_x target_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set pad 0
  if {[$master getName] eq "sky130_fd_sc_hd__conb_1"} {
    set pad 460
  }
  set best {}
  set best_cost 1e30
  foreach row $rows {
    lassign $row left bottom right top site orient name
    set dy [expr {abs(($bottom + $top) / 2 - $target_y)}]
    if {$dy > 150 * $units || $dy >= $best_cost} continue
    set found [place_in_row $row [expr {$width + 2 * $pad}] $target_x]
    if {$found eq ""} continue
    set cost [expr {abs([lindex $found 0] + $pad + $width / 2 - $target_x) + $dy}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list [expr {[lindex $found 0] + $pad}] $bottom [lindex $found 1] [lindex $found 2]]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near $target for [$inst getName]"
  }
  lassign $best x y orient name
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  take $name [expr {$x - $pad}] [expr {$x + $width + $pad}]
  if {$pad > 0} {
    set height [$master getHeight]
    odb::dbBlockage_create $block [expr {$x - $pad}] $y $x [expr {$y + $height}]
    odb::dbBlockage_create $block [expr {$x + $width}] $y [expr {$x + $width + $pad}] [expr {$y + $height}]
  }
}

# MAKING A GROUP
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set kinds [dict create]
set by_region [dict create]

proc tie_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc make_group {group contents target clock} {
  global block db scan_enable spare_count kinds by_region
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_${group}_tie"]
  set high [odb::dbNet_create $block "spare_${group}_high"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  tie_pin $tie HI $high
  tie_pin $tie LO $low
  set members [list $tie]
  set index 0
  foreach {kind count} $contents {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    for {set n 0} {$n < $count} {incr n} {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$index"]
      incr index
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        switch -- $kind/$pin {
          sdfrtp_1/CLK { $iterm connect $clock }
          sdfrtp_1/SCE { $iterm connect $scan_enable }
          sdfrtp_1/SCD { $iterm connect $low }
          sdfrtp_1/RESET_B { $iterm connect $high }
          o21a_1/B1 { $iterm connect $high }
          diode_2/DIODE {}
          default { $iterm connect $low }
        }
      }
      lappend members $inst
      dict incr kinds $kind
    }
  }
  dict incr kinds conb_1
  foreach inst $members {
    place_spare $inst $target
  }
  incr spare_count [llength $members]
  dict incr by_region [lindex [split $group _] 0] [llength $members]
  return $members
}

# FULL GROUPS
set core_clock [[$block findBTerm core_clk] getNet]
set reg_clock [[$block findBTerm reg_clk] getNet]
set spares {}
set parts [dict create]
foreach {region patterns count clock contents} $regions {
  set insts [registers_of $patterns]
  set clock_net [expr {$clock eq "reg_clk" ? $reg_clock : $core_clock}]
  foreach target [group_targets $insts $count] {
    set part [expr {[dict exists $parts $region] ? [dict get $parts $region] : 0}]
    lappend spares {*}[make_group ${region}_$part [set $contents] $target $clock_net]
    dict set parts $region [expr {$part + 1}]
  }
}

# READ-BACK GROUP
# A second decode group stands beside the read data register, at the centre of the bits that the
# saturating revision's ID and STATUS reads join (0, 1 and 4 to 7), where that revision decodes the
# STATUS address. A change to the STATUS register can tap that decode there: from any other group,
# the taps were 150 um and more of new wire on weak decode outputs, and broke the slew limit.
if {$spare_stage eq "decode"} {
  set holds {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_regfile\.rdata_hold\\\[([014567])\\\]} [$inst getName]] && [is_register $inst]} {
      lappend holds $inst
    }
  }
  if {[llength $holds] != 6} {
    error "spares: [llength $holds] of the six read data bits found for the read-back group"
  }
  lappend spares {*}[make_group readback_0 $decode_group [centre_of $holds] $core_clock]
}

# The bank groups stand above the sum-register windows in the central channel.
if {$spare_stage eq "first"} {
  foreach bank {0 1 2 3} {
    lassign [lindex $sum_windows $bank] x0 y0 x1 y1
    set target [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 20 * $units}]]
    lappend spares {*}[make_group bank${bank}_0 $full_group $target $core_clock]
  }

  # CHANNEL STATIONS
  # At both ends of the central channel and of each vertical channel between the south macros, so
  # that a net from the logic to any bank ends every run of about 1 mm on a spare buffer.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "u_bank*" [$inst getName]]} {
      lappend macros [$inst getBBox]
    }
  }
  set field_left [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
  set field_right [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]]
  set lows [lsort -integer -unique [lmap box $macros { $box yMin }]]
  set south_bottom [lindex $lows 0]
  set north_bottom [lindex $lows end]
  set south_top [lindex [lsort -integer [lmap box $macros { expr {[$box yMin] == $south_bottom ? [$box yMax] : 0} }]] end]
  set channel_y [expr {($south_top + $north_bottom) / 2}]
  set lefts [lsort -integer -unique [lmap box $macros { $box xMin }]]
  set rights [lsort -integer -unique [lmap box $macros { $box xMax }]]
  set station_targets [list \
    [list [expr {$field_left - 60 * $units}] $channel_y] \
    [list [expr {$field_right + 60 * $units}] $channel_y]]
  foreach right [lrange $rights 0 end-1] left [lrange $lefts 1 end] {
    set x [expr {($right + $left) / 2}]
    lappend station_targets [list $x [expr {$south_bottom - 15 * $units}]]
    lappend station_targets [list $x [expr {$south_top + 15 * $units}]]
  }
  set index 0
  foreach target $station_targets {
    lappend spares {*}[make_group channel_$index $station $target "NULL"]
    incr index
  }
}

# DONT TOUCH
# Gates, buffers, diodes and ties from now on; the flops once the clock tree is built.
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}

# LIST
# The names, masters and places that the spare check compares after every stage.
set out [open $build/spares.txt [expr {$spare_stage eq "first" ? "w" : "a"}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
}
close $out
set placed 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE" && ![string match "*tapvpwrvgnd*" [[$inst getMaster] getName]]} {
    incr placed
  }
}
puts "spares: $spare_count cells in [dict size $by_region] regions, of $placed cells"
puts "spares by region: $by_region"
puts "spares by kind: $kinds"
