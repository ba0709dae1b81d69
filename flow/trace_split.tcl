# Worst setup path of each named group on a sign-off run's layout and extraction, at one corner in
# the functional mode, written in full for flow/trace_split.py to split into its parts.
# TRACE_RUN: the --out folder of a sign-off run with the slack check; TRACE_CORNER: its corner;
# TRACE_GROUPS: a file of lines "name<TAB>pin pattern ...". The paths go to the log.
set run $::env(TRACE_RUN)
set corner $::env(TRACE_CORNER)
set libs [list $::env(LIB_SLOW) {*}$::env(SRAM_LIBS)]
if {$corner ne "ss_100C_1v60"} {
  error "trace_split: only the slow corner is traced"
}
foreach lib $libs {
  read_liberty $lib
}
read_db $run/layout/final.odb
read_spef $run/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

set groups [open $::env(TRACE_GROUPS)]
while {[gets $groups line] >= 0} {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] name patterns
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    error "trace_split: no pin matches $patterns ($name)"
  }
  puts "GROUP\t$name"
  report_checks -path_delay max -to $pins -group_path_count 1 -format full_clock_expanded \
    -fields {input_pins} -digits 4 -no_line_splits
  puts "END\t$name"
}
close $groups
