source flow/setup.tcl
open_stage 3_4_place

# CLOCK TREE
# One tree for each clock pin; the gated rows of the tile and template stores hang behind their
# clock gates, which the builder balances with the free branches.
# Sign-off holds register clock pins to 150 ps at the typical corner. The builder's own aim from
# the libraries is 163 ps, and routed leaves load up to a fifth more than their estimate, so the
# limit is set on the clock paths for this step, which makes the leaves aim well under it.
set_max_transition 0.150 -clock_path [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -balance_levels
repair_clock_nets
detailed_placement

save_stage 4_1_cts
