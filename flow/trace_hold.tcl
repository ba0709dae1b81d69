source flow/setup.tcl
set stage $::env(TRACE_STAGE)
set out $::env(TRACE_OUT)
file mkdir $out
set run [file tail [file normalize $build]]
set fast ff_n40C_1v95

# CELL KINDS
# Each master once: buffer, inverter, register (flops and latches), gate (clock gates), macro, diode
# or logic.
set kinds [dict create]
proc kind_of {inst} {
  global kinds
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set cell [sta::db_inst_to_sta $inst]
    if {[$master getType] eq "BLOCK"} {
      dict set kinds $name macro
    } elseif {[string match "*__diode_*" $name]} {
      dict set kinds $name diode
    } elseif {[get_property $cell is_clock_gate]} {
      dict set kinds $name gate
    } elseif {[get_property $cell is_sequential]} {
      dict set kinds $name register
    } elseif {[get_property $cell is_buffer]} {
      dict set kinds $name buffer
    } elseif {[get_property $cell is_inverter]} {
      dict set kinds $name inverter
    } else {
      dict set kinds $name logic
    }
  }
  dict get $kinds $name
}

proc signal_iterm {inst output} {
  foreach iterm [$inst getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# POINTS
# A path's source or end as a dict: kind, name, pin, clock and the clock net (leaf) of its register.
proc point {inst pin {clock ""}} {
  set kind [kind_of $inst]
  set name [get_full_name [sta::db_inst_to_sta $inst]]
  set leaf ""
  if {$kind in {register gate macro}} {
    foreach clock_pin {CLK GATE_N GATE clk0} {
      set iterm [$inst findITerm $clock_pin]
      if {$iterm eq "NULL"} continue
      if {[$iterm getNet] ne "NULL"} {
        set leaf [[$iterm getNet] getName]
      }
      if {$clock eq ""} {
        set clocks [get_property [sta::find_pin $name/$clock_pin] clocks]
        set clock [join [lsort [lmap item $clocks { get_name $item }]] +]
      }
      break
    }
  }
  dict create kind $kind name $name pin $pin clock $clock leaf $leaf
}

proc port_point {name {clock ""}} {
  dict create kind port name $name pin "" clock $clock leaf ""
}

proc timer_point {pin clock} {
  if {[get_property $pin is_port]} {
    return [port_point [get_full_name $pin] $clock]
  }
  point [sta::sta_to_db_inst [get_property $pin instance]] [get_name [get_property $pin liberty_port]] $clock
}

proc point_text {point} {
  set text [dict get $point name]
  if {[dict get $point pin] ne ""} {
    append text /[dict get $point pin]
  }
  if {[dict get $point clock] ne ""} {
    append text " ([dict get $point clock])"
  }
  return $text
}

# CLASSES
proc port_group {name} {
  foreach {pattern group} {scan_en "scan_en, test_mode" test_mode "scan_en, test_mode" *_rst_n "resets *_rst_n"
      pix_* pix_* stk_* stk_* reg_* reg_* fs_* fs_* scan_in* scan_in scan_out* scan_out} {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return "port $name"
}

proc role {point} {
  set pin [dict get $point pin]
  switch [dict get $point kind] {
    port { return "output port [port_group [dict get $point name]]" }
    register { return "$pin pin" }
    gate { return "clock gate $pin" }
    macro { return "SRAM [regsub {\[.*$} $pin {}]" }
    default { return "[dict get $point kind] input" }
  }
}

proc source_text {point} {
  set kind [dict get $point kind]
  if {$kind eq "register" && [string match "scan_lockup_*" [dict get $point name]]} {
    return "lockup latch"
  }
  if {$kind eq "macro"} {
    return SRAM
  }
  return $kind
}

proc classify {source end} {
  set from [dict get $source kind]
  set to [dict get $end kind]
  if {$from eq "port"} {
    set group [port_group [dict get $source name]]
    if {$group eq "scan_en, test_mode"} {
      return [list "scan_en, test_mode fan-out" "[dict get $source name] to [role $end]"]
    }
    return [list "inputs $group" [role $end]]
  }
  if {$to eq "port"} {
    return [list other "[role $end] from [source_text $source]"]
  }
  if {$to eq "macro"} {
    return [list "SRAM pins" "[role $end] from [source_text $source]"]
  }
  if {$to eq "register" && [dict get $end pin] eq "SCD" && $from eq "register"} {
    set leaves [expr {[dict get $source leaf] eq [dict get $end leaf] ? "same leaf" : "other leaf"}]
    return [list "scan shift links" "$leaves, from [source_text $source]"]
  }
  set source_clock [dict get $source clock]
  set end_clock [dict get $end clock]
  if {$source_clock ne "" && $end_clock ne "" && $source_clock ne $end_clock} {
    return [list "clock crossings" "$source_clock to $end_clock, [role $end]"]
  }
  if {$to eq "register" && [dict get $end pin] eq "D" && $from in {register macro}} {
    return [list "register to register" "from [source_text $source]"]
  }
  return [list other "[role $end] from [source_text $source]"]
}

set class_order {"scan_en, test_mode fan-out" "inputs pix_*" "inputs stk_*" "inputs reg_*" "inputs fs_*"
  "inputs resets *_rst_n" "inputs scan_in" "scan shift links" "register to register" "SRAM pins"
  "clock crossings" other}

proc ordered {classes} {
  global class_order
  set known [lmap class $class_order { expr {$class in $classes ? $class : [continue]} }]
  concat $known [lsort [lmap class $classes { expr {$class in $known ? [continue] : $class} }]]
}

# TIMER
# Worst hold path at the fast corner through a pin, or to an endpoint, over the given modes:
# {slack startpoint endpoint start_clock end_clock}, empty where no hold check is reached.
proc worst_path {how pin modes} {
  global fast
  set worst {}
  foreach mode $modes {
    foreach end [find_timing_paths $how $pin -path_delay min -scenes ${mode}_$fast \
        -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst ne "" && $slack >= [lindex $worst 0]} continue
      set clocks {}
      foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
      }
      set worst [list $slack [get_property $end startpoint] [get_property $end endpoint] {*}$clocks]
    }
  }
  return $worst
}

proc slack_text {path} {
  expr {$path eq "" ? "-" : [format %.3f [lindex $path 0]]}
}

# Every hold endpoint under a slack at the fast corner in the given modes, worst path each:
# dict of endpoint name to {slack startpoint endpoint start_clock end_clock}.
proc endpoints_under {limit modes} {
  global fast
  set found [dict create]
  foreach mode $modes {
    foreach end [find_timing_paths -path_delay min -scenes ${mode}_$fast -slack_max $limit \
        -group_path_count 1000000 -endpoint_path_count 1] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $end slack]
      if {[dict exists $found $name] && $slack >= [lindex [dict get $found $name] 0]} continue
      set clocks {}
      foreach side {startpoint_clock endpoint_clock} {
        set clock [get_property $end $side]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
      }
      dict set found $name [list $slack [get_property $end startpoint] $pin {*}$clocks]
    }
  }
  return $found
}

