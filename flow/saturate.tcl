source flow/setup.tcl
set ::clock_tree_built 1
set started [clock seconds]
set step_started $started

proc step_done {name} {
  global step_started
  set now [clock seconds]
  puts [format "saturate: %s took %d s" $name [expr {$now - $step_started}]]
  set step_started $now
}

# BASE DATABASE
# The base's routed database, with its own extracted parasitics, gives the slack before the change.
set base [file dirname $::env(ECO_START)]
read_db $::env(ECO_START)
read_libraries
read_constraints
dict for {corner views} $corners {
  dict for {mode sdc} $modes {
    read_spef -corner ${mode}_$corner $base/5_2_eco.$corner.spef
  }
}
reread_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports
step_done "reading the base"

# The base keeps its SRAM data buffers dont_touch against the buffer removal of its route-stage
# repair. This stage removes no buffer and repairs setup by sizing alone, and the clamp lies on
# the path into those buffers, so they may be sized here (held, trial s20 left the write data at
# +0.068 ns against +0.421 ns); they are kept again at the end.
set data_buffers {}
foreach inst [$block getInsts] {
  if {[string match "sram_data*" [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend data_buffers $inst
  }
}

# Worst setup slack at the slow corner of the paths into the given pins.
proc worst_slack {name from to} {
  global build
  with_output_to_variable text [list report_checks -path_delay max -scenes func_ss_100C_1v60 \
    -from $from -to $to -group_path_count 1 -format full -digits 3]
  set channel [open $build/reports/5_2_eco.$name.rpt w]
  puts $channel $text
  close $channel
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "saturate: no path for $name"
  }
  return $slack
}

proc loop_slacks {when} {
  set figures {}
  for {set bank 0} {$bank < 4} {incr bank} {
    set sums [get_cells u_bank$bank.sum_value*]
    lappend figures [worst_slack loop$bank.$when $sums [get_pins u_bank$bank.sum_value*/D]]
  }
  lappend figures [worst_slack write_data.$when [all_registers] [get_pins u_bank*.u_acc_*.u_macro/din0*]]
  puts "saturate: $when, worst setup slack at ss of the accumulate loops of banks 0 to 3 and of the\
    SRAM write data: $figures"
  return $figures
}
set slack_before [loop_slacks before]

# Slew and load violations of the whole design; the base's own are counted before the change.
# Counts and reports time the test pins held as the two modes hold them, so these are held again
# after each repair that frees them.
proc hold_test_pins {} {
  set_mode func
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set_mode shift
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

proc violations {} {
  with_output_to_variable limits [list report_check_types -max_slew -max_capacitance -violators]
  set count [regexp -all {\(VIOLATED\)} $limits]
  puts "saturate: $count slew and load violations"
  return $count
}
set base_violations [violations]

# ROUND HELPERS
# A net whose pins, their cells' masters or places differ from the last snapshot is routed again.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation]]
  }
  lsort $pins
}

proc snapshot {} {
  global block
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set state [$net getName] [net_signature $net]
  }
  return $state
}

proc masters {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [[$inst getMaster] getName]
  }
  return $state
}

proc destroy_changed_wires {state} {
  global block
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [net_signature $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  return $count
}

# Only cells that are new or resized since the given state may move.
proc legalize {state} {
  global block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $state $name] || [dict get $state $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# The clock tree is frozen, and the base's repair after routing sized its leaves for the wires
# that they have. So a clock net whose pins are unchanged keeps its wires: it is held with a fixed
# wire type while the router works, since a trial's router took three template-store leaves round
# an SRAM corner to 268 ps at tt while clearing rules beside its reroutes (s13). A clock net whose
# pins span a new, moved or resized cell, with 10 um round it, is left free: held, such wires shut
# in the pins of new cells (no access point, trial s14).
proc changed_boxes {} {
  global block start_cells
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    if {[dict exists $start_cells $name]
        && [dict get $start_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc pin_span {net margin} {
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]
}

proc route_changes {state name} {
  global build block units
  set count [destroy_changed_wires $state]
  set changed [changed_boxes]
  set held {}
  set free 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[$net isDoNotTouch]} continue
    lassign [pin_span $net [expr {10 * $units}]] x0 y0 x1 y1
    set near 0
    foreach box $changed {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        set near 1
        break
      }
    }
    if {$near} {
      incr free
      continue
    }
    $net setDoNotTouch 1
    $net setWireType FIXED
    lappend held $net
  }
  puts "saturate: $count nets routed again, [llength $held] clock nets held, $free beside changed cells left free"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_2_eco.$name.drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas
  foreach net $held {
    $net setWireType ROUTED
    $net setDoNotTouch 0
  }
}

# START STATE
# Every cell's master and place at the start, for the counts at the end.
set start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers

# DECAP
# The base keeps decap out of a window around each bank's sum registers, where the clamp and flag
# cells go. The clamped sums also run to the SRAM data pins along the macros' edges, so the decap
# in each bank's column of the central channel goes too, by master name: with it in place the
# ECO needed more than 400 cells. The decap elsewhere must stay.
proc is_decap {inst} {
  string match "sky130_fd_sc_hd__decap_*" [[$inst getMaster] getName]
}
proc in_window {inst windows} {
  set box [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      return 1
    }
  }
  return 0
}
set windows [split [string trim [read [open $base/sum_windows.txt]]] "\n"]
foreach bank {0 1 2 3} {
  set macros {}
  foreach inst [$block getInsts] {
    if {[string match "u_bank$bank.*" [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [$inst getBBox]
    }
  }
  lappend windows [list [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $macros { $box yMax }]] \
    [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $macros { $box yMin }]]]
}
set decap_removed 0
set decap_kept 0
foreach inst [$block getInsts] {
  if {![is_decap $inst]} continue
  if {[in_window $inst $windows]} {
    odb::dbInst_destroy $inst
    incr decap_removed
  } else {
    incr decap_kept
  }
}
puts "saturate: $decap_removed decap cells removed from the sum-register windows, $decap_kept kept"
set before_route [snapshot]
keep_metal_fix_tracks
global_route -start_incremental

