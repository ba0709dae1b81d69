source flow/setup.tcl
set ::clock_tree_built 1

# SATURATING REVISION
# The saturating revision's final database. Nothing here may add, remove, move or resize a cell:
# the change is made from spare cells in the metal layers alone.
read_db $::env(ECO_START)
read_libraries
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
file mkdir $build/reports

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# LOOK-UP
proc is_buffer {master} {
  regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $master
}

proc distance {a b} {
  global units
  expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($units)}
}

proc register_named {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "metal: [$inst getName] drives no net"
}

proc centre_of_net {net} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
    incr count
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

# SPARES
# The nearest unused spare of a kind, from the groups given. A spare that an earlier try of this
# stage left inside a design-rule fault is passed over (see DESIGN RULES).
set used [dict create]
set passed_over {}
if {[file exists $build/metal_eco.passed_over.txt]} {
  set channel [open $build/metal_eco.passed_over.txt]
  set passed_over [split [string trim [read $channel]]]
  close $channel
  puts "metal: spares passed over from earlier tries: $passed_over"
}
proc take_spare {kind groups point} {
  global block used passed_over
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $used $name] || $name in $passed_over} continue
    set match 0
    foreach group $groups {
      if {[string match "spare_${group}_${kind}_*" $name]} {
        set match 1
      }
    }
    if {!$match} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no spare $kind left in $groups"
  }
  dict set used [$best getName] $best
  $best setDoNotTouch 0
  return $best
}

proc spare_group {inst} {
  if {![regexp {^spare_([a-z0-9]+_\d+)_} [$inst getName] -> group]} {
    error "metal: [$inst getName] is not a spare"
  }
  return $group
}

proc centre_of_insts {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] px py
    set x [expr {$x + $px / [llength $insts]}]
    set y [expr {$y + $py / [llength $insts]}]
  }
  list $x $y
}

proc group_point {group} {
  global block
  [$block findInst "spare_${group}_tie"] getLocation
}
set groups_logic {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> group] && ![regexp {^(channel|bank)} $group]} {
    lappend groups_logic $group
  }
}

# Touched nets are routed again; every other net is held as it is.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}

# A net that loses a pin is routed again from scratch, since its old wire ends on that pin. A net
# that only gains pins keeps its wire for the router, which may reuse it; in trial m12 the router
# still routed the tapped write data net anew (its far load at 0.505 ns at ss in this stage's own
# timing, against 0.341 ns before, but under the limit at sign-off).
set cut [dict create]
proc cut_net {net} {
  global cut
  touch $net
  dict set cut [$net getName] 1
}

# A spare input leaves its tie net for the given net.
proc wire_input {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    cut_net $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# A gate from the spare of its kind nearest the given point, or nearest its inputs.
set new_nets 0
proc gate {kind groups name args} {
  set x 0.0
  set y 0.0
  foreach {pin net} $args {
    lassign [centre_of_net $net] px py
    set x [expr {$x + $px / ([llength $args] / 2)}]
    set y [expr {$y + $py / ([llength $args] / 2)}]
  }
  gate_at $kind $groups $name [list $x $y] {*}$args
}

# Of a net and the copies that repair buffers make of it, the one with a pin nearest the point; on
# a tie, the copy further down, behind the buffer (a weak net of bank 3's flag took a tap at the
# input of a buffer whose output was as near, in trial m11). A register's own output counts 300 um
# further, since its driver is weak and its load is often
# near the limit already. Once the base's slews are read (tap_slew below), a copy that the tap
# would take over 0.43 ns is left, unless every copy would: in compact trial cm16 a clear took the
# write data from the copy that feeds the template store, which went from near its limit to
# 0.65 ns, and each try then passed over the spares that tapped it until none was left.
set slews_read 0

proc nearest_copy {net point} {
  global slews_read
  set best $net
  set best_distance 1e30
  set fallback $net
  set fallback_distance 1e30
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets candidate]
    set driver [$candidate getFirstOutput]
    set penalty [expr {$driver ne "NULL" && [[$driver getInst] findITerm CLK] ne "NULL" ? 300 : 0}]
    set drive 1
    if {$driver ne "NULL"} {
      regexp {_(\d+)$} [[[$driver getInst] getMaster] getName] -> drive
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      set tap [distance [$inst getLocation] $point]
      set distance [expr {$tap + $penalty}]
      if {$distance <= $fallback_distance} {
        set fallback $candidate
        set fallback_distance $distance
      }
      if {$slews_read && [tap_slew $candidate $drive $tap] > 0.43} continue
      if {$distance <= $best_distance} {
        set best $candidate
        set best_distance $distance
      }
      if {![$iterm isOutputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        lappend nets [output_of $inst]
      }
    }
  }
  if {$best_distance == 1e30} {
    return $fallback
  }
  return $best
}

