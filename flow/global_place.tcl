source flow/setup.tcl
open_stage 3_1_scan

# GLOBAL PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.55

save_stage 3_2_global
write_verilog $build/3_2_global.v