# PATCHED NETLIST
# The synthesized netlist of the patched RTL, read as instances with their pin connections. Pin
# directions come from the library's masters.
set instance_master [dict create]
set instance_pins [dict create]
set net_driver [dict create]
set net_loads [dict create]
set output_pins [dict create]

proc output_pin {master pin} {
  global db output_pins
  if {![dict exists $output_pins $master $pin]} {
    set mterm [[$db findMaster $master] findMTerm $pin]
    dict set output_pins $master $pin [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  dict get $output_pins $master $pin
}

set channel [open $::env(ECO_NETLIST)]
set instance ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    set instance $name
    dict set instance_master $instance $master
    dict set instance_pins $instance {}
  } elseif {$instance ne "" && [regexp {^\s*\.(\w+)\((.*)\),?$} $line -> pin value]} {
    set value [string trim $value]
    if {[regexp {^\{(.*)\}$} $value -> parts]} {
      set parts [lmap part [split $parts ,] { string trim $part }]
      set bit [llength $parts]
      set connections {}
      foreach part $parts {
        lappend connections "$pin\[[incr bit -1]\]" $part
      }
    } else {
      set connections [list $pin $value]
    }
    foreach {pin net} $connections {
      set net [string trimleft $net \\]
      if {[string match {[0-9]*} $net]} continue
      dict set instance_pins $instance $pin $net
      if {[output_pin $master $pin]} {
        dict set net_driver $net [list $instance $pin]
      } else {
        dict lappend net_loads $net [list $instance $pin]
      }
    }
  } elseif {[regexp {^\s*\);} $line]} {
    set instance ""
  }
}
close $channel
puts "saturate: [dict size $instance_master] instances in the patched netlist"

proc is_register {master} {
  regexp {__(s?df|s?dlclkp|dlx)|_sram_} $master
}

proc is_buffer {master} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master
}

proc is_inverter {master} {
  regexp {__(inv|bufinv|clkinv)_\d+$} $master
}

# Buffers and pairs of inverters are seen through, so that a copied gate takes the signal itself.
proc through_buffers {net} {
  global net_driver instance_master instance_pins wrapped
  while {[dict exists $net_driver $net] && ![dict exists $wrapped $net]} {
    lassign [dict get $net_driver $net] instance pin
    set master [dict get $instance_master $instance]
    if {[is_buffer $master]} {
      set net [dict get $instance_pins $instance A]
      continue
    }
    if {![is_inverter $master]} break
    set inner [dict get $instance_pins $instance A]
    if {![dict exists $net_driver $inner]} break
    lassign [dict get $net_driver $inner] inner_instance inner_pin
    if {![is_inverter [dict get $instance_master $inner_instance]]} break
    set net [dict get $instance_pins $inner_instance A]
  }
  return $net
}

# The database escapes the brackets of bit names, which the netlist writes bare.
proc db_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc base_instance {name} {
  global block
  set inst [$block findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "saturate: $name is not in the base database"
  }
  return $inst
}

# A pin moves to another net. The base keeps its SRAM data buffers dont_touch against its
# repairs, which the database enforces on a reconnection too, so that is lifted for the move only.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# CHANGED REGISTERS
# The sum registers of every bank take the clamped sum, the flag registers are new, and the read
# data register changes in the ID's revision bits and the four flag bits of STATUS.
set sum_registers {}
set new_registers {}
dict for {name master} $instance_master {
  if {![is_register $master]} continue
  if {[regexp {^u_bank\d\.sum_value\[\d+\]} $name]} {
    lappend sum_registers $name
  } elseif {[$block findInst [db_name $name]] eq "NULL"} {
    lappend new_registers $name
  }
}
set new_registers [lsort $new_registers]
puts "saturate: [llength $sum_registers] sum registers and [llength $new_registers] new registers:\
  $new_registers"

