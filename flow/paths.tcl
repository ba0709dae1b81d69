source flow/setup.tcl
set stage $::env(PATHS_STAGE)
set spef $::env(PATHS_SPEF)
open_stage $stage 1
file mkdir $build/reports
set report $build/reports/$stage.paths

# PARASITICS
# The wires of the repair stage are read back corner by corner; fill adds none.
dict for {corner views} $corners {
  dict for {mode sdc} $modes {
    read_spef -corner ${mode}_$corner $spef.$corner.spef
  }
}
reread_constraints

# WORST PATHS
# Ten worst setup paths of each clock in each mode at the slow corner, and hold at the fast one.
foreach mode {func shift} {
  foreach clock {core_clk fs_clk reg_clk} {
    report_checks -path_delay max -scenes ${mode}_ss_100C_1v60 -path_group $clock \
      -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
      > $report.setup.$mode.$clock.rpt
    report_checks -path_delay min -scenes ${mode}_ff_n40C_1v95 -path_group $clock \
      -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 3 \
      > $report.hold.$mode.$clock.rpt
  }
}
