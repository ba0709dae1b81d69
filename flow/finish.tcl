source flow/setup.tcl
open_stage 5_2_eco 1

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement

save_stage 6_final
write_verilog $build/6_final.v