# The wrapped sum, kept by synthesis, is the net on the D pin of each base sum register. Repair
# may have split the adder's output into copies through buffers and inverters, so each bit keeps
# the family of nets that carry it or its complement, back to the adder's own output.
proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc polarity_of {inst} {
  set master [[$inst getMaster] getName]
  if {[is_buffer $master]} {
    return 0
  }
  if {[is_inverter $master]} {
    return 1
  }
  return ""
}

proc sum_family {net} {
  set flip 0
  while {1} {
    set driver [driver_inst $net]
    if {$driver eq "" || [polarity_of $driver] eq ""} break
    set flip [expr {$flip ^ [polarity_of $driver]}]
    set net [[$driver findITerm A] getNet]
  }
  set family [list $net $flip]
  set queue [list $net $flip]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [polarity_of $inst] eq ""} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set next [list [$output getNet] [expr {$inverted ^ [polarity_of $inst]}]]
          lappend family {*}$next
          lappend queue {*}$next
        }
      }
    }
  }
  return $family
}

set wrapped [dict create]
set families [dict create]
foreach name $sum_registers {
  regexp {^(u_bank\d)\.sum_value\[(\d+)\]} $name -> bank bit
  set net [[[base_instance $name] findITerm D] getNet]
  dict set wrapped "$bank.sum_wrap\[$bit\]" $net
  dict set families $name [sum_family $net]
}

# ANCHORS
# A patched net maps onto the base where both designs hold the same signal: a register or macro
# output of the same name, a port, a wrapped sum, or the reset of a register that is not changed.
# Of a signal that the base has buffered, the copy that takes the new load most cheaply is taken,
# so that no new load goes far.
proc centre_of {insts} {
  global units
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]
}

proc distance {inst point} {
  lassign [centre_of [list $inst]] x y
  lassign $point px py
  expr {abs($x - $px) + abs($y - $py)}
}

# The cost of one more load on a base net: the way from the point to its nearest pin, and the half
# perimeter of its pins, since a net that spans far has little slew to spare.
proc load_cost {net point} {
  set gap 1e30
  set boxes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set gap [expr {min($gap, [distance $inst $point])}]
    lappend boxes [centre_of [list $inst]]
  }
  set xs [lmap box $boxes { lindex $box 0 }]
  set ys [lmap box $boxes { lindex $box 1 }]
  expr {$gap + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# Of a base net and the copies that its buffers make, the one that takes a load at the point most
# cheaply.
proc nearest_copy {net point} {
  set best $net
  set best_cost [load_cost $net $point]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets candidate]
    set cost [load_cost $candidate $point]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [polarity_of $inst] eq "0"} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $best
}

# The reset pins of unchanged registers behind a patched net and the buffers that it drives.
proc reset_loads {net} {
  global net_loads instance_master instance_pins changed
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach load [expr {[dict exists $net_loads $net] ? [dict get $net_loads $net] : {}}] {
      lassign $load instance pin
      set master [dict get $instance_master $instance]
      if {[is_buffer $master]} {
        lappend nets [dict get $instance_pins $instance X]
      } elseif {$pin in {RESET_B SET_B} && ![dict exists $changed $instance]} {
        lappend found $load
      }
    }
  }
  return $found
}

proc anchor {net point} {
  global net_driver instance_master block wrapped
  if {[dict exists $wrapped $net]} {
    return [dict get $wrapped $net]
  }
  if {![dict exists $net_driver $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      error "saturate: $net has no driver and is no port"
    }
    return [nearest_copy [$bterm getNet] $point]
  }
  lassign [dict get $net_driver $net] instance pin
  if {[is_register [dict get $instance_master $instance]]} {
    return [nearest_copy [[[base_instance $instance] findITerm $pin] getNet] $point]
  }
  set best ""
  set best_cost 1e30
  set costs [dict create]
  foreach load [reset_loads $net] {
    lassign $load register pin
    set candidate [[[base_instance $register] findITerm $pin] getNet]
    if {![dict exists $costs $candidate]} {
      dict set costs $candidate [load_cost $candidate $point]
    }
    if {[dict get $costs $candidate] < $best_cost} {
      set best $candidate
      set best_cost [dict get $costs $candidate]
    }
  }
  return $best
}

