source flow/setup.tcl
set change_margins 1
open_stage 4_1_cts 1

# TIMING REPAIR
# Setup at the slow corner and hold at the fast one, in both modes, on the propagated tree, with
# the test pins held as the modes hold them. The setup margin covers what routing takes from a
# placed path, and the endpoints of the saturating change keep their own margin besides (see
# setup.tcl). Hold takes the margin of the stages after routing.
estimate_parasitics -placement
reread_constraints
repair_timing -setup -setup_margin 0.3
repair_timing -hold -hold_margin 0.10 {*}$::env(HOLD_ARGS)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement

save_stage 4_2_cts