proc gate_at {kind groups name point args} {
  global block new_nets exact_inputs
  set inst [take_spare $kind $groups $point]
  foreach {pin net} $args {
    wire_input $inst $pin [expr {$exact_inputs ? $net : [nearest_copy $net [$inst getLocation]]}]
  }
  set output [odb::dbNet_create $block "metal_$name"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  touch $output
  incr new_nets
  puts "metal: $name on [$inst getName]"
  return $output
}

set exact_inputs 0

# A spare diode of the group joins a net that ends a long run there.
proc protect {net group} {
  set diode [take_spare diode_2 [list $group] [centre_of_net $net]]
  [$diode findITerm DIODE] connect $net
  touch $net
  puts "metal: diode [$diode getName] on [$net getName]"
}

# METAL-FIX TRACKS
# The base and the saturating ECO kept eight met4 tracks free through the channel between the
# score and map SRAMs (see setup.tcl), so the new nets can cross the channel there.
if {[llength [metal_fix_tracks]] > 0} {
  error "metal: the saturating revision's database still has the metal-fix obstruction"
}

global_route -start_incremental

# STATUS WRITE STROBE
# The strobe that clears TEMPLATE_ERROR is pending and write on address 0x003. The saturating
# revision already decodes address 0x003 for the read of the flags, beside the read data
# register: an AND4 takes the read term (pending and not write) with the zero tests of address
# bits 9:6 and 5:2 and the AND of bits 1:0. The strobe takes the three address terms and the
# pending and write registers' nets where they reach that AND4, and is made in the three groups
# nearest it, so that no register output gains a long wire.
proc driver_behind_buffers {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "metal: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}
set read_flag [register_named {^u_regfile\.rdata_hold\\\[4\\\]}]
set join [driver_behind_buffers [[$read_flag findITerm D] getNet]]
if {![string match "*__a21o_*" [[$join getMaster] getName]]} {
  error "metal: the flag bit of the read data is driven by [$join getName], not an AND-OR"
}
set status_read [driver_behind_buffers [[$join findITerm A1] getNet]]
if {![string match "*__and4_*" [[$status_read getMaster] getName]]} {
  error "metal: the read of STATUS is decoded by [$status_read getName], not an AND4"
}

# Repair may have swapped the AND4's pins, so the read term is told by its AND2B driver, whose
# inputs are the write and pending registers.
set address_terms {}
set read_gate ""
foreach pin {A B C D} {
  set net [[$status_read findITerm $pin] getNet]
  set driver [driver_behind_buffers $net]
  if {[string match "*__and2b_*" [[$driver getMaster] getName]]} {
    set read_gate $driver
  } else {
    lappend address_terms $net
  }
}
if {$read_gate eq "" || [llength $address_terms] != 3} {
  error "metal: no read term and three address terms at [$status_read getName]"
}
lassign $address_terms upper_low upper_high lower_three
set write [[$read_gate findITerm A_N] getNet]
set pending [[$read_gate findITerm B] getNet]
puts "metal: STATUS address decode taken from [$status_read getName] and [$read_gate getName]"

proc nearest_groups {point count} {
  global groups_logic
  lrange [lmap pair [lsort -real -index 1 [lmap group $groups_logic {
    list $group [distance [group_point $group] $point]
  }]] { lindex $pair 0 }] 0 [expr {$count - 1}]
}
set decode_point [$status_read getLocation]
set regfile [nearest_groups $decode_point 3]
puts "metal: strobe made in $regfile"

# Every gate of the strobe is taken nearest the decode, so that its taps are short.
set write_access [gate_at a21o_1 $regfile write_access $decode_point A1 $pending A2 $write]
set upper_n [gate_at nand2_1 $regfile address_upper_n $decode_point A $upper_low B $upper_high]
set lower_n [gate_at nand2_1 $regfile write_lower_n $decode_point A $lower_three B $write_access]
set write_status [gate_at nor2_1 $regfile write_status $decode_point A $upper_n B $lower_n]
set write_status [gate_at buf_8 $regfile write_status_buffered $decode_point A $write_status]

# The clears are made beside the write data registers, in the groups nearest them, so that no
# register output gains a long wire: the buffered strobe carries the decode there. A clear NAND
# drives a spare buffer of its own group.
set write_data {}
foreach bank {0 1 2 3} {
  lappend write_data [register_named "^u_regfile\\.access_wdata\\\\\\\[[expr {4 + $bank}]\\\\\\\]"]
}
# A try that passes spares over takes the third nearest group too, so that the clears do not use
# up one group's buffers (trial m45's second try ran out of buf_8 in the decode group).
set writers [nearest_groups [centre_of_insts $write_data] [expr {[llength $passed_over] ? 3 : 2}]]
puts "metal: clears made in $writers"

# FLAG HOLD
# The flag's own output, where it enters the logic of its next state, is replaced by the flag
# gated with its clear. The set term keeps its gates, so a set on the edge of a clear wins. The
# scan path and the read path keep the flag itself. Repair may have buffered the flag on its way,
# so the buffers are followed.
proc d_cone {flop} {
  set cone [dict create]
  set nets [list [[$flop findITerm D] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[$driver findITerm CLK] ne "NULL" || [dict exists $cone [$driver getName]]} continue
      dict set cone [$driver getName] 1
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return $cone
}

proc hold_loads_of {bank flag_net cone} {
  set loads {}
  set carriers [list $flag_net]
  while {[llength $carriers] > 0} {
    set carriers [lassign $carriers net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[is_buffer $master]} {
        lappend carriers [output_of $load]
      } elseif {[dict exists $cone [$load getName]]} {
        if {[regexp {__(inv|bufinv|clkinv)_\d+$} $master]} {
          error "metal: the flag of bank $bank reaches its next state through inverter [$load getName]"
        }
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] == 0} {
    error "metal: flag of bank $bank feeds nothing in its own next state"
  }
  return $loads
}

# CLEAR ROUTES
# A clear leaves the register file on a spare buffer and hops from group to group until its goal
# lies within 550 um, by the shortest way through groups with a free buffer and diode, in hops of
# at most 600 um (800 um at twice the cost), at most eight. Routed with every other net held, runs
# of 650 to 720 um reached 0.52 to 0.53 ns at the buf_8 inputs at their ends (trials m15, m20).
# Each run ends on a buffer or gate input with a spare diode of that group beside it. Taking at
# each hop the group nearest the goal failed twice: in trial m25 the clear of bank 3 turned back
# and ran out of hops, and in trial m39 the clear of bank 1 reached a group from which no group
# within 800 um lay nearer the goal, where a way round through the channel stations existed.
set spare_names [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([a-z0-9]+_\d+)_(.+)_\d+$} [$inst getName] -> group kind]} {
    dict lappend spare_names $group,$kind [$inst getName]
  }
}
# Spares that an earlier try passed over are not free: counted as free, a hop through control_0
# found no buffer there once its only free buf_8 had been passed over (compact trial cm7).
proc free_spares {kind group} {
  global spare_names used passed_over
  set count 0
  if {[dict exists $spare_names $group,$kind]} {
    foreach name [dict get $spare_names $group,$kind] {
      if {![dict exists $used $name] && $name ni $passed_over} {
        incr count
      }
    }
  }
  return $count
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> group]} {
    lappend groups $group
  }
}
proc hops {from goal reserved} {
  global groups
  if {[distance $from $goal] <= 550} {
    return {}
  }
  # Shortest way by wire from the start to a group within 550 um of the goal, through groups with
  # a free buffer and diode, hops of at most 600 um, or 800 um at a cost, and at most eight hops.
  set open [list [list [distance $from $goal] 0.0 $from {}]]
  set settled [dict create]
  while {[llength $open] > 0} {
    set open [lsort -real -index 0 $open]
    set open [lassign $open item]
    lassign $item estimate length here path
    if {[llength $path] > 0} {
      set last [lindex $path end]
      if {[dict exists $settled $last]} continue
      dict set settled $last 1
      if {[distance $here $goal] <= 550} {
        return $path
      }
    }
    if {[llength $path] >= 8} continue
    foreach group $groups {
      if {$group eq $reserved || $group in $path || [dict exists $settled $group]} continue
      if {[free_spares buf_8 $group] == 0 || [free_spares diode_2 $group] == 0} continue
      set point [group_point $group]
      set step [distance $here $point]
      if {$step > 800} continue
      set cost [expr {$step > 600 ? 2.0 * $step : $step}]
      set so_far [expr {$length + $cost}]
      lappend open [list [expr {$so_far + [distance $point $goal]}] $so_far $point [concat $path [list $group]]]
    }
  }
  error "metal: no way through the groups from $from toward $goal"
}