# NEW REGISTERS
# Each flag flop is made as the scan twin of its synthesized cell, with the scan enable of its own
# bank's sum registers, and clocked from the leaf net of the sum register that the clock reaches
# last: the flag is set from the widest sum, and the tree's leaves of one bank lie up to 0.6 ns
# apart at ss. It stands beside that sum register.
set changed [dict create]
foreach name [concat $sum_registers $new_registers] {
  dict set changed $name 1
}
set added {}
foreach name $new_registers {
  if {![regexp {^(u_bank\d)\.} $name -> bank]} {
    error "saturate: new register $name lies outside the banks"
  }
  set master [dict get $instance_master $name]
  set twin [$db findMaster [regsub {__df} $master {__sdf}]]
  set inst [odb::dbInst_create $block $twin [db_name $name]]
  set sample ""
  set latest -1.0
  foreach candidate [lsearch -all -inline -glob $sum_registers "$bank.*"] {
    set arrival [get_property [get_pins [[base_instance $candidate] getName]/CLK] arrival_max_rise]
    if {$arrival > $latest} {
      set latest $arrival
      set sample [base_instance $candidate]
    }
  }
  [$inst findITerm CLK] connect [[$sample findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$sample findITerm SCE] getNet]
  set output [db_name [dict get $instance_pins $name Q]]
  [$inst findITerm Q] connect [odb::dbNet_create $block $output]
  # Beside that register, so that the leaf gains a short stub: placed at the bank's centre, the
  # flag took a leaf of bank 1 from 0.12 to 0.28 ns of slew at ss (trial s16).
  lassign [centre_of [list $sample]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend added $inst
}

# CONE COPY
# Every gate between a changed register and the anchors is made anew beside the register that it
# feeds. Copies are shared, so a gate that feeds several registers is made once, while an anchor
# is looked up again for each gate, which takes the copy of the signal nearest to it.
set copies [dict create]
set copied {}
set serial 0

proc copy_net {net point} {
  global copies net_driver instance_master instance_pins block db added copied serial
  set net [through_buffers $net]
  if {[dict exists $copies $net]} {
    return [dict get $copies $net]
  }
  set found [anchor $net $point]
  if {$found ne ""} {
    return $found
  }
  lassign [dict get $net_driver $net] instance output
  set master [dict get $instance_master $instance]
  set inst [odb::dbInst_create $block [$db findMaster $master] saturate_[incr serial]]
  set copy [odb::dbNet_create $block saturate_net_$serial]
  dict set copies $net $copy
  [$inst findITerm $output] connect $copy
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend added $inst
  lappend copied $inst
  dict for {pin input} [dict get $instance_pins $instance] {
    if {$pin eq $output} continue
    [$inst findITerm $pin] connect [copy_net $input $point]
  }
  return $copy
}

proc add_gate {master point args} {
  global block db added serial
  set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$master] saturate_[incr serial]]
  set output [odb::dbNet_create $block saturate_net_$serial]
  foreach {pin net} $args {
    [$inst findITerm $pin] connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $output
}

# A dry run of the copy gives the size of a cone without making it.
proc cone_size {nets} {
  global net_driver instance_master instance_pins
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    set net [through_buffers $net]
    if {[anchor $net {0 0}] ne ""} continue
    lassign [dict get $net_driver $net] instance output
    if {[dict exists $seen $instance]} continue
    dict set seen $instance 1
    dict for {pin input} [dict get $instance_pins $instance] {
      if {$pin ne $output} {
        lappend nets $input
      }
    }
  }
  dict size $seen
}

# The base's loads of each wrapped sum, its sum register and the gates into the SRAM write data,
# move to the clamped sum. Any other load, one that reaches no data pin of a macro, would mean
# that the adder's output was shared with logic that the patch does not change, so it stops the
# stage.
proc feeds_write_data {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      set next [$load getInst]
      if {[string match din0* [[$load getMTerm] getName]] && [[$next getMaster] isBlock]} {
        return 1
      }
      if {[polarity_of $next] ne "" && [feeds_write_data $next]} {
        return 1
      }
    }
  }
  return 0
}

set moved_loads 0
set clamped_of [dict create]
foreach name [concat $new_registers $sum_registers] {
  set inst [base_instance $name]
  set point [centre_of [list $inst]]
  dict for {pin net} [dict get $instance_pins $name] {
    if {$pin in {CLK Q Q_N}} continue
    set copy [copy_net $net $point]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne $copy} {
      reconnect $iterm $copy
    }
  }
  if {![dict exists $families $name]} continue
  set clamped [dict create 0 [[$inst findITerm D] getNet]]
  foreach {net inverted} [dict get $families $name] {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[$iterm isOutputSignal] || [polarity_of $load] ne "" || $load eq $inst} continue
      if {[lsearch -exact $added $load] >= 0} continue
      if {![feeds_write_data $load]} {
        error "saturate: [$load getName] takes the wrapped sum of $name but feeds no write data"
      }
      if {![dict exists $clamped $inverted]} {
        dict set clamped 1 [add_gate inv_1 $point A [dict get $clamped 0]]
      }
      reconnect $iterm [dict get $clamped $inverted]
      incr moved_loads
    }
  }
  dict set clamped_of $name [dict values $clamped]
}

# WRITE DATA
# Repair may also have fed a bit of the write data from a copy of the adder's last gate, and
# synthesis may have merged the mask into that gate. Each data pin of the macros is followed back
# through its buffers and inverters to the gate that masks it, and a mask gate that takes no
# clamped sum is made anew from the patched netlist, in the polarity of the path behind it.
set remade {}
foreach name $sum_registers {
  regexp {^(u_bank\d)\.sum_value\[(\d+)\]} $name -> bank bit
  foreach side {n s} {
    set macro $bank.u_acc_$side.u_macro
    set net [[[base_instance $macro] findITerm "din0\[$bit\]"] getNet]
    set inverted 0
    while {[polarity_of [driver_inst $net]] ne ""} {
      set inverted [expr {$inverted ^ [polarity_of [driver_inst $net]]}]
      set net [[[driver_inst $net] findITerm A] getNet]
    }
    set mask [driver_inst $net]
    set clamped 0
    foreach iterm [$mask getITerms] {
      if {[lsearch -exact [dict get $clamped_of $name] [$iterm getNet]] >= 0} {
        set clamped 1
      }
    }
    if {$clamped} continue
    set point [centre_of [list $mask]]
    set copy [copy_net [dict get $instance_pins $macro "din0\[$bit\]"] $point]
    if {$inverted} {
      set copy [add_gate inv_1 $point A $copy]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      reconnect $iterm $copy
    }
    lappend remade $net
  }
}
puts "saturate: [llength $remade] write data gates made anew"
puts "saturate: [llength $added] cells made for the banks, $moved_loads loads moved from the wrapped\
  to the clamped sums"

