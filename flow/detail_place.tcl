source flow/setup.tcl
open_stage 3_3_repair

# DETAILED PLACEMENT
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# Each bank's sum register keeps free sites on both sides for the saturating change.
set_placement_padding -instances [get_cells u_bank*.sum_value*] -left 4 -right 4
detailed_placement
optimize_mirroring

# DECODE GROUP
# The spares for a register decode go beside the access registers, now that they stand where
# they will stay.
set spare_stage decode
source flow/spares.tcl
check_placement

save_stage 3_4_place
write_verilog $build/3_4_place.v