# The flag gate comes from the group with a free AND-OR nearest the pins of the flag's copy that
# reaches the hold load, so that its tap on that copy is short, and a spare buffer of that group
# drives the hold load when it lies more than 100 um away. Chosen by the hold load alone, the
# gate tapped weakly driven flag copies 200 to 280 um away (0.67 ns at ss, trial m15).
proc box_of_pins {net} {
  set left 1e12
  set bottom 1e12
  set right -1e12
  set top -1e12
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set left [expr {min($left, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set right [expr {max($right, $x)}]
    set top [expr {max($top, $y)}]
  }
  list $left $bottom $right $top
}
proc nearest_in_box {point box} {
  lassign $point x y
  lassign $box left bottom right top
  list [expr {min(max($x, $left), $right)}] [expr {min(max($y, $bottom), $top)}]
}
# A tap loads its copy's net. On the saturating layout of trial s37 a 97 um tap took the net of a
# buf_2 copy from 0.34 ns of slew at ss (this extraction) to 0.509 ns at sign-off, whose
# extraction loads nets up to 13% more: about 1.1 ps per um of tap on this extraction. A copy is
# tapped only where its slew, plus 1.1 ps per um of tap for a drive of 2 and less for stronger
# drivers, stays under 0.43 ns.
set base [file dirname $::env(ECO_START)]
read_spef -corner func_ss_100C_1v60 $base/5_2_eco.ss_100C_1v60.spef
reread_constraints
proc tap_slew {net drive tap} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    foreach edge {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $edge]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  expr {$worst + 0.0011 * $tap * 2.0 / max($drive, 2)}
}
set slews_read 1

# The four flag gates are taken first, so that the clears' hops do not use up the buffers of the
# groups beside the flag copies; a group needs a free buffer only where the hold load lies more
# than 100 um away.
set flag_gates [dict create]
foreach bank {0 1 2 3} {
  set flag [register_named "^u_bank$bank\\.saturated"]
  set flag_net [output_of $flag]
  set loads [hold_loads_of $bank $flag_net [d_cone $flag]]
  set goal [[[lindex $loads 0] getInst] getLocation]
  set carrier [[lindex $loads 0] getNet]
  foreach iterm $loads {
    if {[$iterm getNet] ne $carrier} {
      error "metal: the flag of bank $bank enters its next state on two copies"
    }
  }
  # Every copy of the flag through buffers, but the one that the hold loads leave; the flop's own
  # output counts 300 um further, as in nearest_copy.
  # A tap costs its length, weighted by the weakness of the copy's driver (a drive of 2 or less
  # counts whole, 4 half, more a quarter), and a hold load more than 400 um from the gate costs
  # the excess, which its buffer drives: in trials the gate tapped buf_2 copies 100 to 180 um
  # away (0.67 ns, m15, m16), or stood beside a copy 1 mm from its hold load (0.73 ns, m19).
  set copies {}
  set nets [list $flag_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets candidate]
    set penalty [expr {$candidate eq $flag_net ? 300 : 0}]
    set drive 1
    regexp {_(\d+)$} [[[[$candidate getFirstOutput] getInst] getMaster] getName] -> drive
    set weight [expr {$drive <= 2 ? 1.0 : ($drive <= 4 ? 0.5 : 0.25)}]
    lappend copies [list $candidate [box_of_pins $candidate] $penalty $weight $drive]
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [is_buffer [[$inst getMaster] getName]]} {
        lappend nets [output_of $inst]
      }
    }
  }

  set candidates {}
  foreach group $groups {
    set point [group_point $group]
    if {[free_spares a21o_1 $group] == 0} continue
    if {[distance $point $goal] > 100 && [free_spares buf_8 $group] == 0} continue
    set far [expr {max(0.0, [distance $point $goal] - 400)}]
    foreach copy $copies {
      lassign $copy net box penalty weight drive
      set tap [distance $point [nearest_in_box $point $box]]
      if {[tap_slew $net $drive $tap] > 0.43} continue
      lappend candidates [list $group [expr {$tap * $weight + $penalty + $far}] $net \
        [nearest_in_box $point $box] $tap]
    }
  }
  if {[llength $candidates] == 0} {
    error "metal: no group has a free AND-OR for the flag of bank $bank"
  }
  set candidates [lsort -real -index 1 $candidates]
  lassign [lindex $candidates 0] kept_group cost tap_net tap_point tap_distance
  set kept_distance [distance [group_point $kept_group] $goal]
  puts "metal: flag $bank gate in $kept_group, [format %.0f $tap_distance] um from its copy\
    [$tap_net getName] and [format %.0f $kept_distance] um from its hold load"

  # The gate takes the flag from that copy as it is; the hold loads then leave their own copy for
  # the gate's output. Its clear comes below.
  set exact_inputs 1
  set gate [gate_at a21o_1 [list $kept_group] "flag_${bank}_kept" $tap_point A1 $tap_net]
  set exact_inputs 0
  set kept $gate
  if {$kept_distance > 100} {
    set kept [gate_at buf_8 [list $kept_group] "flag_${bank}_kept_far" $goal A $kept]
  }
  foreach iterm $loads {
    cut_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $kept
    puts "metal: bank $bank flag hold [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set flag_gates $bank [list $kept_group $kept_distance [[$gate getFirstOutput] getInst]]
}