proc write_file {name text} {
  global out
  set channel [open $out/$name w]
  puts -nonewline $channel $text
  close $channel
}

if {$stage eq "4_1_cts"} {
  # BEFORE REPAIR
  # The tree is built and hold is not yet repaired; wires are estimated from the placement as
  # the clock-tree repair estimates them.
  open_stage 4_1_cts 1
  estimate_parasitics -placement
  reread_constraints

  set limits {0.0 0.05 0.12}
  set states [dict create]
  foreach mode {func shift} {
    dict set states $mode [endpoints_under [lindex $limits end] $mode]
  }
  free_test_pins
  dict set states freed [endpoints_under [lindex $limits end] {func shift}]

  set table "Hold endpoints of $run/4_1_cts at $fast before repair, estimated wires\n"
  append table "Freed: scan_en and test_mode without case analysis in both modes. Slack in ns.\n\n"
  append table [format "%-6s %-28s %9s %8s %10s %10s\n" State Class "below 0" worst "below .05" "below .12"]
  set listing ""
  set details [dict create]
  foreach state {freed func shift} {
    set counts [dict create]
    dict for {name path} [dict get $states $state] {
      lassign $path slack start end start_clock end_clock
      set source [timer_point $start $start_clock]
      set target [timer_point $end $end_clock]
      lassign [classify $source $target] class detail
      foreach limit $limits {
        if {$slack < $limit} {
          dict incr counts "$class $limit"
        }
      }
      if {![dict exists $counts "$class worst"] || $slack < [dict get $counts "$class worst"]} {
        dict set counts "$class worst" $slack
      }
      dict lappend counts classes $class
      if {$slack < 0} {
        dict incr details "$state\t$class\t$detail"
      }
      append listing [format "%-6s %8.3f  %s  <-  %s  |  %s  |  %s\n" $state $slack \
        [point_text $target] [point_text $source] $class $detail]
    }
    set classes [ordered [lsort -unique [expr {[dict exists $counts classes] ? [dict get $counts classes] : {}}]]]
    foreach class $classes {
      set row [list $state $class]
      foreach limit $limits {
        lappend row [expr {[dict exists $counts "$class $limit"] ? [dict get $counts "$class $limit"] : 0}]
      }
      set below [lindex $row 2]
      set worst [expr {$below > 0 ? [format %.3f [dict get $counts "$class worst"]] : "-"}]
      append table [format "%-6s %-28s %9d %8s %10d %10d\n" $state $class $below $worst {*}[lrange $row 3 4]]
    }
    set total [lmap limit $limits { llength [lmap {name path} [dict get $states $state] {
      expr {[lindex $path 0] < $limit ? 1 : [continue]} }] }]
    append table [format "%-6s %-28s %9d %8s %10d %10d\n\n" $state all [lindex $total 0] "" {*}[lrange $total 1 2]]
  }
  append table "Violating endpoints by what they are\n"
  dict for {key count} $details {
    lassign [split $key "\t"] state class detail
    append table [format "%-6s %-28s %-40s %5d\n" $state $class $detail $count]
  }
  write_file before_repair.txt $table
  write_file before_repair.list $listing
  puts $table
  exit
}

