# SETUP CHECK
# The worst setup slack of each mode over its scenes, on the parasitics and constraints that the
# session holds. A mode without a timed path, or with a slack under zero, stops the flow.
proc check_setup {} {
  global corners modes
  set faults {}
  set figures {}
  dict for {mode sdc} $modes {
    set worst ""
    dict for {corner views} $corners {
      set ends [find_timing_paths -path_delay max -scenes ${mode}_$corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack $corner [get_property $end endpoint]]
        }
      }
    }
    if {$worst eq ""} {
      lappend faults "$mode has no timed setup path"
      continue
    }
    lassign $worst slack corner endpoint
    lappend figures [format "%s %+.3f ns" $mode $slack]
    if {$slack < 0} {
      lappend faults [format "%s %.3f ns at %s, %s" $mode $slack $corner [get_full_name $endpoint]]
      report_checks -path_delay max -scenes ${mode}_$corner -to $endpoint \
        -fields {slew capacitance fanout} -digits 3
    }
  }
  if {[llength $faults] > 0} {
    puts "SETUP CHECK FAIL: [join $faults {; }]"
    error "setup check failed"
  }
  puts "SETUP CHECK PASS: [join $figures {, }]"
}
