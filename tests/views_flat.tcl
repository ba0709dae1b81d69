set views $::env(VIEWS)
set design $::env(DESIGN)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)

# NETLIST AND PARASITICS
read_liberty $::env(CHECK_CELL_LIB)
foreach library $::env(SRAM_LIBS) {
  read_liberty $library
}
read_verilog $views/$design.v
link_design $design
read_spef $views/$design.$corner.spef

# CONSTRAINTS
# The standalone SDC must read without the sign-off installation.
read_sdc $views/$design.$mode.sdc

# PARASITIC COVERAGE
# An unannotated driver passes only where its net reaches no load (an unused macro output or the
# free side of a tie cell).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  error "no count of unannotated drivers in the report"
}
set missing {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [[get_pins $name] net]
  if {$net eq "NULL"} continue
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$loads > 0} {
    lappend missing $name
  }
}
puts "parasitics: $listed drivers unannotated, [llength $missing] of them with loads"
if {[llength $missing]} {
  error "nets with loads but no parasitics in $views/$design.$corner.spef: [lrange $missing 0 9]"
}

# CONSTRAINT COVERAGE
with_output_to_variable setup_report { check_setup -verbose }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup is not clean"
}

# TIMING
report_checks -path_delay max -format end -group_path_count 1 -digits 3
report_checks -path_delay min -format end -group_path_count 1 -digits 3
puts [format "VIEWS %s %s setup %.3f hold %.3f ns" $mode $corner [worst_slack -max] [worst_slack -min]]
puts "VIEWS PASS netlist, parasitics and $mode constraints at $corner"