if {$stage ne "6_final"} {
  error "trace: TRACE_STAGE is 4_1_cts or 6_final, not $stage"
}

# FINAL LAYOUT
# The wires of the repair stage are read back corner by corner; fill adds none.
open_stage 6_final 1
set block [ord::get_db_block]
dict for {corner views} $corners {
  dict for {mode sdc} $modes {
    read_spef -corner ${mode}_$corner $build/5_2_eco.$corner.spef
  }
}
reread_constraints

# STAGE OF EACH HOLD CELL
# Repair cells keep their names from stage to stage, so the first stage DEF that lists a cell
# tells which repair put it in.
proc hold_cells_of {def} {
  if {![file exists $def]} {
    error "trace: $def is missing"
  }
  set names [dict create]
  set channel [open $def]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name]} {
      dict set names $name 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $channel
  return $names
}
set repair_stages {4_2_cts 5_1_route 5_2_eco}
foreach repair_stage $repair_stages {
  set present($repair_stage) [hold_cells_of $build/$repair_stage.def]
}

# HOLD CELLS
# Each cell's chain runs back through buffers, hold cells and inverters (the repairs' inverter
# pairs) to the driver, and forward through them to the loads. A driver that is logic gives way to
# the startpoint of the worst hold path through the cell, and the loads to that path's endpoint
# where it is one of them.
proc chain_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_point [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[kind_of $inst] ni {buffer inverter}} {
      return [point $inst [[$driver getMTerm] getName]]
    }
    set net [[signal_iterm $inst 0] getNet]
  }
  return [dict create kind none name "" pin "" clock "" leaf ""]
}

set loads_of_net [dict create]
proc chain_loads {net} {
  global loads_of_net
  set key [$net getName]
  if {[dict exists $loads_of_net $key]} {
    return [dict get $loads_of_net $key]
  }
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    switch [kind_of $inst] {
      diode {}
      buffer - inverter {
        set next [[signal_iterm $inst 1] getNet]
        if {$next ne "NULL"} {
          lappend loads {*}[chain_loads $next]
        }
      }
      default { lappend loads [list $inst [[$iterm getMTerm] getName]] }
    }
  }
  dict set loads_of_net $key $loads
  return $loads
}

proc load_point {load} {
  lassign $load inst pin
  expr {$inst eq "port" ? [port_point $pin] : [point $inst $pin]}
}

