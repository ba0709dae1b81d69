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

# LAYOUT ESTIMATE
# The estimate's own figures are fitted to small trees. This block's core_clk tree is 18 levels
# and about 6 ns deep across the SRAM field, with up to 1.3 ns of skew at ss, and its wires run
# far (release 1.3 layouts), so wires, tree depth and skew are raised, and paths get 5% more than
# the layout's derate.
set_layout_estimate -figures $::env(SYNTH_FIGURES)

# The endpoints that the saturating change lengthens (the sums, the accumulator SRAMs' write data
# and the read data register) keep that time here too, as the layout's repairs keep it.
set_path_margin $::env(SYNTH_CHANGE_MARGIN) -to [get_pins {u_bank*.sum_value*/D u_bank*.u_acc_*.u_macro/din0*}]
set_path_margin $::env(SYNTH_READ_MARGIN) -to [get_pins {u_regfile.rdata_hold*/D}]

# BUILD
synthesize -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage
write_netlist $::env(SYNTH_NETLIST)
write_register_record $::env(SYNTH_NETLIST).registers
