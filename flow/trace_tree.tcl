source flow/setup.tcl
set stage $::env(TRACE_STAGE)
set trace_out $::env(TRACE_OUT)
file mkdir $trace_out
open_stage $stage [expr {$stage ne "3_4_place"}]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $trace_out/tree.$stage.txt w]
puts $report "core_clk tree of $build at $stage"

proc microns {value} {
  global units
  expr {double($value) / $units}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc module_of {name} {
  if {[string match spare_* $name]} { return spare }
  if {[string match scan_lockup* $name]} { return scan_lockup }
  lindex [split $name .] 0
}

proc section {title} {
  global report
  puts $report "\n$title"
}

proc row {format args} {
  global report
  puts $report [format $format {*}$args]
}

# CELL ROLES
# Flops, latches and macros end the clock. Clock gates and buffers pass it on. Antenna diodes and
# antenna loads (cells with no output net) on a clock net are neither, and are counted apart.
proc cell_role {master} {
  set name [$master getName]
  if {[$master isBlock]} { return macro }
  if {[string match *dlclkp* $name]} { return gate }
  if {[regexp {__dl[a-z]*_} $name]} { return latch }
  if {[regexp {__(s?df|edf)} $name]} { return register }
  if {[string match *diode* $name]} { return diode }
  if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)} $name]} { return buffer }
  return logic
}

# TREE WALK
# Cells: level, role, master, input net, output net, parent cell. Sinks: driver level, kind, net,
# driving cell. The port's own net is level 0.
proc walk_tree {net} {
  set cells [dict create]
  set sinks [dict create]
  set loads 0
  set level 0
  set nets [list [list $net ""]]
  while {[llength $nets]} {
    incr level
    set next {}
    foreach pair $nets {
      lassign $pair net parent
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set role [cell_role [$inst getMaster]]
        set pin [[$iterm getMTerm] getName]
        if {$role in {register latch macro}} {
          if {[string match spare_* [$inst getName]]} { set role spare }
          dict set sinks "[$inst getName]/$pin" [list [expr {$level - 1}] $role [$net getName] $parent]
          continue
        }
        if {$role eq "gate" && $pin ne "CLK"} continue
        if {[dict exists $cells [$inst getName]]} continue
        set out ""
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { set out [$output getNet] }
        }
        if {$role eq "diode" || $out eq ""} {
          incr loads
          continue
        }
        dict set cells [$inst getName] [list $level $role [[$inst getMaster] getName] [$net getName] \
          [expr {$out eq "" ? "" : [$out getName]}] $parent]
        if {$out ne ""} { lappend next [list $out [$inst getName]] }
      }
    }
    set nets $next
  }
  list $cells $sinks $loads
}

set clock_net [[$block findBTerm core_clk] getNet]
lassign [walk_tree $clock_net] cells sinks antenna_loads
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_place [list [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]] \
  [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]]

proc sink_inst {pin} {
  global block
  regexp {^(.*)/[^/]+$} $pin -> name
  $block findInst $name
}

# The gate above each cell and sink, if any.
proc gate_above {name} {
  global cells
  while {$name ne ""} {
    if {[lindex [dict get $cells $name] 1] eq "gate"} { return $name }
    set name [lindex [dict get $cells $name] 5]
  }
  return ""
}

set map_sram ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *map_sram* [$inst getName]]} {
    set map_sram $inst
  }
}
if {$map_sram eq ""} {
  error "trace: no map SRAM found"
}
set map_box [$map_sram getBBox]
lassign [list [microns [$map_box xMin]] [microns [$map_box yMin]] [microns [$map_box xMax]] [microns [$map_box yMax]]] \
  map_left map_bottom map_right map_top

# Sinks within 25 um (either axis) of each sink, by a grid of 25 um cells.
proc neighbours {places} {
  set grid [dict create]
  foreach place $places {
    lassign $place x y
    dict lappend grid [list [expr {int($x / 25)}] [expr {int($y / 25)}]] $place
  }
  set total 0
  foreach place $places {
    lassign $place x y
    set gx [expr {int($x / 25)}]
    set gy [expr {int($y / 25)}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {![dict exists $grid [list [expr {$gx + $dx}] [expr {$gy + $dy}]]]} continue
        foreach other [dict get $grid [list [expr {$gx + $dx}] [expr {$gy + $dy}]]] {
          if {abs([lindex $other 0] - $x) <= 25 && abs([lindex $other 1] - $y) <= 25} { incr total }
        }
      }
    }
    incr total -1
  }
  expr {[llength $places] ? double($total) / [llength $places] : 0.0}
}