set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "trace: no hold cells in $run/6_final"
}
set started [clock seconds]
foreach inst $cells {
  set name [$inst getName]
  set pin($name) [sta::find_pin $name/[[[signal_iterm $inst 1] getMTerm] getName]]
  set source($name) [chain_source [[signal_iterm $inst 0] getNet]]
  set loads($name) [chain_loads [[signal_iterm $inst 1] getNet]]
}
puts "trace: [llength $cells] hold cells traced in [expr {[clock seconds] - $started}] s"

# Held: both modes as their SDCs read
set started [clock seconds]
foreach inst $cells {
  set name [$inst getName]
  foreach mode {func shift} {
    set path($name,$mode) [worst_path -through $pin($name) $mode]
  }
}

# SCAN LINKS
# Every scan input fed from a register, with its worst hold path in the held modes and the clock
# arrival at both registers: the earliest over all scenes, which is that of the fast corner.
set scan_links {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SCD]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [kind_of $inst] ne "register"} continue
  set to [point $inst SCD]
  set worst [worst_path -to [sta::find_pin [dict get $to name]/SCD] {func shift}]
  set from [chain_source [$iterm getNet]]
  if {[dict get $from kind] ni {port register macro gate} && $worst ne ""} {
    set from [timer_point [lindex $worst 1] [lindex $worst 3]]
  }
  if {[dict get $from kind] ne "register"} continue
  set launch_pin [expr {[string match scan_lockup_* [dict get $from name]] ? "GATE_N" : "CLK"}]
  set launch [get_property [sta::find_pin [dict get $from name]/$launch_pin] arrival_min]
  set capture [get_property [sta::find_pin [dict get $to name]/CLK] arrival_min]
  lappend scan_links [list $from $to [lindex $worst 0] [expr {$capture - $launch}]]
}
puts "trace: held modes timed in [expr {[clock seconds] - $started}] s"

# SIGN-OFF REPORTS
# Endpoints of sign-off's own hold reports: flow slack on the flow's extraction, each mode held.
set signoff $build/signoff
proc signoff_paths {report} {
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  set paths {}
  set starts 0
  set start ""
  set end ""
  set last ""
  foreach line $lines {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
      incr starts
      set end ""
      set last ""
    } elseif {[regexp {\s[\^v] (\S+) \(} $line -> name]} {
      set last $name
    } elseif {[string match "*data arrival time*" $line] && $end eq ""} {
      set end $last
    } elseif {[regexp {^\s+(-?[0-9.]+)\s+slack \(} $line -> slack]} {
      lappend paths [list $start $end $slack]
    }
  }
  if {$starts != [llength $paths] || $starts == 0 || "" in [lmap item $paths { lindex $item 1 }]} {
    error "trace: $report: $starts paths, [llength $paths] read whole"
  }
  return $paths
}

proc timer_pin {name} {
  if {[string first / $name] < 0} {
    return [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set found [sta::find_pin $name]
  expr {$found eq "NULL" ? "" : $found}
}

proc endpoint_slack {pin mode corner} {
  set worst {}
  foreach end [find_timing_paths -to $pin -path_delay min -scenes ${mode}_$corner \
      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]]]
    }
  }
  return $worst
}

set have_signoff [file exists $signoff/parasitics/$fast.spef]
set worst_count 200
if {$have_signoff} {
  foreach mode {func shift} {
    set found [dict create]
    foreach end [find_timing_paths -path_delay min -scenes ${mode}_$fast -group_path_count $worst_count \
        -endpoint_path_count 1] {
      set end_pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set key [get_full_name $end_pin]
      if {![dict exists $found $key] || $slack < [lindex [dict get $found $key] 0]} {
        dict set found $key [list $slack $end_pin]
      }
    }
    set ranked [lsort -real -index 1 [lmap {key item} $found { list $key [lindex $item 0] [lindex $item 1] }]]
    set worst_ends($mode) [lrange $ranked 0 [expr {$worst_count - 1}]]
    foreach corner [dict keys $corners] {
      set report $signoff/timing/$mode/$corner/hold.rpt
      if {![file exists $report]} {
        error "trace: $report is missing"
      }
      set rows {}
      foreach item [signoff_paths $report] {
        lassign $item start end printed
        set end_pin [timer_pin $end]
        set flow [expr {$end_pin eq "" ? "" : [endpoint_slack $end_pin $mode $corner]}]
        lappend rows [list $start $end $printed $end_pin $flow]
      }
      set report_rows($mode,$corner) $rows
    }
  }
  set references(flow) [lmap clock {core_clk fs_clk reg_clk} {
    get_full_name [lindex [at_mean_arrival $clock] end] }]
}

