# LAYOUT AND VIEWS
# The final DEF with sign-off's extraction at ss, its cell Liberty at ss and the SRAMs' own views.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SYNC_DEF)
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SYNC_SRAM_LIBS) {
  read_liberty $lib
}
read_spef $::env(SYNC_SPEF)

# FUNCTIONAL MODE
# The port budgets take the tree's mean arrival once clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ns -capacitance pF

# SYNCHRONIZERS
# Each first stage and the flop whose D pin its Q drives. A reset synchronizer's first stage has its
# D tied high, so the event that it samples is the release of RESET_B.
set table [open $::env(SYNC_TABLE) w]
puts $table "sync\tfirst_stage\tsecond_stage\tcell\tevent\tclock\tperiod_ns\tslack_ns\tclock_slew_ns\trise_slew_ns\tfall_slew_ns\tload_pf\tclock_to_q_ns"
file delete $::env(SYNC_PATHS)
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}

foreach sync $::env(SYNC_INSTANCES) {
  set first {}
  foreach candidate [get_cells -quiet $sync.first_stage*] {
    if {[llength [get_pins -quiet [get_full_name $candidate]/CLK]]} {
      lappend first $candidate
    }
  }
  if {[llength $first] != 1} {
    error "$sync: [llength $first] first stages in the layout"
  }
  set first_name [get_full_name $first]
  set cell [get_property [get_lib_cells -of_objects $first] name]
  set q_net [get_nets -of_objects [get_pins $first_name/Q]]

  set ends {}
  foreach pin [get_pins -of_objects $q_net -filter "direction == input"] {
    if {[string match */D [get_full_name $pin]] && [dict exists $data_pins [get_full_name $pin]]} {
      lappend ends [get_full_name $pin]
    }
  }
  if {[llength $ends] != 1} {
    error "$sync: the first stage's Q reaches [llength $ends] register D pins ($ends)"
  }
  set second_name [string range [lindex $ends 0] 0 end-2]

  set data_driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $first_name/D]] -filter "direction == output"]
  set tied [string match *__conb_* [get_property [get_cells -of_objects $data_driver] ref_name]]
  set input [expr {$tied ? "RESET_B" : "D"}]
  set event [expr {$tied ? "reset" : "data"}]

  set path [find_timing_paths -from [get_pins $first_name/CLK] -to [get_pins $second_name/D] -path_delay max]
  if {[llength $path] != 1} {
    error "$sync: no timed path from $first_name to $second_name"
  }
  set slack [get_property $path slack]
  set clock [get_full_name [get_property $path endpoint_clock]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$sync: the path to $second_name/D is unconstrained"
  }
  set period [get_property [get_clocks $clock] period]

  # Clock-to-Q of the first stage on this path, as the Liberty view and the derate give it. The
  # path's points start at Q, so the clock's late arrival is read at the pin.
  set start [lindex [get_property $path points] 0]
  if {[get_full_name [get_property $start pin]] ne "$first_name/Q"} {
    error "$sync: the path does not start at $first_name/Q"
  }
  set clock_to_q [expr {[get_property $start arrival] - [get_property [get_pins $first_name/CLK] arrival_max_rise]}]

  report_checks -from [get_pins $first_name/CLK] -to [get_pins $second_name/D] -path_delay max \
    -format full_clock_expanded -fields {slew cap} -digits 4 >> $::env(SYNC_PATHS)

  # The Q net's load is the largest total of the extracted wire and the pins on it.
  set net_file [file rootname $::env(SYNC_TABLE)].net.rpt
  report_net -digits 6 [get_full_name $q_net] > $net_file
  set channel [open $net_file]
  set net_report [read $channel]
  close $channel
  set number {[0-9.]+(?:[eE][+-]?[0-9]+)?}
  if {![regexp "Total capacitance: ($number)(?:-($number))?" $net_report -> low high]} {
    error "$sync: no total capacitance in the report of net [get_full_name $q_net]"
  }
  set load [expr {$high eq "" ? $low : $high}]

  set clock_slew [get_property [get_pins $first_name/CLK] slew_max_rise]
  set rise_slew [get_property [get_pins $first_name/$input] slew_max_rise]
  set fall_slew [get_property [get_pins $first_name/$input] slew_max_fall]

  puts $table [join [list $sync $first_name $second_name $cell $event $clock $period $slack \
    $clock_slew $rise_slew $fall_slew $load $clock_to_q] "\t"]
  puts [format "sync: %s %s %s %s, slack %.4f ns of %.3f ns, slews %.4f %.4f %.4f ns, load %.5f pF, clock-to-Q %.4f ns" \
    $sync $cell $event $clock $slack $period $clock_slew $rise_slew $fall_slew $load $clock_to_q]
}
close $table