proc spread {places} {
  set xs [lmap place $places { lindex $place 0 }]
  set ys [lmap place $places { lindex $place 1 }]
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set sum 0.0
  foreach place $places {
    set sum [expr {$sum + [distance $place [list $cx $cy]]}]
  }
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys] $cx $cy [expr {$sum / [llength $places]}]
}

if {$stage eq "3_4_place"} {
  # SINKS
  set kinds [dict create]
  foreach {pin info} $sinks {
    lassign $info level role
    set kind [expr {$role eq "macro" ? "SRAM clock pins" : $role eq "spare" ? "spare flops" :
      $role eq "latch" ? "latches" : $level == 0 ? "registers, ungated" : "registers behind gates"}]
    dict lappend kinds $kind [centre [sink_inst $pin]]
  }
  dict set kinds "all sinks" [concat {*}[dict values $kinds]]
  section "SINKS (the builder's, gates excluded)"
  row "%-24s %6s %21s %21s %10s %10s %11s" kind count "x span um" "y span um" "from pin" "to centre" "within 25um"
  foreach kind {"registers, ungated" "registers behind gates" "spare flops" latches "SRAM clock pins" "all sinks"} {
    if {![dict exists $kinds $kind]} {
      row "%-24s %6d" $kind 0
      continue
    }
    set places [dict get $kinds $kind]
    lassign [spread $places] x0 y0 x1 y1 cx cy mean
    set from_pin [expr {[tcl::mathop::+ {*}[lmap place $places { distance $place $pin_place }]] / [llength $places]}]
    row "%-24s %6d %10.0f %10.0f %10.0f %10.0f %10.0f %10.0f %11.1f" $kind [llength $places] $x0 $x1 $y0 $y1 \
      $from_pin $mean [neighbours $places]
  }
  set gate_count [llength [dict keys [dict filter $cells script {name info} { expr {[lindex $info 1] eq "gate"} }]]]
  row "%-24s %6d" "clock gates" $gate_count
  row "%-24s %6d" "other tree cells" [expr {[dict size $cells] - $gate_count}]
  row "core_clk pin at (%.0f, %.0f) um; distances are Manhattan, in um" {*}$pin_place

  # BY MODULE
  set modules [dict create]
  set gated [dict create]
  foreach {pin info} $sinks {
    set module [module_of $pin]
    dict lappend modules $module [centre [sink_inst $pin]]
    if {[lindex $info 0] > 0} { dict incr gated $module }
  }
  section "SINKS BY MODULE"
  row "%-18s %6s %6s %21s %21s %10s %11s" module sinks gated "x span um" "y span um" "to centre" "within 25um"
  foreach module [lsort [dict keys $modules]] {
    set places [dict get $modules $module]
    lassign [spread $places] x0 y0 x1 y1 cx cy mean
    row "%-18s %6d %6d %10.0f %10.0f %10.0f %10.0f %10.0f %11.1f" $module [llength $places] \
      [expr {[dict exists $gated $module] ? [dict get $gated $module] : 0}] $x0 $x1 $y0 $y1 $mean [neighbours $places]
  }

  # CLOCK GATES
  # Each gate with its loads; the tree stage puts a row gate at the centre of its loads.
  set gate_rows {}
  foreach {name info} $cells {
    if {[lindex $info 1] ne "gate"} continue
    set places {}
    set load_modules {}
    set macro 0
    foreach iterm [[$block findNet [lindex $info 4]] getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
      lappend places [centre [$iterm getInst]]
      lappend load_modules [module_of [[$iterm getInst] getName]]
    }
    if {![llength $places]} continue
    lassign [spread $places] x0 y0 x1 y1 cx cy mean
    lappend gate_rows [list $name [expr {$macro ? "SRAM port" : "row"}] [lsort -unique $load_modules] [llength $places] \
      $x0 $y0 $x1 $y1 $cx $cy [expr {$x1 - $x0 + $y1 - $y0}] $places]
  }
  section "CLOCK GATES BY LOADS' MODULE"
  row "%-18s %-9s %5s %16s %22s" module kind gates "loads min/avg/max" "half-perimeter um min/avg/max"
  set groups [dict create]
  foreach gate $gate_rows {
    dict lappend groups [list [join [lindex $gate 2] +] [lindex $gate 1]] $gate
  }
  foreach key [lsort [dict keys $groups]] {
    set group [dict get $groups $key]
    set loads [lmap gate $group { lindex $gate 3 }]
    set spans [lmap gate $group { lindex $gate 10 }]
    row "%-18s %-9s %5d %5d %5.1f %5d %7.0f %7.0f %7.0f" {*}$key [llength $group] [tcl::mathfunc::min {*}$loads] \
      [expr {double([tcl::mathop::+ {*}$loads]) / [llength $loads]}] [tcl::mathfunc::max {*}$loads] \
      [tcl::mathfunc::min {*}$spans] [expr {[tcl::mathop::+ {*}$spans] / [llength $spans]}] [tcl::mathfunc::max {*}$spans]
  }

  # TEMPLATE-STORE GATES
  # Each load is placed against the map SRAM: west of it (beside its west edge), south of it
  # (below its south edge, east of its west edge), north of it, or elsewhere. A leaf with loads
  # both west and south must be wired round the SRAM's south-west corner.
  section [format "TEMPLATE-STORE GATES (map SRAM %s at %.0f %.0f to %.0f %.0f um)" [$map_sram getName] \
    $map_left $map_bottom $map_right $map_top]
  row "%-52s %5s %15s %11s %5s %5s %5s %5s %7s %8s" gate loads "centre um" "span um" west south north other corner "centre"
  set corner_gates 0
  set covered_gates 0
  foreach gate [lsort -index 0 -dictionary $gate_rows] {
    if {"u_template_store" ni [lindex $gate 2]} continue
    lassign $gate name kind load_modules count x0 y0 x1 y1 cx cy span places
    set sides [dict create west 0 south 0 north 0 other 0]
    foreach place $places {
      lassign $place x y
      if {$x < $map_left && $y >= $map_bottom && $y <= $map_top} {
        dict incr sides west
      } elseif {$y < $map_bottom && $x >= $map_left} {
        dict incr sides south
      } elseif {$y > $map_top} {
        dict incr sides north
      } else {
        dict incr sides other
      }
    }
    set round [expr {[dict get $sides west] > 0 && [dict get $sides south] > 0}]
    incr corner_gates $round
    set inside [expr {$cx > $map_left && $cx < $map_right && $cy > $map_bottom && $cy < $map_top}]
    incr covered_gates $inside
    row "%-52s %5d %7.0f %7.0f %5.0fx%-5.0f %5d %5d %5d %5d %7s %8s" [string map {\\ ""} $name] $count $cx $cy \
      [expr {$x1 - $x0}] [expr {$y1 - $y0}] {*}[dict values $sides] \
      [expr {$round ? "round" : "-"}] [expr {$inside ? "on SRAM" : "free"}]
  }
  row "%d template-store gates have loads on both sides of the map SRAM's south-west corner, %d their loads' centre on it" \
    $corner_gates $covered_gates

  # SPARE GROUPS AND DECAP
  set spare_groups [dict create]
  set decap 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *decap* [[$inst getMaster] getName]]} { incr decap }
    if {![regexp {^spare_([a-z0-9]+_[0-9]+)_} $name -> group]} continue
    dict lappend spare_groups $group [list [centre $inst] [string match *sdfrtp* [[$inst getMaster] getName]]]
  }
  set all_places [lmap {pin info} $sinks { centre [sink_inst $pin] }]
  set store_places [lmap {pin info} [dict filter $sinks key u_template_store*] { centre [sink_inst $pin] }]
  section "SPARE GROUPS"
  row "%-14s %5s %5s %15s %18s %24s" group cells flops "centre um" "sinks within 40um" "template store within 40um"
  foreach group [lsort -dictionary [dict keys $spare_groups]] {
    set members [dict get $spare_groups $group]
    set places [lmap member $members { lindex $member 0 }]
    lassign [spread $places] x0 y0 x1 y1 cx cy mean
    set near 0
    foreach place $all_places {
      if {abs([lindex $place 0] - $cx) <= 40 && abs([lindex $place 1] - $cy) <= 40} { incr near }
    }
    set near_store 0
    foreach place $store_places {
      if {abs([lindex $place 0] - $cx) <= 40 && abs([lindex $place 1] - $cy) <= 40} { incr near_store }
    }
    row "%-14s %5d %5d %7.0f %7.0f %18d %24d" $group [llength $members] \
      [tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] $cx $cy $near $near_store
  }
  row "%d spare groups, %d decap cells, %d placement blockages" [dict size $spare_groups] $decap [llength [$block getBlockages]]
}

