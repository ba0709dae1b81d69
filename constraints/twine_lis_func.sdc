# CLOCKS
# The core_clk period is the mode's variable CORE_CLK_PERIOD: 13.333 ns at the requirements' 75 MHz,
# 11.765 ns in the 85 MHz speed grade (Twine-LIS specification, Speed grades). The flow and each
# sign-off configuration set it; nothing else differs between the grades.
if {![info exists ::env(CORE_CLK_PERIOD)]} {
  error "CORE_CLK_PERIOD is not set: the flow's make variable or the sign-off mode's vars give the core_clk period"
}
set core_period $::env(CORE_CLK_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fs_clk -period 10.0 [get_ports fs_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fs_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk reg_clk}]

# TEST PINS
# Functional mode: shift is off, so every clock gate follows its enable and every macro is selectable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: each reset synchronizer drives its reset tree, not the raw pin.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The macros' tables end at 0.04 ns of input slew, which the kit's strongest buffer misses at the
# slow corner. Their views hold every other pin to 0.5 ns, and the timer takes a pin limit only
# from Liberty, so the whole block is held to that 0.5 ns to cover the address and mask pins too.
set_max_transition 0.5 [current_design]

# The clock trees are built to 0.45 ns at every clock pin at ss (Twine-LIS specification,
# Clocking). The repair steps keep a fifth of a limit in hand, and the trunk's stages of up to
# 800 um reach about 0.35 ns, so the repairs leave the trees as they are.
set_max_transition 0.45 -clock_path [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which stands in at the slow and fast corners with twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fs_outside [at_mean_arrival fs_clk]
set reg_outside [at_mean_arrival reg_clk]

# pixel stream
set_input_delay {*}$core_outside -max 5.3 [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {pix_valid pix_sof pix_data[*]}]
set_output_delay {*}$core_outside -max 5.3 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# stack stream
set_input_delay {*}$core_outside -max 6.0 [get_ports stk_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports stk_ready]
set_output_delay {*}$core_outside -max 6.0 [get_ports {stk_valid stk_last stk_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {stk_valid stk_last stk_data[*]}]

# register port
set_input_delay {*}$reg_outside -max 18.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 18.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# pass-through
set_input_delay {*}$fs_outside -max 4.5 [get_ports {fs_in[*]}]
set_input_delay {*}$fs_outside -min 0.0 [get_ports {fs_in[*]}]
set_output_delay {*}$fs_outside -max 4.5 [get_ports {fs_out[*]}]
set_output_delay {*}$fs_outside -min 0.0 [get_ports {fs_out[*]}]

# test ports
# Every chain begins and ends on a core_clk flop, so the scan ports are timed on core_clk.
set test_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core_outside -max $test_delay [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core_outside -max $test_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# RESETS
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$fs_outside 0.0 [get_ports fs_rst_n]
set_input_delay {*}$reg_outside 0.0 [get_ports reg_rst_n]

# Each raw reset is asserted asynchronously and reaches only its own domain's synchronizer. Its wire
# is bounded to one period of that clock, and no hold check applies to an asynchronous assertion.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports fs_rst_n]
set_false_path -hold -from [get_ports fs_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER HANDSHAKE
# reg_clk to core_clk: the request level enters a two-flop synchronizer, and the bundle (write
# flag, address, write data) loads on the same reg_clk edge but is read only two core_clk edges
# after the request is seen. One core_clk period bounds both, and hold has no meaning across.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# core_clk to reg_clk: the acknowledge level enters a two-flop synchronizer, and the read data
# loads with it but is taken only two reg_clk edges after the acknowledge is seen. One core_clk
# period bounds both, well inside the reg_clk period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# SCAN
# A lockup latch feeds only the scan input of a flop on another clock, which scan_en = 0 leaves
# unused here, so that hop is bounded like a crossing and has no hold check. The latches exist
# once the chains are stitched.
set lockups [get_cells -quiet scan_lockup_*]
if {[llength $lockups]} {
  set_max_delay $core_period -ignore_clock_latency -from $lockups
  set_false_path -hold -from $lockups
}