# READ DATA
# The new read data joins behind the base's read mux and hold: the ID read clears bit 0 and sets
# bit 1, and the STATUS read sets bits 4 to 7 from the flags. Copied whole, the cones of these six
# bits would be far larger, as the dry run shows.
proc register_named {pattern} {
  global instance_master
  set name [lsearch -inline -glob [dict keys $instance_master] $pattern]
  if {$name eq ""} {
    error "saturate: no register $pattern in the patched netlist"
  }
  return $name
}

proc register_output {pattern} {
  [[base_instance [register_named $pattern]] findITerm Q] getNet
}

set read_bits {0 1 4 5 6 7}
set read_targets {}
set holds {}
foreach bit $read_bits {
  set name [register_named "u_regfile.rdata_hold\\\[$bit\\\]*"]
  lappend read_targets [dict get $instance_pins $name D]
  lappend holds [base_instance $name]
}
set whole_cones [cone_size $read_targets]

# ID and STATUS reads, decoded from the access registers beside the read data register.
set point [centre_of $holds]
set address {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend address [register_output "u_regfile.access_addr\\\[$bit\\\]*"]
}
set before_join [llength $added]
set read_access [add_gate and2b_1 $point A_N [register_output u_regfile.access_we*] \
  B [register_output u_regfile.access_pending*]]
set upper_low [add_gate nor4_1 $point A [lindex $address 2] B [lindex $address 3] C [lindex $address 4] \
  D [lindex $address 5]]
set upper_high [add_gate nor4_1 $point A [lindex $address 6] B [lindex $address 7] C [lindex $address 8] \
  D [lindex $address 9]]
set id_low [add_gate nor2_1 $point A [lindex $address 0] B [lindex $address 1]]
set status_low [add_gate and2_1 $point A [lindex $address 0] B [lindex $address 1]]
set id_read [add_gate and4_1 $point A $read_access B $upper_low C $upper_high D $id_low]
set status_read [add_gate and4_1 $point A $read_access B $upper_low C $upper_high D $status_low]

foreach bit $read_bits hold $holds {
  set iterm [$hold findITerm D]
  set old [$iterm getNet]
  set beside [centre_of [list $hold]]
  $iterm disconnect
  switch $bit {
    0 {
      set new [add_gate and2b_1 $beside A_N $id_read B $old]
    }
    1 {
      set new [add_gate or2_1 $beside A $old B $id_read]
    }
    default {
      set flag [register_output "u_bank[expr {$bit - 4}].saturated*"]
      set new [add_gate a21o_1 $beside A1 $status_read A2 $flag B1 $old]
    }
  }
  $iterm connect $new
}
set joined [expr {[llength $added] - $before_join}]
puts "saturate: read data joined behind the base mux with $joined cells; the whole cones of bits\
  $read_bits would take $whole_cones"
step_done "copying the patch"

# SWEEP
# A base gate whose output has lost every load goes, and so on back through its inputs.
proc sweep {nets} {
  global block removed_dead
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[llength [$net getBTerms]] > 0} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || [is_register [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$input getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        lappend nets $input
      }
    }
    puts "saturate: removed [$driver getName] ([[$driver getMaster] getName]) behind [$net getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_dead
  }
}
set removed_dead 0
set left [concat [dict values $wrapped] $remade]
dict for {name family} $families {
  foreach {net inverted} $family {
    lappend left $net
  }
}
foreach hold $holds {
  lappend left [[$hold findITerm D] getNet]
}
sweep $left
puts "saturate: $removed_dead gates left dead and removed"

# SCAN
# The chains are traced in the database, from each scan input through scan data pins, lockup
# latches and the buffers and inverter pairs that repair put on them, to the scan output. A flop's
# clock is the port that its clock net leads back to. Each flag flop then goes into the nearest
# link between two core_clk flops of one chain, on its own clock leaf where one is near. Only the
# northern chain passes the banks (the next is some 600 um away), so it takes all four flags and
# ends up longer than the others.
proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver [driver_inst $net]
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      error "saturate: the clock of [$inst getName] passes [$driver getName] ([[$driver getMaster] getName])"
    }
  }
  error "saturate: no clock port found for [$inst getName]"
}

