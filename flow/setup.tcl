set design $::env(DESIGN)
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# CORNERS
# Setup is closed at the slow corner and hold at the fast one; the typical corner is for clock slew.
# Each corner's wires take the extraction rules that sign-off extracts it with.
set corners [dict create \
  ss_100C_1v60 [list $::env(LIB_SLOW) $::env(RC_RULES).max.calibre] \
  tt_025C_1v80 [list $::env(LIB_TYPICAL) $::env(RC_RULES).nom.calibre] \
  ff_n40C_1v95 [list $::env(LIB_FAST) $::env(RC_RULES).min.calibre]]
set modes [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)]

# Resistance of one cut (ohm), for estimates and extraction
set via_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

set signal_layers met1-met4
set clock_layers met3-met4
set dont_use $::env(DONT_USE)

# Routing tracks: x offset, x pitch, y offset, y pitch (um)
set tracks [dict create \
  li1 {0.23 0.46 0.17 0.34} \
  met1 {0.17 0.34 0.17 0.34} \
  met2 {0.23 0.46 0.23 0.46} \
  met3 {0.34 0.68 0.34 0.68} \
  met4 {0.46 0.92 0.46 0.92} \
  met5 {1.70 3.40 1.70 3.40}]

# Resistance and capacitance per micron of each routing layer, from the rules' tables for a
# wire of least width between two neighbours one track away, over the substrate.
proc layer_rc_from_rules {rules} {
  global tracks
  set names {1 li1 2 met1 3 met2 4 met3 5 met4 6 met5}
  set channel [open $rules]
  set lines [split [read $channel] "\n"]
  close $channel
  set found {}
  set table ""
  foreach line $lines {
    if {[regexp {^Metal (\d) (RESOVER|OVER) 0$} $line -> level kind]} {
      set table [list $level $kind]
      continue
    }
    if {$table eq "" || ![regexp {^[0-9.e+-]+( [0-9.e+-]+){3}$} $line]} {
      if {[string match "END*" $line]} { set table "" }
      continue
    }
    lassign $table level kind
    lassign $line distance coupling ground resistance
    set layer [dict get $names $level]
    if {$kind eq "RESOVER"} {
      if {![dict exists $found $layer resistance]} { dict set found $layer resistance $resistance }
      continue
    }
    set technology [[ord::get_db] getTech]
    set routing [$technology findLayer $layer]
    set units [$technology getDbUnitsPerMicron]
    lassign [dict get $tracks $layer] x_offset x_pitch y_offset y_pitch
    set pitch [expr {[$routing getDirection] eq "HORIZONTAL" ? $y_pitch : $x_pitch}]
    set gap [expr {$pitch - double([$routing getWidth]) / $units}]
    if {![dict exists $found $layer capacitance] && $distance >= $gap - 1e-6} {
      dict set found $layer capacitance [expr {$ground + 2.0 * $coupling}]
    }
  }
  return $found
}

# VIEWS
proc read_libraries {} {
  global corners dont_use
  dict for {corner views} $corners {
    read_liberty [lindex $views 0]
  }
  foreach sram $::env(SRAM_LIBS) {
    read_liberty $sram
  }
  set_dont_use $dont_use
}