# Freed: scan_en and test_mode without case analysis, as the hold repairs time them
free_test_pins
set started [clock seconds]
foreach inst $cells {
  set name [$inst getName]
  set path($name,freed) [worst_path -through $pin($name) {func shift}]
}
puts "trace: freed modes timed in [expr {[clock seconds] - $started}] s"

# CLASSIFY
set listing ""
set counts [dict create]
set examples [dict create]
set served [dict create]
set served_all [dict create]
set scan_cells [dict create]
foreach inst $cells {
  set name [$inst getName]
  set worst {}
  foreach state {freed func shift} {
    if {$path($name,$state) ne ""} {
      set worst $path($name,$state)
      break
    }
  }
  lassign $worst slack start end start_clock end_clock

  set from $source($name)
  set how structure
  if {[dict get $from kind] ni {port register macro gate} && $worst ne ""} {
    set from [timer_point $start $start_clock]
    set how timer
  }

  set to ""
  if {$worst ne "" && ![get_property $end is_port]} {
    set key [list [sta::sta_to_db_inst [get_property $end instance]] [get_name [get_property $end liberty_port]]]
    if {[lsearch -exact $loads($name) $key] >= 0} {
      set to [point {*}$key $end_clock]
    }
  } elseif {$worst ne "" && [lsearch -exact $loads($name) [list port [get_full_name $end]]] >= 0} {
    set to [port_point [get_full_name $end] $end_clock]
  }
  if {$to eq ""} {
    foreach kind {register macro gate port} {
      foreach load $loads($name) {
        set candidate [load_point $load]
        if {[dict get $candidate kind] eq $kind} {
          set to $candidate
          break
        }
      }
      if {$to ne ""} break
    }
  }
  if {$to eq "" && $worst ne ""} {
    set to [timer_point $end $end_clock]
    append how ", end by timer"
  }
  if {$to eq "" && [llength $loads($name)]} {
    set to [load_point [lindex $loads($name) 0]]
  }
  if {$to eq ""} {
    set to [dict create kind none name "" pin "" clock "" leaf ""]
  }

  lassign [classify $from $to] class detail
  if {$worst eq ""} {
    set detail "$detail, no timed path"
  }
  set first "later"
  foreach repair_stage $repair_stages {
    if {[dict exists $present($repair_stage) $name]} {
      set first $repair_stage
      break
    }
  }
  dict lappend counts classes $class
  foreach key [list "$class cells" "$class $first" "* cells" "* $first"] {
    dict incr counts $key
  }
  foreach state {freed func shift} {
    if {$path($name,$state) ne ""} {
      dict incr counts "$class $state"
      dict incr counts "* $state"
    }
  }
  if {$worst eq ""} {
    dict incr counts "$class untimed"
    dict incr counts "* untimed"
  }
  dict incr counts "detail\t$class\t$detail"
  dict set served "$class\t[point_text $to]" 1
  dict set served_all [point_text $to] 1
  if {[dict get $to kind] eq "register" && [dict get $to pin] eq "SCD"} {
    dict incr scan_cells [dict get $to name]
  }
  if {![dict exists $examples "$class\t$detail"]} {
    dict set examples "$class\t$detail" "$name: [point_text $from] -> [point_text $to]"
  }
  append listing [format "%-10s %-34s %-9s %-28s | %s | %s -> %s | loads %d | %s | slack freed %s func %s shift %s\n" \
    $name [[$inst getMaster] getName] $first $class $detail [point_text $from] [point_text $to] \
    [llength $loads($name)] $how [slack_text $path($name,freed)] [slack_text $path($name,func)] \
    [slack_text $path($name,shift)]]
}