set route_report {}
foreach bank {0 1 2 3} {
  lassign [dict get $flag_gates $bank] kept_group kept_distance gate_inst
  set register [lindex $write_data $bank]
  set clear [gate_at nand2_1 $writers "clear_${bank}_n" [$register getLocation] \
    A $write_status B [output_of $register]]
  set nand [[$clear getFirstOutput] getInst]
  set buffer_groups [list [spare_group $nand]]
  if {[free_spares buf_8 [spare_group $nand]] == 0} {
    set buffer_groups $writers
  }
  set clear [gate_at buf_8 $buffer_groups "clear_${bank}_n_0" [$nand getLocation] A $clear]
  set first $clear
  set hop 1
  set path [hops [[[$clear getFirstOutput] getInst] getLocation] [group_point $kept_group] $kept_group]
  foreach station $path {
    set far [gate buf_8 [list $station] "clear_${bank}_n_$hop" A $clear]
    protect $clear $station
    set clear $far
    incr hop
  }
  wire_input $gate_inst A2 $clear
  protect $clear $kept_group
  lappend route_report "bank $bank: [[[$first getFirstOutput] getInst] getName], [join $path {, }], $kept_group ([format %.0f $kept_distance] um from the hold load)"
}
set out [open $build/reports/metal_eco.routes.txt w]
puts $out [join $route_report "\n"]
close $out

