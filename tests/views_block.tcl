set views $::env(VIEWS)
set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set supplies {vccd1 vssd1}

# PORTS OF THE NETLIST
# Read from the declarations of the netlist for timing, which has no supply ports.
set channel [open $views/$design.v]
set declarations {}
set bits {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
    lappend declarations $direction $range $name
    if {$range eq ""} {
      lappend bits $name
    } else {
      for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^\s*sky130_} $line]} {
    break
  }
}
close $channel
set bits [lsort $bits]
puts "netlist: [llength $bits] port bits"

# WRAPPER
# The block stands as one instance in a top of its own, every port wired straight through.
set wrapper [open $work/wrapper.$corner.v w]
set names {}
set connections {}
foreach {direction range name} $declarations {
  lappend names $name
  lappend connections ".$name\($name\)"
}
puts $wrapper "module ${design}_wrapper ([join $names {, }]);"
foreach {direction range name} $declarations {
  puts $wrapper "  $direction $range$name;"
}
puts $wrapper "  $design u_block ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper

# ABSTRACT AND TIMING MODEL
read_lef $::env(TECH_LEF)
read_lef $views/$design.lef
read_liberty $views/$design.$corner.lib
read_verilog $work/wrapper.$corner.v
link_design ${design}_wrapper

set failures 0
proc check {condition text} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    puts "VIEWS FAIL: $text"
    incr failures
  }
}

# PINS
set master [[ord::get_db] findMaster $design]
check {$master ne "NULL"} "no macro $design in $views/$design.lef"
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getName] ni $supplies} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]
set model_pins {}
foreach port [get_lib_pins $design/*] {
  if {![$port is_bus]} {
    lappend model_pins [get_name $port]
  }
}
set model_pins [lsort $model_pins]
foreach {view pins} [list LEF $lef_pins Liberty $model_pins] {
  set absent {}
  foreach bit $bits {
    if {$bit ni $pins} {
      lappend absent $bit
    }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $bits} {
      lappend extra $pin
    }
  }
  check {![llength $absent]} "$view lacks [llength $absent] ports of the netlist: [lrange $absent 0 5]"
  check {![llength $extra]} "$view has [llength $extra] pins that the netlist lacks: [lrange $extra 0 5]"
  puts "[string tolower $view]: [llength $pins] signal pins"
}

# SUPPLIES
# Each supply needs its met4 and met5 grid as pin shapes, since the top connects on met5.
foreach {supply type} {vccd1 POWER vssd1 GROUND} {
  set mterm [$master findMTerm $supply]
  check {$mterm ne "NULL"} "the abstract has no supply pin $supply"
  if {$mterm eq "NULL"} continue
  check {[$mterm getSigType] eq $type} "$supply is [$mterm getSigType], not $type"
  set shapes [dict create met4 0 met5 0]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr shapes [[$box getTechLayer] getName]
    }
  }
  check {[dict get $shapes met4] > 0 && [dict get $shapes met5] > 0} "$supply has no grid shapes on met4 and met5: $shapes"
  puts "$supply: [dict get $shapes met4] shapes on met4, [dict get $shapes met5] on met5"
}

# BLOCKAGES
set blocked {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {$layer ni $blocked} {
    lappend blocked $layer
  }
}
check {[lsort $blocked] eq {met1 met2 met3 met4}} "blockages on [lsort $blocked], not on met1 to met4 alone"
puts "blockages: [lsort $blocked]"

# TIMING THROUGH THE MODEL
# The three clocks are asynchronous. Every other port gets a zero delay against each of them, so
# that each port arc of the model is timed against its own clock alone.
set clock_ports {core_clk fs_clk reg_clk}
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_groups -asynchronous -group core_clk -group fs_clk -group reg_clk
set data_inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock $clock_ports {
  set_input_delay 0.0 -clock $clock -add_delay $data_inputs
  set_output_delay 0.0 -clock $clock -add_delay [all_outputs]
}
report_checks -path_delay min_max -format end -group_path_count 1 -digits 3
set setup [worst_slack -max]
set hold [worst_slack -min]
check {abs($setup) < 1e6 && abs($hold) < 1e6} "no timed path through the model (setup $setup, hold $hold)"

if {$failures} {
  error "$failures checks of the abstract and the $corner model failed"
}
puts [format "VIEWS block %s setup %.3f hold %.3f ns" $corner $setup $hold]
puts "VIEWS PASS abstract and timing model at $corner"