if {$stage ne "3_4_place"} {
  # LEVELS
  set leaves [dict create]
  foreach {pin info} $sinks {
    if {[lindex $info 3] ne ""} { dict incr leaves [lindex $info 3] }
  }
  set counts [dict create]
  foreach {name info} $cells {
    lassign $info level role master
    regsub {^sky130_fd_sc_hd__} $master "" master
    set kind [expr {$role eq "gate" ? "gates" : $master in {clkbuf_4 clkbuf_8 clkbuf_16} ? $master : "other"}]
    dict incr counts [list $level $kind]
    dict incr counts [list $level cells]
    if {[dict exists $leaves $name]} { dict incr counts [list $level leaves] }
    if {[string match clock_split* $name]} { dict incr counts [list $level splits] }
  }
  foreach {pin info} $sinks {
    dict incr counts [list [lindex $info 0] sinks]
  }
  section "TREE BY LEVEL (level 0 is the port's net; a sink's level is its driver's)"
  set columns {cells clkbuf_4 clkbuf_8 clkbuf_16 other gates leaves splits sinks}
  row "%5s %6s %8s %8s %9s %6s %6s %6s %6s %6s" level {*}$columns
  set levels [tcl::mathfunc::max {*}[lmap {name info} $cells { lindex $info 0 }]]
  set totals [dict create]
  for {set level 0} {$level <= $levels} {incr level} {
    set values {}
    foreach column $columns {
      set value [expr {[dict exists $counts [list $level $column]] ? [dict get $counts [list $level $column]] : 0}]
      lappend values $value
      dict incr totals $column $value
    }
    row "%5d %6d %8d %8d %9d %6d %6d %6d %6d %6d" $level {*}$values
  }
  row "%5s %6d %8d %8d %9d %6d %6d %6d %6d %6d" all {*}[lmap column $columns { dict get $totals $column }]
  row "%d levels, %d buffers, %d gates; %d antenna diodes and loads on tree nets, not counted as cells" $levels \
    [expr {[dict get $totals cells] - [dict get $totals gates]}] [dict get $totals gates] $antenna_loads

  # OTHER CLOCKS
  foreach other {fs_clk reg_clk} {
    lassign [walk_tree [[$block findBTerm $other] getNet]] other_cells other_sinks
    set gates [llength [lmap {name info} $other_cells { if {[lindex $info 1] ne "gate"} continue; set name }]]
    row "%s: %d buffers, %d gates, %d sinks" $other [expr {[dict size $other_cells] - $gates}] $gates [dict size $other_sinks]
  }

  # BUFFERS BY THE SINKS BELOW THEM
  set below [dict create]
  foreach {pin info} $sinks {
    set module [module_of $pin]
    set name [lindex $info 3]
    while {$name ne "" && ![dict exists $below $name $module]} {
      dict set below $name $module 1
      set name [lindex [dict get $cells $name] 5]
    }
  }
  set domains [dict create]
  foreach {name info} $cells {
    if {[lindex $info 1] eq "gate"} continue
    set modules [expr {[dict exists $below $name] ? [dict keys [dict get $below $name]] : {}}]
    set domain [expr {[llength $modules] == 1 ? [lindex $modules 0] : "shared"}]
    dict incr domains [list $domain buffers]
    if {[gate_above $name] ne ""} { dict incr domains [list $domain gated] }
    if {[dict exists $leaves $name]} {
      dict incr domains [list $domain leaves]
      dict incr domains [list $domain leaf_sinks] [dict get $leaves $name]
    }
  }
  section "BUFFERS BY THE SINKS BELOW THEM (shared: sinks of several modules)"
  row "%-18s %8s %13s %7s %11s %10s" domain buffers "behind gates" leaves "leaf sinks" "per leaf"
  foreach domain [lsort -unique [lmap key [dict keys $domains] { lindex $key 0 }]] {
    set values [lmap column {buffers gated leaves leaf_sinks} {
      expr {[dict exists $domains [list $domain $column]] ? [dict get $domains [list $domain $column]] : 0}
    }]
    row "%-18s %8d %13d %7d %11d %10.1f" $domain {*}$values \
      [expr {[lindex $values 2] ? double([lindex $values 3]) / [lindex $values 2] : 0.0}]
  }

  # LEAVES
  # Fanout, the half-perimeter of the leaf net, and how far the driver stands from its loads' centre.
  set bins {1 4 8 16 32 64 100000}
  set binned [dict create]
  set perimeter 0.0
  set offset 0.0
  set far 0.0
  foreach {name count} $leaves {
    foreach bin $bins {
      if {$count <= $bin} {
        dict incr binned $bin
        break
      }
    }
    set places {}
    foreach iterm [[$block findNet [lindex [dict get $cells $name] 4]] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} { lappend places [centre [$iterm getInst]] }
    }
    lassign [spread $places] x0 y0 x1 y1 cx cy mean
    set perimeter [expr {$perimeter + $x1 - $x0 + $y1 - $y0}]
    set apart [distance [centre [$block findInst $name]] [list $cx $cy]]
    set offset [expr {$offset + $apart}]
    set far [expr {max($far, $apart)}]
  }
  set spare_leaves [dict create]
  foreach {pin info} $sinks {
    if {[lindex $info 1] eq "spare"} { dict set spare_leaves [lindex $info 3] 1 }
  }
  set spare_only 0
  set spare_loads 0
  foreach name [dict keys $spare_leaves] {
    if {$name eq ""} continue
    set others [dict filter $sinks script {pin info} { expr {[lindex $info 3] eq $name && [lindex $info 1] ne "spare"} }]
    if {![dict size $others]} { incr spare_only }
    incr spare_loads [dict get $leaves $name]
  }
  section "LEAVES BY FANOUT"
  row "%-8s %s" fanout [join [lmap bin $bins previous [concat 0 [lrange $bins 0 end-1]] {
    format "%8s" [expr {$bin == 100000 ? ">64" : $previous + 1 == $bin ? $bin : "[expr {$previous + 1}]-$bin"}]
  }] ""]
  row "%-8s %s" leaves [join [lmap bin $bins {
    format "%8d" [expr {[dict exists $binned $bin] ? [dict get $binned $bin] : 0}]
  }] ""]
  row "%d leaves, %.1f sinks each, net half-perimeter %.0f um on average, driver %.1f um from its loads' centre\
    on average (%.0f at most)" \
    [dict size $leaves] [expr {double([dict size $sinks]) / [dict size $leaves]}] [expr {$perimeter / [dict size $leaves]}] \
    [expr {$offset / [dict size $leaves]}] $far
  row "%d leaves drive spare flops (%d sinks in all), %d of them spare flops alone" [dict size $spare_leaves] $spare_loads $spare_only

  # LEAF SPLITS
  # Where each split stands against the centre of its loads, and how many decap cells lie within
  # 20 um of it.
  set decap_places {}
  foreach inst [$block getInsts] {
    if {[string match *decap* [[$inst getMaster] getName]]} { lappend decap_places [centre $inst] }
  }
  set splits [lsort -dictionary [lmap {name info} $cells { if {![string match clock_split* $name]} continue; set name }]]
  section "LEAF SPLITS ([llength $splits]; [llength $decap_places] decap cells in the layout)"
  if {[llength $splits]} {
    row "%-17s %-10s %-26s %-21s %-6s %5s %-17s %13s %9s %6s" cell master "fed by" "feed driver" feed loads "sinks below" \
      "place um" "off loads" decap
    foreach name $splits {
      lassign [dict get $cells $name] level role master input output parent
      set parent_master [expr {$parent eq "" ? "port" : [lindex [dict get $cells $parent] 2]}]
      set feed_kind [expr {[string match clock_split* $parent] ? "split" : [string match *dlclkp* $parent_master] ? "gate" : "buffer"}]
      set places {}
      foreach iterm [[$block findNet $output] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend places [centre [$iterm getInst]] }
      }
      lassign [spread $places] x0 y0 x1 y1 cx cy mean
      set place [centre [$block findInst $name]]
      set near 0
      foreach decap $decap_places {
        if {[distance $decap $place] <= 20} { incr near }
      }
      set modules [expr {[dict exists $below $name] ? [join [dict keys [dict get $below $name]] +] : "-"}]
      row "%-17s %-10s %-26s %-21s %-6s %5d %-17s %6.0f %6.0f %9.0f %6d" $name [string map {sky130_fd_sc_hd__ ""} $master] \
        $input $parent $feed_kind [llength $places] $modules {*}$place [distance $place [list $cx $cy]] $near
    }
  }

  # WIRES
  # Routed layouts are extracted into the trace folder at each corner, since the build folder is
  # only read; the final layout takes the extraction of the repair stage, as the paths report does.
  if {$stage eq "6_final"} {
    set wires "extracted (5_2_eco spef)"
    dict for {corner views} $corners {
      dict for {mode sdc} $modes {
        read_spef -corner ${mode}_$corner $build/5_2_eco.$corner.spef
      }
    }
  } elseif {[llength [lmap net [$block getNets] { if {[$net getWire] eq "NULL"} continue; set net }]] > 0} {
    set wires "extracted in this session"
    dict for {via ohms} $via_ohms {
      [[ord::get_db_tech] findLayer $via] setResistance $ohms
    }
    dict for {corner views} $corners {
      define_process_corner -ext_model_index 0 $corner
      extract_parasitics -ext_model_file [lindex $views 1]
      write_spef $trace_out/$stage.$corner.spef
      dict for {mode sdc} $modes {
        read_spef -corner ${mode}_$corner $trace_out/$stage.$corner.spef
      }
      file delete $trace_out/$stage.$corner.spef
    }
  } else {
    set wires "estimated from the placement"
    estimate_parasitics -placement
  }
  reread_constraints

  # LATEST SINKS
  # Late arrival of core_clk's rising edge at ss in functional mode, with the late derate.
  set scene func_ss_100C_1v60
  proc rise_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    foreach line [split $text "\n"] {
      if {[regexp {^\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
        return [list $early $late]
      }
    }
    error "trace: no rising core_clk arrival at [get_full_name $pin]"
  }
  set arrivals {}
  foreach {pin info} $sinks {
    lappend arrivals [list [lindex [rise_arrival [get_pins $pin] $scene] 1] $pin]
  }
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  section "LATEST SINKS AT SS ($scene, wires $wires)"
  row "%9s  %-64s %-8s %-18s %s" "late ns" sink kind leaf gate
  foreach item [concat [lrange $arrivals 0 11] [lrange $arrivals end-2 end]] {
    lassign $item late pin
    lassign [dict get $sinks $pin] level role net driver
    row "%9.3f  %-64s %-8s %-18s %s" $late [string map {\\ ""} $pin] $role $driver [string map {\\ ""} [gate_above $driver]]
  }
  row "%d sinks, latest %.3f ns, earliest %.3f ns (late arrivals)" [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0]

  # PATHS
  # The tree path to a sink, cell by cell: trunk above the first gate, the gate, branch cells below
  # it, the leaf that drives the sink, and leaf splits.
  proc trace_path {title pin} {
    global cells sinks block scene
    set chain {}
    set name [lindex [dict get $sinks $pin] 3]
    while {$name ne ""} {
      set chain [linsert $chain 0 $name]
      set name [lindex [dict get $cells $name] 5]
    }
    section "PATH TO $title: [string map {\\ ""} $pin]"
    row "%5s %-30s %-11s %-6s %13s %6s %7s %7s %8s %8s %7s %7s" level cell master role "place um" fanout "next um" "wire um" \
      "in ns" "out ns" "cell" "wire"
    set sums [dict create]
    set passed_gate 0
    foreach name $chain next [concat [lrange $chain 1 end] [list ""]] {
      lassign [dict get $cells $name] level role master input output
      set inst [$block findInst $name]
      set in_pin ""
      set out_pin ""
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getNet] getName] eq $input} { set in_pin "$name/[[$iterm getMTerm] getName]" }
        if {[$iterm isOutputSignal]} { set out_pin "$name/[[$iterm getMTerm] getName]" }
      }
      set next_pin [expr {$next eq "" ? $pin : ""}]
      if {$next ne ""} {
        foreach iterm [[$block findInst $next] getITerms] {
          if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $output} {
            set next_pin "$next/[[$iterm getMTerm] getName]"
          }
        }
      }
      set arrive [lindex [rise_arrival [get_pins $in_pin] $scene] 1]
      set leave [lindex [rise_arrival [get_pins $out_pin] $scene] 1]
      set reach [lindex [rise_arrival [get_pins $next_pin] $scene] 1]
      set net [$block findNet $output]
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? "-" : [format %.0f [microns [$wire getLength]]]}]
      set fanout [llength [lmap iterm [$net getITerms] { if {[$iterm getIoType] ne "INPUT"} continue; set iterm }]]
      set next_place [centre [expr {$next eq "" ? [sink_inst $pin] : [$block findInst $next]}]]
      if {[string match clock_split* $name]} {
        set kind split
      } elseif {$role eq "gate"} {
        set kind gate
        set passed_gate 1
      } elseif {$next eq ""} {
        set kind leaf
      } else {
        set kind [expr {$passed_gate ? "branch" : "trunk"}]
      }
      if {![dict exists $sums $kind]} { dict set sums $kind 0.0 }
      dict set sums $kind [expr {[dict get $sums $kind] + $reach - $arrive}]
      row "%5d %-30s %-11s %-6s %6.0f %6.0f %6d %7.0f %7s %8.3f %8.3f %7.3f %7.3f" $level [string map {\\ ""} $name] \
        [string map {sky130_fd_sc_hd__ ""} $master] $kind {*}[centre $inst] $fanout [distance [centre $inst] $next_place] \
        $length $arrive $leave [expr {$leave - $arrive}] [expr {$reach - $leave}]
    }
    set first [lindex [rise_arrival [get_pins [lindex $chain 0]/A] $scene] 1]
    row "port to first cell %.3f ns; %s; sink %.3f ns" $first \
      [join [lmap kind {trunk gate branch split leaf} {
        if {![dict exists $sums $kind]} continue
        format "%s %.3f" $kind [dict get $sums $kind]
      }] ", "] [lindex [rise_arrival [get_pins $pin] $scene] 1]
  }

  set targets [list "THE LATEST SINK" [lindex $arrivals 0 1]]
  foreach {title test} {
    "THE LATEST REGISTER" {[lindex [dict get $sinks $pin] 1] eq "register"}
    "THE LATEST TEMPLATE-STORE REGISTER" {[string match u_template_store* $pin]}
    "THE LATEST REGISTER OUTSIDE THE TEMPLATE STORE" {[lindex [dict get $sinks $pin] 1] eq "register" && ![string match u_template_store* $pin]}
    "THE LATEST SRAM CLOCK PIN" {[lindex [dict get $sinks $pin] 1] eq "macro"}
  } {
    foreach item $arrivals {
      set pin [lindex $item 1]
      if {[expr $test]} {
        if {$pin ni $targets} { lappend targets $title $pin }
        break
      }
    }
  }
  lappend targets "THE EARLIEST SINK" [lindex $arrivals end 1]

  # Sinks named in TRACE_SINKS are traced too, so that one sink can be followed across stages and
  # layouts.
  if {[info exists ::env(TRACE_SINKS)]} {
    foreach name $::env(TRACE_SINKS) {
      set key [lindex [dict keys [dict filter $sinks script {pin info} { expr {[string map {\\ ""} $pin] eq $name} }]] 0]
      if {$key eq ""} {
        row "\n%s is no core_clk sink here" $name
        continue
      }
      lappend targets "A NAMED SINK" $key
    }
  }
  foreach {title pin} $targets {
    trace_path $title $pin
  }
}