proc chain_next {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm $inverted
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend found $inst $inverted
        continue
      }
      if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$} $master]} {
        set flip 0
      } elseif {[regexp {__(inv|clkinv|bufinv)_\d+$} $master]} {
        set flip 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet] [expr {$inverted ^ $flip}]
        }
      }
    }
  }
  if {[llength $found] != 2 || [lindex $found 1]} {
    error "saturate: the scan chain at [$net getName] leads to {$found}, not to one next member"
  }
  lindex $found 0
}

set chain_lines {}
set lengths [dict create]
set links {}
for {set chain 0} {$chain < 6} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  dict set lengths $chain 0
  while {1} {
    set member [chain_next $net]
    if {[string match *dbBTerm* $member]} break
    if {[string match scan_lockup_* [$member getName]]} {
      lappend chain_lines "$chain latch [$member getName]"
      set previous ""
    } else {
      set clock [clock_port $member]
      lappend chain_lines "$chain flop [$member getName] $clock"
      dict incr lengths $chain
      # A spare flop keeps its scan input, since it is dont_touch.
      if {$previous ne "" && $clock eq "core_clk" && [[$member findITerm SCD] getNet] eq $net
          && ![$member isDoNotTouch]} {
        lappend links [list $chain $previous $member]
      }
      set previous [expr {$clock eq "core_clk" ? $member : ""}]
    }
    set net [[$member findITerm Q] getNet]
  }
  if {[$member getName] ne "scan_out\[$chain\]"} {
    error "saturate: chain $chain ends on [$member getName]"
  }
}
puts "saturate: chains of [dict values $lengths] flops traced"

set flags [lmap name $new_registers { base_instance $name }]
set stitched {}
while {[llength $stitched] < [llength $flags]} {
  set best ""
  set best_score 1e30
  foreach flag $flags {
    if {$flag in $stitched} continue
    set leaf [[$flag findITerm CLK] getNet]
    set point [centre_of [list $flag]]
    foreach link $links {
      lassign $link chain from to
      set score [expr {[distance $from $point] + [distance $to $point]}]
      foreach inst [list $from $to] {
        if {[[$inst findITerm CLK] getNet] ne $leaf} {
          set score [expr {$score + 1e9}]
        }
      }
      if {$score < $best_score} {
        set best [list $flag $link]
        set best_score $score
      }
    }
  }
  if {$best eq ""} {
    error "saturate: no scan link found"
  }
  lassign $best flag link
  lassign $link chain from to
  set link_net [[$from findITerm Q] getNet]
  [$flag findITerm SCD] connect $link_net
  [$to findITerm SCD] disconnect
  [$to findITerm SCD] connect [[$flag findITerm Q] getNet]
  set at [lsearch -exact $chain_lines "$chain flop [$from getName] core_clk"]
  set chain_lines [linsert $chain_lines [expr {$at + 1}] "$chain flop [$flag getName] core_clk"]
  set links [lsearch -all -inline -not -exact $links $link]
  dict incr lengths $chain
  lappend stitched $flag
  puts "saturate: [$flag getName] goes into chain $chain between [$from getName] and [$to getName]"
}
set chain_file [open $build/scan_chains.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file
puts "saturate: chains of [lmap chain [lsort [dict keys $lengths]] { dict get $lengths $chain }] flops"
step_done "sweep and scan"

# PLACES
# Each copied gate moves a few times to the centre of the pins that it is wired to, nets of more
# than 16 pins aside, so that the new wires stay short. The flag flops stay beside their sum
# registers, and the read data join beside the read data register, whose base logic arrives late.
# An input that arrives over 2 ns before the gate's latest input does not pull it: in trial s23
# the write-data mask of bank 3's bit 28 arrived at 7.9 ns and the clamped sum at 15.7 ns, and the
# mask gate, placed halfway to the mask's driver 640 um away, took the sum out and back with two
# slew buffers, the revision's worst path (+0.053 ns in the stage).
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc latest_arrival {iterm} {
  set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    error "saturate: the timer has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set times {}
  foreach property {arrival_max_rise arrival_max_fall} {
    set time [get_property $pin $property]
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  if {![llength $times]} {
    return ""
  }
  tcl::mathfunc::max {*}$times
}

set early_inputs [dict create]
set early_count 0
foreach inst $copied {
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
    set time [latest_arrival $iterm]
    if {$time ne ""} {
      lappend arrivals [list $iterm $time]
    }
  }
  if {[llength $arrivals] < 2} continue
  set latest [tcl::mathfunc::max {*}[lmap pair $arrivals { lindex $pair 1 }]]
  foreach pair $arrivals {
    lassign $pair iterm time
    if {$time < $latest - 2.0} {
      dict set early_inputs $iterm 1
      incr early_count
    }
  }
}
puts "saturate: $early_count early inputs of copied gates left out of their places"

for {set round 0} {$round < 8} {incr round} {
  foreach inst $copied {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $early_inputs $iterm]} continue
      set pins [$net getITerms]
      if {[llength $pins] > 16} continue
      foreach other $pins {
        if {[$other getInst] eq $inst} continue
        lassign [pin_centre $other] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
    }
    if {$count == 0} continue
    set master [$inst getMaster]
    $inst setLocation [expr {int($x / $count - [$master getWidth] / 2)}] \
      [expr {int($y / $count - [$master getHeight] / 2)}]
  }
}

