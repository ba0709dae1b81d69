source flow/setup.tcl
open_stage 3_1_scan

# GLOBAL PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Each bank's sum register keeps free sites on both sides for the saturating change.
set_placement_padding -instances [get_cells u_bank*.sum_value*] -left 4 -right 4
global_placement -timing_driven -routability_driven -density 0.55

save_stage 3_2_global
write_verilog $build/3_2_global.v