# METAL REVISION
# ID bit 8 takes its tie cell's HI output in place of LO.
set tie ""
foreach inst [$block getInsts] {
  if {[regexp {^u_regfile\.u_metal_revision\.g_bit\\\[0\\\]\.u_tie$} [$inst getName]]} {
    set tie $inst
  }
}
if {$tie eq ""} {
  error "metal: no tie cell for metal revision bit 0"
}
set low [[$tie findITerm LO] getNet]
set high [[$tie findITerm HI] getNet]
if {$low eq "NULL" || ($high ne "NULL" && [llength [$high getITerms]] > 1)} {
  error "metal: metal revision bit 0 is not on LO alone"
}
$tie setDoNotTouch 0
set removed_nets {}
if {$high ne "NULL"} {
  lappend removed_nets [$high getName]
  [$tie findITerm HI] disconnect
  odb::dbNet_destroy $high
}
[$tie findITerm LO] disconnect
[$tie findITerm HI] connect $low
$tie setDoNotTouch 1
cut_net $low

# The spares that were used are kept as they now stand.
dict for {name inst} $used {
  $inst setDoNotTouch 1
}

# ROUTE
# Only the touched nets are routed again. The others are dont_touch with a fixed wire type, so
# the router takes their wires as they are and routes around them. Antennas are cured with metal
# bridges, which add no cell.
proc route_nets {nets {started 1}} {
  global block build
  if {!$started} {
    global_route -start_incremental
  }
  set held 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
    $net setDoNotTouch 1
    $net setWireType FIXED
    incr held
  }
  global cut
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $cut [$net getName]]} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $build/reports/metal_eco.drc.rpt -droute_end_iter 64 \
    -bottom_routing_layer met1 -top_routing_layer met4 -bridge_antennas
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $net setWireType ROUTED
    }
  }
  return $held
}

