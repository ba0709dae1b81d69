source flow/setup.tcl
open_stage 3_4_place

# CLOCK TREE
# One tree for each clock pin; the gated rows of the tile and template stores hang behind their
# clock gates, which the builder balances with the free branches.
# Sign-off holds register clock pins to 150 ps at the typical corner. The tool include hands that
# limit to the tree builder for the sinks alone (CTS_ARGS). Held on every clock path instead, it
# spaced the trunk repeaters about 350 um apart, and fs_clk took ten levels for 139 sinks.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  {*}$::env(CTS_ARGS)
repair_clock_nets
detailed_placement

save_stage 4_1_cts
