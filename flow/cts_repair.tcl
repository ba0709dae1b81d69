source flow/setup.tcl
open_stage 4_1_cts 1

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, in both modes, on the propagated tree.
# Setup is repaired to a margin of 1.5 ns, the slack of release 1.1 at sign-off. The metal
# revision taps the register file's access registers, whose read paths are the worst of the
# block, and it can only add wire to them, so the base keeps that slack for it.
estimate_parasitics -placement
reread_constraints
repair_timing -setup -setup_margin 1.5
repair_timing -hold -hold_margin 0.05
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 4_2_cts