# LEGALIZE
# Legalizing moves only the new cells.
set start_masters [dict create]
dict for {name cell} $start_cells {
  dict set start_masters $name [lindex $cell 0]
}
legalize $start_masters
step_done "legalizing"

# ROUTE
route_changes $before_route patch
read_extracted_parasitics 5_2_eco
step_done "routing"

# REPAIR ON EXTRACTED WIRES
# Slew and load are repaired on the nets that the change touched, with the test pins free so that
# scan_en nets get buffers too; every other net is held, so that the margin of the repair does not
# reach the base's own nets. Setup is repaired by sizing alone, which adds no cell and leaves the
# frozen clock tree as it is, with the test pins held again: free, the repair sized cells on paths
# that no mode times and moved them. The changed nets are then routed again.
proc hold_untouched {state} {
  global block
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {[dict exists $state $name] && [dict get $state $name] eq [net_signature $net]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

proc setup_missed {} {
  with_output_to_variable text {report_worst_slack -max -digits 3}
  if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    error "saturate: no worst setup slack in '$text'"
  }
  expr {$slack < $::setup_aim}
}

# Setup is sized up to 0.4 ns of slack, release 1.1's sign-off figure of this revision, on the
# endpoints of the change: the sum registers, the SRAM write data and masks of the banks, the
# flags and the read data register. Every other path is sized only where it reads under 0, so
# the base's paths are left as they are unless the change slowed them. One aim serves both: the
# change's endpoints carry 0.4 ns more setup uncertainty while the repair runs. Slew and load
# are repaired with the margin of the base's repairs after routing: 10% left the SRAM write data
# of bank 1 at 0.511 ns against the 0.5 ns limit.
set ::setup_aim 0.0
set change_clock_pins [get_pins {u_bank*.sum_value*/CLK u_bank*.saturated*/CLK
  u_bank*.u_acc_*.u_macro/clk0 u_regfile.rdata_hold*/CLK}]
set_mode func
set_clock_uncertainty -setup [expr {0.40 + 0.4}] $change_clock_pins

for {set round 1} {$round <= 3 && ([violations] > $base_violations || [setup_missed])} {incr round} {
  set state [snapshot]
  set round_masters [masters]
  global_route -start_incremental
  free_test_pins
  set held [hold_untouched $before_route]
  repair_design -slew_margin 20 -cap_margin 20
  hold_test_pins
  repair_timing -setup -setup_margin $::setup_aim -sequence size -skip_last_gasp
  foreach net $held {
    $net setDoNotTouch 0
  }
  legalize $round_masters
  route_changes $state repair$round
  read_extracted_parasitics 5_2_eco
  step_done "repair round $round"
}

set_mode func
unset_clock_uncertainty -setup $change_clock_pins

# SLEW AND LOAD OF THE WHOLE DESIGN
# Rerouting beside the base's nets can push one of them just over a limit (a clock gate's enable
# at 0.534 ns in a trial), so any net still over its limit is repaired once more, wherever it is.
# The router can take the repaired net round a crowded corner again (the same enable, 0.536 ns
# after one round on trial s13), so up to three rounds run, with margins of 0, 10 and 20%. Only
# the nets over a limit are free in these rounds: with every net free, the round at 20% took
# 75 nets and the ECO past its 400 cells (s21).
proc hold_all_but_violators {} {
  global block
  with_output_to_variable limits [list report_check_types -max_slew -max_capacitance -violators]
  set free {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin]} continue
    # The report prints bit names bare; the database escapes their brackets.
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "saturate: no instance $inst_name for a pin over its limit"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set free [[$iterm getNet] getName] 1
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free [$net getName]]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "saturate: [dict size $free] nets over a limit left free"
  return $held
}

foreach margin {0 10 20} {
  if {[violations] == 0} break
  set state [snapshot]
  set round_masters [masters]
  global_route -start_incremental
  free_test_pins
  set held [hold_all_but_violators]
  repair_design -slew_margin $margin -cap_margin $margin
  foreach net $held {
    $net setDoNotTouch 0
  }
  hold_test_pins
  legalize $round_masters
  route_changes $state whole$margin
  read_extracted_parasitics 5_2_eco
  step_done "whole-design repair at a margin of $margin%"
}

# MARGIN ON THE CHANGE'S NETS
# The change's own nets end with the margin of the repair, 20% under the SDC's 0.5 ns: metal
# revision 1 routes some of them again for its design rules, and one left at 0.469 ns in the
# stage (a nor4_1 of the STATUS decode, trial s24) came back at 0.5003 ns at sign-off (m25). Nets
# driven by cells of the change over 0.4 ns are repaired with every other net held; at most two
# rounds. A net still over 0.4 ns after them is listed in the log and left, since it meets the
# limit: in trial s26 the rounds took that nor4_1's net to 0.407 ns, and metal revision 1 on it
# (m26) passed.
proc change_nets_near_limit {} {
  global block start_cells
  set names {}
  foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set worst 0.0
      foreach pin_term [[$iterm getNet] getITerms] {
        set pin_name "[[$pin_term getInst] getName]/[[$pin_term getMTerm] getName]"
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
          error "saturate: the timer has no pin $pin_name"
        }
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $pin $property]
          if {[string is double -strict $slew] && $slew > $worst} {
            set worst $slew
          }
        }
      }
      if {$worst > 0.4} {
        lappend names [[$iterm getNet] getName]
      }
    }
  }
  puts "saturate: [llength $names] nets of the change over 0.4 ns of slew: $names"
  return $names
}

