# SPARE CHECK
# Every spare cell must keep the master, place and orientation that it was given when the spares
# were made. A missing list or a missing, changed or extra spare stops the flow.
proc check_spares {list_file} {
  set block [ord::get_db_block]
  if {![file exists $list_file]} {
    error "spare check: no list $list_file"
  }
  set expected [dict create]
  set in [open $list_file]
  while {[gets $in line] >= 0} {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
  close $in
  if {[dict size $expected] == 0} {
    error "spare check: $list_file lists no spare"
  }
  set faults {}
  set seen 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "spare_*" $name]} continue
    if {![dict exists $expected $name]} {
      lappend faults "$name is not in the list"
      continue
    }
    incr seen
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    if {$now ne [dict get $expected $name]} {
      lappend faults "$name is $now, was [dict get $expected $name]"
    }
  }
  if {$seen != [dict size $expected]} {
    lappend faults "[expr {[dict size $expected] - $seen}] listed spares are missing"
  }
  if {[llength $faults] > 0} {
    puts "SPARE CHECK FAIL: [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts "  $fault"
    }
    error "spare check failed"
  }
  puts "SPARE CHECK PASS: $seen spares unchanged"
}
