source flow/setup.tcl
open_stage 4_2_cts 1

# GLOBAL ROUTE
# Lower layers are kept partly free for pin access; the macros' channels set the real limit.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_route.congestion.rpt

# REPAIR ON ROUTES
# Routed wires are longer than placed ones: slew and load limits are met again before timing.
free_test_pins
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.05

# ANTENNAS
# The SRAM inputs carry a gate area in the LEF copies, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30

# The antenna buffers load the nets that they protect, so slew and load are met once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_1_route.drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

save_stage 5_1_route
