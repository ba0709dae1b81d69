# CLOCKS
# The tester drives one 20 MHz scan clock into all three clock pins, so the clocks share period
# and phase here and every path between them is timed.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fs_clk -period 50.0 [get_ports fs_clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fs_clk]
set_clock_uncertainty -setup 1.2 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fs_clk reg_clk}]

# TEST PINS
# Shift mode: every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset pins drive the reset trees directly, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
set tester_delay [expr {0.4 * [get_property [get_clocks core_clk] period]}]

# core_clk ports
set core_inputs [get_ports {core_rst_n pix_valid pix_sof pix_data[*] stk_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {pix_ready stk_valid stk_last stk_data[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $tester_delay $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $tester_delay $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# fs_clk ports
set fs_inputs [get_ports {fs_rst_n fs_in[*]}]
set_input_delay {*}$fs_outside -max $tester_delay $fs_inputs
set_input_delay {*}$fs_outside -min 0.0 $fs_inputs
set_output_delay {*}$fs_outside -max $tester_delay [get_ports {fs_out[*]}]
set_output_delay {*}$fs_outside -min 0.0 [get_ports {fs_out[*]}]

# reg_clk ports
set reg_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max $tester_delay $reg_inputs
set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max $tester_delay [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# FUNCTIONAL CROSSINGS
# scan_en = 1 selects every flop's scan input, so a path from one clock to a D pin of another
# carries nothing here, and its hold check against the other tree's latency would only put delay
# cells into the functional path. Functional mode bounds these paths as crossings.
set core_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock core_clk] -filter "lib_pin_name == D"]
set reg_data_pins [get_pins -of_objects [all_registers -edge_triggered -clock reg_clk] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks reg_clk] -to $core_data_pins
set_false_path -hold -from [get_clocks core_clk] -to $reg_data_pins