proc read_constraints {} {
  global corners modes signal_layers clock_layers via_ohms
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  dict for {corner views} $corners {
    set libraries [concat [list [lindex $views 0]] $::env(SRAM_LIBS)]
    dict for {mode sdc} $modes {
      define_scene ${mode}_$corner -mode $mode -liberty $libraries
    }
  }

  # WIRES
  dict for {corner views} $corners {
    dict for {layer rc} [layer_rc_from_rules [lindex $views 1]] {
      dict for {mode sdc} $modes {
        set_layer_rc -corner ${mode}_$corner -layer $layer \
          -resistance [dict get $rc resistance] -capacitance [dict get $rc capacitance]
      }
    }
  }
  dict for {via ohms} $via_ohms {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Routed wires are extracted corner by corner with the kit's rules and handed to the timer.
proc read_extracted_parasitics {name} {
  global build corners modes via_ohms
  dict for {via ohms} $via_ohms {
    [[ord::get_db_tech] findLayer $via] setResistance $ohms
  }
  dict for {corner views} $corners {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file [lindex $views 1]
    write_spef $build/$name.$corner.spef
    dict for {mode sdc} $modes {
      read_spef -corner ${mode}_$corner $build/$name.$corner.spef
    }
  }
}

# Repair leaves the nets of constant ports unbuffered, and scan_en and test_mode are held constant
# in both modes; they are freed for the repairs, which then also time them as signals.
proc free_test_pins {} {
  global modes
  dict for {mode sdc} $modes {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
}

# The SDC picks the reference register of each port budget when it is read, and open_stage reads
# it before any scene or wire exists. The register picked then lay 0.03 ns (ff) to 0.12 ns (ss)
# after the mean arrival that sign-off finds on its extraction. Behind the tree a stage therefore
# reads the SDC again once its wires are estimated or extracted, and frees the test pins only after
# that, because the SDC holds them again.
proc reread_constraints {} {
  global modes
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  if {[info exists ::change_margins]} {
    keep_change_margins
  }
}

# CHANGE MARGINS
# The saturating ECO puts its clamp into each bank's accumulate loop and SRAM write data, and
# adds the flags to the STATUS read. The repair steps of the base keep the slack that it takes on
# those endpoints alone, as extra setup uncertainty on their capture clock pins in functional
# mode; sign-off reads the SDC as written. Release 1.2's ECO took up to 1.30 ns, and the flow read
# 0.14 ns below sign-off, so the sums and the accumulator SRAMs' write clock pins keep 1.45 ns and
# the read data register 0.2 ns. At 85 MHz the ECO took up to 1.21 ns on the loops, 1.19 ns on
# the write data and 0.14 ns on the read data (sign-off, base trial e65 against saturating trial
# s67), and the flow read the write data 0.04 ns below sign-off: 1.25, 1.23 and 0.18 ns, inside
# what is kept, so no margin is added.
proc keep_change_margins {} {
  set_mode func
  set_clock_uncertainty -setup [expr {0.40 + 1.45}] \
    [get_pins {u_bank*.sum_value*/CLK u_bank*.u_acc_*.u_macro/clk0}]
  set_clock_uncertainty -setup [expr {0.40 + 0.20}] [get_pins u_regfile.rdata_hold*/CLK]
}

# The SDC sets no uncertainty on pins, so a check that judges it as written takes these off.
proc drop_change_margins {} {
  set_mode func
  unset_clock_uncertainty -setup \
    [get_pins {u_bank*.sum_value*/CLK u_bank*.u_acc_*.u_macro/clk0 u_regfile.rdata_hold*/CLK}]
}

# STAGES
# Behind the clock tree the port budgets count from the tree's mean arrival, which the SDC reads
# once clock_tree_built is set.
proc open_stage {name {tree_built 0}} {
  global build
  set ::clock_tree_built $tree_built
  read_db $build/$name.odb
  read_libraries
  read_constraints
}

source flow/check_spares.tcl

# METAL-FIX TRACKS
# A metal-only change routes its new nets with every other net held, and the channel between the
# score and map SRAMs is full: in trials of metal revision 1 (m9, m10), the nets from the decode
# group to the groups north of the channel went round an SRAM, 2.2 to 2.7 mm for 0.5 to 0.7 mm, and
# broke the slew limit at buf_8 outputs; a global-route capacity cut there left the detailed
# routes as they were. So the base's routing stage puts a met4 obstruction 8 um wide (eight
# tracks) from the decode group north through the channel, which the base and the saturating ECO
# route round. The finish stage takes it away, so that the final database and GDS do not carry it;
# the saturating ECO puts it back while it routes, and a metal change routes its nets there.
proc keep_metal_fix_tracks {} {
  set block [ord::get_db_block]
  if {[llength [metal_fix_tracks]] > 0} {
    error "tracks: the metal-fix obstruction is there already"
  }
  set units [$block getDbUnitsPerMicron]
  set tie [$block findInst spare_decode_0_tie]
  if {$tie eq "NULL"} {
    error "tracks: no decode group"
  }
  lassign [$tie getLocation] x y
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && ![string match "u_bank*" [$inst getName]]} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  set layer [[ord::get_db_tech] findLayer met4]
  set box [list $x $y [expr {$x + 8 * $units}] [expr {$top + 100 * $units}]]
  odb::dbObstruction_create $block $layer {*}$box
  puts "tracks: met4 kept free in [lmap value $box { expr {$value / double($units)} }]"
}

proc metal_fix_tracks {} {
  set found {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "met4"} {
      lappend found $obstruction
    }
  }
  return $found
}

proc free_metal_fix_tracks {} {
  set found [metal_fix_tracks]
  if {[llength $found] != 1} {
    error "tracks: [llength $found] met4 obstructions, not the one that keeps the metal-fix tracks"
  }
  odb::dbObstruction_destroy [lindex $found 0]
  puts "tracks: met4 obstruction taken away"
}

proc save_stage {name} {
  global build
  if {[file exists $build/spares.txt]} {
    check_spares $build/spares.txt
  }
  write_db $build/$name.odb
  write_def $build/$name.def
}
