lassign $argv run reference_path netlist_path

# TRACE FIELDS
set fields {cycle resets pixel_in pix_ready fs_in stack_handshake stk_data register_request reg_ack reg_rdata
  test_inputs fs_out}
set reference [open $reference_path]
set netlist [open $netlist_path]

# CYCLE BY CYCLE
set compared 0
set difference ""
while {1} {
  set reference_end [expr {[gets $reference reference_line] < 0}]
  set netlist_end [expr {[gets $netlist netlist_line] < 0}]
  if {$reference_end || $netlist_end} break
  if {$reference_line ne $netlist_line} {
    foreach name $fields expected $reference_line found $netlist_line {
      if {$expected ne $found} {
        set difference "cycle [lindex $reference_line 0], $name: RTL $expected, netlist $found"
        break
      }
    }
    break
  }
  incr compared
}
close $reference
close $netlist

# VERDICT
puts "traces: $run, $compared cycles compared"
set failed 1
if {$difference ne ""} {
  puts "traces: first difference at $difference"
} elseif {$reference_end != $netlist_end} {
  puts "traces: the [expr {$reference_end ? "RTL" : "netlist"}] trace ends first"
} elseif {$compared == 0} {
  puts "traces: both traces are empty"
} else {
  set failed 0
}
exit $failed