# PIN ACCESS
# A held wire can lie over the only access point of a pin that the change connects (the HI pin of
# ID bit 8's tie cell in trial m10). The router then stops; the nets of every cell within 1 um of
# that pin's cell (3 and 6 um in later rounds) are routed again with the change, at most three
# rounds. They count as touched, and the run record lists them.
proc release_nets_near {inst reach} {
  global block
  set names {}
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] + $reach && [$near xMax] > [$box xMin] - $reach
        && [$near yMin] < [$box yMax] + $reach && [$near yMax] > [$box yMin] - $reach} {
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend names [$net getName]
        }
      }
    }
  }
  lsort -unique $names
}
set access_released {}
set started 1
for {set round 1} {1} {incr round} {
  if {![catch {route_nets [dict values $touched] $started} result]} break
  # The router's error names only its code; the pin is in its message in this stage's log.
  set inst_name ""
  if {[file exists $build/logs/6_final.log]} {
    set in [open $build/logs/6_final.log]
    foreach line [split [read $in] "\n"] {
      regexp {No access point for (\S+)/(\S+) } $line -> inst_name pin
    }
    close $in
  }
  if {$round > 3 && [dict exists $used [string map {\\ {}} $inst_name]]} {
    # A spare whose pin no neighbour's release opens is passed over by the next try: in compact
    # trial cm2 a register-file nor2_1 stayed shut in after three rounds.
    set channel [open $build/metal_eco.passed_over.txt a]
    puts $channel [string map {\\ {}} $inst_name]
    close $channel
    puts "metal: spares to pass over in the next try: [string map {\\ {}} $inst_name]"
    error $result
  }
  if {$round > 3 || ![string match "*DRT-0073*" $result] || $inst_name eq ""} {
    error $result
  }
  foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      $net setWireType ROUTED
    }
  }
  set inst [$block findInst [string map {\\ {}} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error $result
  }
  foreach name [release_nets_near $inst [expr {[lindex {1 3 6} [expr {$round - 1}]] * $units}]] {
    if {![dict exists $touched $name]} {
      lappend access_released $name
      cut_net [$block findNet $name]
    }
  }
  puts "metal: no access point for $inst_name/$pin, round $round; [llength $access_released] neighbouring nets released"
  set started 0
}
set held $result
puts "metal: [llength $access_released] neighbouring nets routed again for pin access: $access_released"
puts "metal: [dict size $touched] nets routed again, $held held, $new_nets new"

# DESIGN RULES
# Where the router cannot close the rules around a rewired spare with every neighbour fixed, the
# nets named in the violations and the nets of every cell that the violations touch (within 5 and
# 10 um in later rounds) are routed again with the change; at most three rounds. With 10 um from
# the first round, 66 to 83 nets went again (trials m20 to m23), and one near its limit came back
# at 0.527 ns (m23). They count as touched, and the run record lists them.
proc drc_faults {report} {
  global units
  set nets {}
  set boxes {}
  set in [open $report]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $units)} }]
    }
  }
  close $in
  list [lsort -unique $nets] $boxes
}

# The spares of the change within 2 um of any of the boxes.
proc spares_near {boxes} {
  global units used
  set reach [expr {2 * $units}]
  set near {}
  foreach fault $boxes {
    lassign $fault x0 y0 x1 y1
    dict for {name inst} $used {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach
          && [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach && $name ni $near} {
        lappend near $name
      }
    }
  }
  return $near
}

# The spares of that kind in that group abut the same tied neighbours: in trial m44 three tries
# took three nand2_1 of the register port's group in turn, and each kept its shorts. So the next
# try passes over the whole kind in that group; buffers and diodes, which the clears' hops count
# on by group, are passed over one by one.
proc pass_over {names {whole_kinds 1}} {
  global build spare_names
  set whole {}
  foreach name $names {
    if {$whole_kinds && [regexp {^spare_(.+_\d+)_(.+)_\d+$} $name -> group kind] && $kind ni {buf_8 diode_2}
        && [dict exists $spare_names $group,$kind]} {
      lappend whole {*}[dict get $spare_names $group,$kind]
    } else {
      lappend whole $name
    }
  }
  set passed [lsort -unique $whole]
  if {[llength $passed] > 0} {
    set channel [open $build/metal_eco.passed_over.txt a]
    puts $channel [join $passed "\n"]
    close $channel
    puts "metal: spares to pass over in the next try: $passed"
  }
}