if {$stage in {5_1_route 6_final}} {
  # PORT REGISTERS
  # The registers that a port's path starts or ends at: the capturing registers of timed paths
  # from every input but a clock, and the launching registers of every output. An input bounded by
  # set_max_delay (core_rst_n in functional mode) has no budget at the mean arrival and is left
  # out. Each arrival is taken midway between early and late, as the port budgets take it, and
  # compared with the mean over all core_clk registers.
  set latencies [dict create]
  dict for {scene pins} [::clock_arrival::sinks core_clk] {
    dict for {pin latency} $pins {
      dict set latencies $scene [get_full_name $pin] $latency
    }
  }
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set families {pix {pix_*} stack {stk_*} scan {scan_in* scan_out*} reset {core_rst_n} test {scan_en test_mode}}
  proc family_of {port} {
    global families
    foreach {family patterns} $families {
      foreach pattern $patterns {
        if {[string match $pattern $port]} { return $family }
      }
    }
    return other
  }
  set sink_names [dict create]
  foreach {pin info} $sinks {
    dict set sink_names [string map {\\ ""} $pin] [list $pin {*}$info]
  }
  set details [open $trace_out/ports.$stage.txt w]
  puts $details [format "%-5s %-64s %-12s %-20s %-11s %13s %8s %8s %8s" mode register ports leaf master "place um" \
    "ss ns" "tt ns" "ff ns"]
  foreach mode {func shift} {
    set scene ${mode}_ss_100C_1v60
    set found [dict create]
    foreach port [all_inputs] {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      with_output_to_variable text {
        report_checks -from $port -path_delay max -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -format end
      }
      if {[string match "*group path delay*" $text]} continue
      foreach line [split $text "\n"] {
        if {![regexp {^(\S+)/(\S+) \(} $line -> end_inst end_pin]} continue
        foreach clock_pin {CLK GATE_N} {
          if {[dict exists $latencies $scene $end_inst/$clock_pin]} {
            dict set found $end_inst/$clock_pin [family_of $name] 1
          }
        }
      }
    }
    foreach port [all_outputs] {
      foreach pin [get_fanin -to $port -flat -startpoints_only] {
        set pin [get_full_name $pin]
        if {[dict exists $latencies $scene $pin]} {
          dict set found $pin [family_of [get_full_name $port]] 1
        }
      }
    }
    section "PORT REGISTERS OF core_clk IN $mode MODE ([dict size $found], wires $wires)"
    row "%-6s %6s %9s  %-64s %8s" corner count "mean ns" "farthest register from the mean" "ns"
    set offsets [dict create]
    foreach corner [dict keys $corners] {
      set all [dict get $latencies ${mode}_$corner]
      set mean [expr {[tcl::mathop::+ {*}[dict values $all]] / [dict size $all]}]
      set worst {0 ""}
      dict for {pin families_found} $found {
        set apart [expr {[dict get $all $pin] - $mean}]
        dict set offsets $pin $corner $apart
        if {abs($apart) > abs([lindex $worst 0])} { set worst [list $apart $pin] }
      }
      row "%-6s %6d %9.3f  %-64s %+8.3f" [string range $corner 0 1] [dict size $all] $mean [lindex $worst 1] [lindex $worst 0]
    }
    set ranked [lsort -real -decreasing -index 0 [lmap pin [dict keys $found] {
      list [expr {abs([dict get $offsets $pin ss_100C_1v60])}] $pin
    }]]
    row "%-64s %-12s %-20s %-11s %13s %8s %8s %8s" register ports leaf master "place um" "ss ns" "tt ns" "ff ns"
    set shown [expr {$mode eq "func" ? [llength $ranked] : 15}]
    foreach item $ranked {
      set pin [lindex $item 1]
      lassign [dict get $sink_names $pin] key level role net driver
      set driver_master [expr {$driver eq "" ? "port" : [string map {sky130_fd_sc_hd__ ""} [lindex [dict get $cells $driver] 2]]}]
      set place [centre [sink_inst $key]]
      set text [format "%-64s %-12s %-20s %-11s %6.0f %6.0f %+8.3f %+8.3f %+8.3f" $pin [join [dict keys [dict get $found $pin]] +] \
        $driver $driver_master {*}$place {*}[lmap corner [dict keys $corners] { dict get $offsets $pin $corner }]]
      puts $details "[format %-5s $mode] $text"
      if {$shown > 0} {
        row "%s" $text
        incr shown -1
      }
    }
  }
  close $details
}

close $report
