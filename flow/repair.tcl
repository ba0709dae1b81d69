source flow/setup.tcl
open_stage 3_2_global

# PORT BUFFERS
# Every port that switches gets a buffer of its own; the test pins are freed first, since
# constant ports are passed over.
free_test_pins
buffer_ports -inputs -outputs

# REPAIR
# Slew, capacitance and fan-out first, with a margin for what routing adds, then ties split so
# that each load has its own, then setup on the placed wires. Hold waits for the clock tree.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_timing -setup -setup_margin 0.0
global_connect

save_stage 3_3_repair
