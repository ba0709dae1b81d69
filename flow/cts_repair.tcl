source flow/setup.tcl
open_stage 4_1_cts 1

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, in both modes, on the propagated tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 4_2_cts