proc count {key} {
  global counts
  expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

set table "Hold cells of $run/6_final by the path that they serve\n"
append table "Timed: a hold check at $fast is reached through the cell, on the 5_2_eco extraction. Freed: scan_en\n"
append table "and test_mode without case analysis in both modes. First stage: the first DEF that lists the cell.\n\n"
append table "Ends: the endpoints that the cells serve, one for each cell.\n\n"
append table [format "%-28s %6s %6s %8s %9s %8s %6s  %6s %6s %6s %8s\n" Class Cells Ends 4_2_cts 5_1_route 5_2_eco \
  later Freed Func Shift Untimed]
foreach class [concat [ordered [lsort -unique [dict get $counts classes]]] *] {
  set ends [expr {$class eq "*" ? [dict size $served_all] : [llength [dict keys $served "$class\t*"]]}]
  append table [format "%-28s %6d %6d %8d %9d %8d %6d  %6d %6d %6d %8d\n" [expr {$class eq "*" ? "all" : $class}] \
    [count "$class cells"] $ends [count "$class 4_2_cts"] [count "$class 5_1_route"] [count "$class 5_2_eco"] \
    [count "$class later"] [count "$class freed"] [count "$class func"] [count "$class shift"] [count "$class untimed"]]
}

# Scan links by clock net and hold cells
set groups [dict create]
foreach link $scan_links {
  lassign $link from to slack skew
  set leaves [expr {[dict get $from leaf] eq [dict get $to leaf] ? "same leaf" : "other leaf"}]
  set link_cells [expr {[dict exists $scan_cells [dict get $to name]] ? [dict get $scan_cells [dict get $to name]] : 0}]
  dict lappend groups "$leaves\t[expr {$link_cells ? "with hold cells" : "without"}]" [list $slack $skew $link_cells]
}
append table "\nScan links (scan input fed from a register) and the hold cells on them\n"
append table "Slack: worst hold slack at $fast of the held modes. C-L: earliest clock arrival at the capturing\n"
append table "register less that at the launching one. Both in ns.\n\n"
append table [format "%-11s %-16s %6s %6s %11s %10s %9s %9s %9s\n" Leaves "Hold cells" Links Cells "mean slack" \
  "min slack" "mean C-L" "max C-L" "min C-L"]
foreach key [lsort [dict keys $groups]] {
  lassign [split $key "\t"] leaves served_text
  set items [dict get $groups $key]
  set slacks [lmap item $items { expr {[lindex $item 0] eq "" ? [continue] : [lindex $item 0]} }]
  set skews [lmap item $items { lindex $item 1 }]
  append table [format "%-11s %-16s %6d %6d %11.3f %10.3f %9.3f %9.3f %9.3f\n" $leaves $served_text \
    [llength $items] [tcl::mathop::+ 0 {*}[lmap item $items { lindex $item 2 }]] \
    [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}] [tcl::mathfunc::min {*}$slacks] \
    [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews] \
    [tcl::mathfunc::min {*}$skews]]
  if {[llength $slacks] != [llength $items]} {
    append table "  of them [expr {[llength $items] - [llength $slacks]}] with no timed hold path\n"
  }
}
append table "\nBy what they serve, with one example each\n"
foreach class [ordered [lsort -unique [dict get $counts classes]]] {
  foreach key [lsort [dict keys $counts "detail\t$class\t*"]] {
    lassign [split $key "\t"] - - detail
    append table [format "%-28s %-44s %6d  %s\n" $class $detail [dict get $counts $key] \
      [dict get $examples "$class\t$detail"]]
  }
}
write_file hold_cells.txt $table
write_file hold_cells.list $listing
puts $table

# FLOW AGAINST SIGN-OFF
if {!$have_signoff} {
  write_file flow_signoff.txt "Not run: $run has no sign-off extraction ($signoff/parasitics/$fast.spef).\n"
  error "trace: no sign-off extraction in $signoff, so the flow's extraction was not compared"
}

# Sign-off extracts every corner itself and picks the port budgets' reference register on its own
# wires, so all three of its extractions are read and the SDC is read again on them.
reread_constraints
dict for {corner views} $corners {
  set spef $signoff/parasitics/$corner.spef
  if {![file exists $spef]} {
    error "trace: $spef is missing"
  }
  dict for {mode sdc} $modes {
    read_spef -corner ${mode}_$corner $spef
  }
}
reread_constraints
set references(signoff) [lmap clock {core_clk fs_clk reg_clk} {
  get_full_name [lindex [at_mean_arrival $clock] end] }]

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {max(0, int(ceil($fraction * [llength $sorted])) - 1)}]
}