set released {}
set first_fault_spares {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [drc_faults $build/reports/metal_eco.drc.rpt] names boxes
  if {[llength $names] == 0} break
  if {$round == 1} {
    set first_fault_spares [spares_near $boxes]
  }
  set reach [expr {5 * ($round - 1) * $units}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach fault $boxes {
      lassign $fault x0 y0 x1 y1
      if {[$box xMin] < $x1 + $reach && [$box xMax] > $x0 - $reach
          && [$box yMin] < $y1 + $reach && [$box yMax] > $y0 - $reach} {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend names [$net getName]
          }
        }
        break
      }
    }
  }
  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {![dict exists $touched $name]} {
      lappend released $name
    }
    cut_net $net
    lappend nets $net
  }
  puts "metal: design rule round $round, [llength $nets] nets routed again"
  route_nets $nets 0
}
# A fault that three rounds leave lies in a pocket where the router cannot reach a rewired spare's
# pins with its abutting neighbours in place: in trials m42 and m43 a nand2_1 of the register
# port's group, between a tie-connected nor2_1 and a tap, kept shorts on met1 on its input and
# output. The spares of the change within 2 um of each fault are written down, and the make rule
# runs the stage again from the start, passing them over.
proc pass_over_faults {} {
  global build
  set faults_left [drc_faults $build/reports/metal_eco.drc.rpt]
  if {[llength [lindex $faults_left 0]] == 0} {
    return 0
  }
  pass_over [spares_near [lindex $faults_left 1]]
  return 1
}
if {[pass_over_faults]} {
  error "metal: design rule violations are left after three rounds"
}
puts "metal: [llength $released] neighbouring nets routed again for the design rules: $released"

# ANTENNA CURE
# A net that still breaks the antenna rule takes the free spare diode nearest the pin that it
# endangers, and is routed again; at most three rounds.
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
set all_groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+)_tie$} [$inst getName] -> group]} {
    lappend all_groups $group
  }
}
for {set round 1} {$round <= 3} {incr round} {
  check_antennas -report_file $build/reports/metal_eco.antenna.$round.rpt
  set faults [antenna_faults $build/reports/metal_eco.antenna.$round.rpt]
  if {[dict size $faults] == 0} break
  global_route -start_incremental
  set cured {}
  dict for {name pin_inst} $faults {
    set net [$block findNet $name]
    set point [[$block findInst $pin_inst] getLocation]
    set diode [take_spare diode_2 $all_groups $point]
    [$diode findITerm DIODE] connect $net
    $diode setDoNotTouch 1
    touch $net
    lappend cured $net
    puts "metal: round $round, diode [$diode getName] on $name at $pin_inst"
  }
  route_nets $cured
  if {[pass_over_faults]} {
    error "metal: the antenna round left design rule violations"
  }
}

# SLEW AND LOAD
# The change can neither size nor buffer, and a net routed again round a fault can come back too
# long for its driver: in compact trial cm2 the design-rule rounds routed 196 neighbours again,
# among them the score SRAM's port-1 address nets, which then read 0.95 ns of slew at sign-off.
# A neighbour that the rounds left over a slew or load limit is routed once more on its own, now
# that the faults round it are gone (compact trial cm10: 0.55 ns on one such net). A violation
# left on a net that the change routed fails the stage, and the next try passes over the spares
# on those nets and inside the first design-rule round's faults, one by one: passed over by whole
# kinds, they took the strobe's gates out of the read-back group, and the gates that stood in for
# them lay 100 to 250 um apart in three groups (compact trial cm9).
proc broken_limits {} {
  global block touched access_released released used
  set routed_now [concat [dict keys $touched] $access_released $released]
  with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
  set lines {}
  set nets {}
  set spares {}
  foreach line [split $limits "\n"] {
    if {![regexp {^(\S+)/(\S+)\s.*\(VIOLATED\)} $line -> inst_name pin]} continue
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} continue
    set net [[$inst findITerm $pin] getNet]
    if {[$net getName] ni $routed_now} continue
    lappend lines $line
    set on_spare 0
    set driver [$net getFirstOutput]
    set tapped [expr {$driver ne "NULL" && ![dict exists $used [[$driver getInst] getName]]}]
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $used $name]} {
        lappend spares [list $name $tapped]
        set on_spare 1
      }
    }
    if {!$on_spare && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  list $lines $nets [lsort -unique $spares]
}

