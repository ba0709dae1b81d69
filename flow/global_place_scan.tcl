source flow/setup.tcl
open_stage 2_floorplan

# FIRST PLACEMENT
# A placement by wire length alone, only to give the flops places for the chains.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density 0.55

source flow/spares.tcl
source flow/scan_stitch.tcl
global_connect

save_stage 3_1_scan
