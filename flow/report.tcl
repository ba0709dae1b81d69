source flow/setup.tcl
set stage $::env(REPORT_STAGE)
open_stage $stage [expr {[string index $stage 0] >= 4}]
estimate_parasitics -placement
file mkdir $build/reports
set report $build/reports/$stage

# Worst and total negative slack of each path group in one scene, from the failing endpoints.
proc slack_table {scene delay} {
  set worst [dict create]
  set total [dict create]
  foreach limit {1e9 0} {
    set count [expr {$limit > 0 ? 1 : 1000000}]
    with_output_to_variable text \
      [list report_checks -path_delay $delay -scenes $scene -group_path_count $count \
        -endpoint_path_count 1 -slack_max $limit -format end -digits 3]
    set group ""
    foreach line [split $text "\n"] {
      if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind group]} continue
      if {$group eq "" || ![regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} continue
      if {$limit > 0} {
        dict set worst $group $slack
      } elseif {$slack < 0} {
        dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + $slack}]
      }
    }
  }
  set lines {}
  dict for {group slack} $worst {
    set sum [expr {[dict exists $total $group] ? [dict get $total $group] : 0.0}]
    lappend lines [format "%-20s %-14s %9.3f %10.3f" $scene $group $slack $sum]
  }
  return $lines
}

set channel [open $report.rpt w]

# AREA
set units [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cells 0.0
set taps 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[string match *tapvpwrvgnd* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
puts $channel [format "area: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cells $taps $macros $core_area [expr {100 * ($cells + $taps + $macros) / $core_area}]]

# SLACK
puts $channel "\nscene                group              worst        tns   (setup, ns)"
foreach mode {func shift} {
  foreach line [slack_table ${mode}_ss_100C_1v60 max] {
    puts $channel $line
  }
}
puts $channel "\nscene                group              worst        tns   (hold, ns)"
foreach mode {func shift} {
  foreach line [slack_table ${mode}_ff_n40C_1v95 min] {
    puts $channel $line
  }
}
close $channel

# WORST PATHS
foreach clock {core_clk fs_clk reg_clk} {
  report_checks -path_delay max -scenes func_ss_100C_1v60 -path_group $clock -group_path_count 2 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 >> $report.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes func_ss_100C_1v60 \
  >> $report.rpt

# CONGESTION
# A global route on this placement, kept out of the database, shows where the wires will crowd.
# tee runs its body without substitution, so the report's path is written into the command.
tee -quiet -variable routing [list global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $report.congestion.rpt]
set channel [open $report.rpt a]
puts $channel "\nGLOBAL ROUTE\n$routing"
close $channel
