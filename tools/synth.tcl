set_thread_count $::env(THREADS)

# LIBRARIES
# The cells' slow corner gives the time unit, so it is read first and the macros last.
read_liberty $::env(LIB_SLOW)
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
set_dont_use $::env(DONT_USE)

# REGISTERS
# Registers keep their names, polarity and number, so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_NETLIST).registers
