read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

set failures 0
proc check {ok text} {
  global failures
  if {!$ok} {
    puts "TARGETS FAIL: $text"
    incr failures
  }
}

# CLOCK TIMING
# The slow corner with extracted wires, as the tree was built. The SDC's port budgets read the
# tree's mean arrival once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RC_RULES).max.calibre
with_output_to_variable latency_report { report_clock_latency -digits 3 }
puts $latency_report

# Insertion delay and skew of each clock from its first (rising) section of the report.
set latency [dict create]
set clock ""
foreach line [split $latency_report "\n"] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} continue
  if {![dict exists $latency $clock skew] && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
    dict set latency $clock low $low
    dict set latency $clock high $high
  }
  if {![dict exists $latency $clock skew] && [regexp {^\s*(-?[0-9.]+) skew$} $line -> skew]} {
    dict set latency $clock skew $skew
  }
}

# CLOCK TREES
# A clock has a tree when its port drives only buffers and inverters, and those reach registers.
# An antenna diode on the port's net only loads it: in the compact outline the route from the
# core_clk pin to the tree's first buffer takes one (trials c2 to c9).
set block [ord::get_db_block]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [llength [all_registers -clock $clock -clock_pins]]
  check [expr {$sinks > 0}] "clock $name reaches no register"
  set direct 0
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      set cell [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]]
      if {$cell eq "" || (![get_property $cell is_buffer] && ![get_property $cell is_inverter])} {
        incr direct
      }
    }
  }
  check [expr {$direct == 0}] "clock $name has no tree: its port drives $direct other pins"
  check [dict exists $latency $name skew] "no latency report for clock $name"
  if {[dict exists $latency $name skew]} {
    puts [format "clock %-8s %5d sinks, insertion %.3f to %.3f ns, skew %.3f ns" $name $sinks \
      [dict get $latency $name low] [dict get $latency $name high] [dict get $latency $name skew]]
  }
}

# ROUTING LAYERS
# Signal wires from the DEF's NETS section; the grid in SPECIALNETS may use every layer.
set top_level [[[ord::get_db_tech] findLayer $::env(TOP_SIGNAL_LAYER)] getRoutingLevel]
set high_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] > $top_level} {
    lappend high_layers [$layer getName]
  }
}
set channel [open $::env(CHECK_DEF)]
set in_nets 0
set net ""
set nets 0
set high_nets {}
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    set in_nets [regexp {^NETS \d+ ;} $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> net]} {
    incr nets
  }
  if {[regexp {(?:ROUTED|NEW|FIXED|COVER) (\S+)} $line -> layer] && $layer in $high_layers
      && [lindex $high_nets end] ne $net} {
    lappend high_nets $net
  }
}
close $channel
check $in_nets "no NETS section in $::env(CHECK_DEF)"
check [expr {[llength $high_nets] == 0}] \
  "[llength $high_nets] signal nets have wires on $high_layers, such as [lrange $high_nets 0 4]"
puts "layers: $nets signal nets, [llength $high_nets] with wires on $high_layers"

if {$failures} {
  puts "TARGETS FAIL: $failures problems in $::env(CHECK_DEF)"
  exit 1
}
puts "TARGETS PASS: $::env(CHECK_DEF)"