set table "Hold at $fast on $run/6_final: the flow's extraction (5_2_eco) against sign-off's, in this timer,\n"
append table "each mode held. Difference: flow slack - sign-off extraction slack, ns; positive is the flow optimistic.\n"
append table "Port budgets counted from (core_clk fs_clk reg_clk):\n"
append table "  flow extraction:     $references(flow)\n  sign-off extraction: $references(signoff)\n\n"
append table [format "%-6s %9s %8s %8s %8s %8s %12s %12s\n" Mode Endpoints mean max p95 min "worst flow" \
  "worst s/o"]
set listing ""
foreach mode {func shift} {
  set differences {}
  set flow_worst ""
  set signoff_worst ""
  foreach item $worst_ends($mode) {
    lassign $item name flow end_pin
    set other [endpoint_slack $end_pin $mode $fast]
    if {$other eq ""} {
      error "trace: $name has no hold check on sign-off's extraction in $mode"
    }
    set other [lindex $other 0]
    lappend differences [expr {$flow - $other}]
    set flow_worst [expr {$flow_worst eq "" ? $flow : min($flow_worst, $flow)}]
    set signoff_worst [expr {$signoff_worst eq "" ? $other : min($signoff_worst, $other)}]
    append listing [format "%-6s %8.4f %8.4f %8.4f  %s\n" $mode $flow $other [expr {$flow - $other}] $name]
  }
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  append table [format "%-6s %9d %8.4f %8.4f %8.4f %8.4f %12.4f %12.4f\n" $mode [llength $differences] $mean \
    [tcl::mathfunc::max {*}$differences] [percentile $differences 0.95] [tcl::mathfunc::min {*}$differences] \
    $flow_worst $signoff_worst]
}

append table "\nSign-off's own hold reports (worst 20 paths per mode and corner) against this timer\n"
append table "Flow: the flow's extraction of the corner. S/o ext.: sign-off's extraction in this timer (ff only).\n"
append table "A start marked * differs from the worst path that this timer finds to the endpoint.\n\n"
append table [format "%-6s %-13s %8s %8s %8s %9s  %s\n" Mode Corner Printed Flow "S/o ext." Flow-prt Endpoint]
set summary ""
foreach mode {func shift} {
  foreach corner [dict keys $corners] {
    set differences {}
    foreach row $report_rows($mode,$corner) {
      lassign $row start end printed end_pin flow
      if {$flow eq ""} {
        set missing [expr {$end_pin eq "" ? "not in this netlist" : "no hold check here"}]
        append table [format "%-6s %-13s %8.4f %8s %8s %9s  %s (%s)\n" $mode $corner $printed - - - $end $missing]
        continue
      }
      set other "-"
      if {$corner eq $fast} {
        set other [format %.4f [lindex [endpoint_slack $end_pin $mode $corner] 0]]
      }
      set difference [expr {[lindex $flow 0] - $printed}]
      lappend differences $difference
      set mark [expr {[regsub {/[^/]+$} [lindex $flow 1] {}] eq $start ? "" : " *"}]
      append table [format "%-6s %-13s %8.4f %8.4f %8s %+9.4f  %s <- %s%s\n" $mode $corner $printed \
        [lindex $flow 0] $other $difference $end $start $mark]
    }
    set found [llength $differences]
    if {$found} {
      append summary [format "%-6s %-13s %5d of %2d  mean %+.4f  max %+.4f  min %+.4f\n" $mode $corner $found \
        [llength $report_rows($mode,$corner)] [expr {[tcl::mathop::+ {*}$differences] / $found}] \
        [tcl::mathfunc::max {*}$differences] [tcl::mathfunc::min {*}$differences]]
    } else {
      append summary [format "%-6s %-13s none of %d found\n" $mode $corner [llength $report_rows($mode,$corner)]]
    }
  }
}
append table "\nFlow - printed, by mode and corner\n$summary"
write_file flow_signoff.txt $table
write_file flow_signoff.list $listing
puts $table