# A spare that taps a net of the base whose slew the tap broke goes with its whole kind in its
# group, so that the next try takes that gate from another group, nearer the tap: passed over one
# by one, three a21o_1 of the read-back group in turn tapped the register file's pending write
# 200 um away (compact trial cm12). The others go one by one.
proc pass_over_broken {broken_spares} {
  global first_fault_spares
  set whole {}
  set single $first_fault_spares
  foreach entry $broken_spares {
    lassign $entry name tapped
    if {$tapped} {
      lappend whole $name
    } else {
      lappend single $name
    }
  }
  pass_over [lsort -unique $whole] 1
  pass_over [lsort -unique $single] 0
}
read_extracted_parasitics metal_eco
reread_constraints
lassign [broken_limits] broken neighbours broken_spares
if {[llength $neighbours] > 0} {
  foreach net $neighbours {
    cut_net $net
  }
  puts "metal: [llength $neighbours] neighbours over a slew or load limit routed once more: [lmap net $neighbours { $net getName }]"
  route_nets $neighbours 0
  if {[pass_over_faults]} {
    error "metal: routing the neighbours once more left design rule violations"
  }
  read_extracted_parasitics metal_eco
  reread_constraints
  lassign [broken_limits] broken neighbours broken_spares
}
if {[llength $broken] > 0} {
  puts "METAL CHANGE FAIL"
  puts [join $broken "\n"]
  pass_over_broken $broken_spares
  error "metal: [llength $broken] slew and load violations on nets that the change routed"
}

set out [open $build/reports/metal_eco.touched.txt w]
puts $out [join [lsort [concat [dict keys $touched] $removed_nets]] "\n"]
close $out

# CHECKS
# Cells must stand exactly as they were, and no antenna rule may be broken.
set faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend faults "added $name"
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [dict get $start_cells $name]} {
    lappend faults "changed $name: $now, was [dict get $start_cells $name]"
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend faults "cell count [llength [$block getInsts]], was [dict size $start_cells]"
}
set antenna_violations [check_antennas -report_file $build/reports/metal_eco.antenna.rpt]
if {$antenna_violations > 0} {
  lappend faults "$antenna_violations antenna violations"
}
if {[llength $faults] > 0} {
  puts "METAL CHANGE FAIL"
  puts [join [lrange $faults 0 19] "\n"]
  error "metal: the change broke the layout rules of a metal revision"
}

# TIMING
# The new paths at ss and ff on extracted wires.
read_extracted_parasitics metal_eco
reread_constraints

set report $build/reports/metal_eco.timing.rpt
set flags [lmap bank {0 1 2 3} { register_named "^u_bank$bank\\.saturated" }]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  set_mode func
  report_checks -path_delay max -to [lmap flag $flags { get_pins [$flag getName]/D }] \
    -scenes func_$corner -format end >> $report
  report_checks -path_delay max -to [lmap flag $flags { get_pins [$flag getName]/D }] \
    -scenes func_$corner -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay min -to [lmap flag $flags { get_pins [$flag getName]/D }] \
    -scenes func_$corner -format end >> $report
}
foreach {delay scene} {max func_ss_100C_1v60 min func_ff_n40C_1v95 max shift_ss_100C_1v60 min shift_ff_n40C_1v95} {
  report_checks -path_delay $delay -scenes $scene -group_path_count 5 -format end >> $report
}
report_checks -path_delay max -scenes func_ss_100C_1v60 -group_path_count 3 -endpoint_path_count 1 \
  -fields {capacitance fanout} -digits 3 >> $report
# NEW NETS
# Each new net with the spare that drives it, its routed length, its loads (spare diodes count),
# and the worst setup slack at ss and hold slack at ff of the paths through its driver; then the
# spares used by region.
set out [open $build/reports/metal_eco.nets.txt w]
puts $out [format "%-28s %-34s %8s %5s %8s %8s" net driver length_um loads setup_ss hold_ff]
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
  if {![string match "metal_*" [$net getName]]} continue
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($units)}]
  set driver [$net getFirstOutput]
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set setup [get_property [lindex [find_timing_paths -through $pin -path_delay max \
    -scenes func_ss_100C_1v60] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $pin -path_delay min \
    -scenes func_ff_n40C_1v95] 0] slack]
  puts $out [format "%-28s %-34s %8.0f %5d %8.3f %8.3f" [$net getName] [[$driver getInst] getName] \
    $length [expr {[llength [$net getITerms]] - 1}] $setup $hold]
}
set by_region [dict create]
dict for {name inst} $used {
  if {![regexp {^spare_([a-z0-9]+)_\d+_} $name -> region]} {
    error "metal: $name is not a spare"
  }
  dict incr by_region $region
}
puts $out "spares used by region: $by_region"
close $out

puts "METAL CHANGE PASS: [dict size $used] spares used, no cell added, removed, moved or resized,\
  no antenna violation"

save_stage 6_final
write_verilog $build/6_final.v