for {set round 1} {$round <= 2} {incr round} {
  set near [change_nets_near_limit]
  if {[llength $near] == 0} break
  set state [snapshot]
  set round_masters [masters]
  global_route -start_incremental
  free_test_pins
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getName] in $near} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  repair_design -slew_margin 20 -cap_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
  hold_test_pins
  legalize $round_masters
  route_changes $state margin$round
  read_extracted_parasitics 5_2_eco
  step_done "margin round $round on the change's nets"
}
if {[violations] > 0} {
  error "saturate: the margin rounds left nets over a limit"
}

# ANTENNAS
# The router cures antenna faults with metal bridges alone. A net that still breaks the rule takes
# the free spare diode nearest the pin that it endangers, which adds no cell, and is routed again.
proc antenna_faults {report} {
  set faults [dict create]
  set net ""
  set pin ""
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> pin]} continue
    if {[string match "*VIOLATED*" $line] && $net ne ""} {
      dict set faults $net $pin
    }
  }
  close $in
  return $faults
}
proc nearest_free_diode {point} {
  global block
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {![string match "spare_*_diode_2_*" [$inst getName]]} continue
    if {[[$inst findITerm DIODE] getNet] ne "NULL"} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "saturate: no free spare diode left"
  }
  return $best
}
set antenna_violations [check_antennas -report_file $build/reports/5_2_eco.antenna.rpt]
set spare_diodes 0
for {set round 1} {$round <= 3 && $antenna_violations > 0} {incr round} {
  set state [snapshot]
  global_route -start_incremental
  dict for {name pin_inst} [antenna_faults $build/reports/5_2_eco.antenna.rpt] {
    set diode [nearest_free_diode [[$block findInst $pin_inst] getLocation]]
    $diode setDoNotTouch 0
    [$diode findITerm DIODE] connect [$block findNet $name]
    $diode setDoNotTouch 1
    incr spare_diodes
    puts "saturate: spare diode [$diode getName] on $name"
  }
  route_changes $state antenna$round
  set antenna_violations [check_antennas -report_file $build/reports/5_2_eco.antenna.rpt]
  step_done "antenna round $round"
}

# REPORTS
read_extracted_parasitics 5_2_eco
set slack_after [loop_slacks after]
set violations_left [violations]
with_output_to_variable setup [list report_worst_slack -max -digits 3]
with_output_to_variable hold [list report_worst_slack -min -digits 3]
puts "saturate: [string trim $setup], [string trim $hold]"
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_2_eco.limits.rpt

# CHANGES
# Cells against the base, fill aside: new, gone, moved and resized.
set counts [dict create added 0 removed 0 moved 0 resized 0]
set changed_cells {}
set end_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set name [$inst getName]
  dict set end_cells $name 1
  if {![dict exists $start_cells $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start_cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
    lappend changed_cells "resized $name $master [[$inst getMaster] getName]"
  }
  if {[list $x $y] ne [$inst getLocation]} {
    dict incr counts moved
    lappend changed_cells "moved $name"
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $end_cells $name]} {
    dict incr counts removed
    lappend changed_cells "removed $name [lindex $cell 0]"
  }
}
set decap_now 0
foreach inst [$block getInsts] {
  if {[is_decap $inst]} {
    incr decap_now
  }
}
if {$decap_now != $decap_kept} {
  error "saturate: $decap_now decap cells left of the $decap_kept outside the windows"
}

set channel [open $build/reports/5_2_eco.changes.rpt w]
puts $channel "cells added [dict get $counts added], moved [dict get $counts moved],\
  removed [dict get $counts removed], resized [dict get $counts resized]"
puts $channel "loads moved from the wrapped sums $moved_loads, read data join $joined cells\
  (whole cones $whole_cones)"
puts $channel "antenna violations $antenna_violations, spare diodes taken $spare_diodes, slew and load violations $violations_left"
puts $channel "decap removed from the sum-register windows $decap_removed, kept $decap_kept"
puts $channel "slack at ss before: loops $slack_before"
puts $channel "slack at ss after: loops $slack_after"
puts $channel [join $changed_cells "\n"]
close $channel
puts "saturate: cells added [dict get $counts added], moved [dict get $counts moved],\
  removed [dict get $counts removed], resized [dict get $counts resized]"

foreach inst $data_buffers {
  $inst setDoNotTouch 1
}
save_stage 5_2_eco
puts [format "saturate: %d s in all" [expr {[clock seconds] - $started}]]
