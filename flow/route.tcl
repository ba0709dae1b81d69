source flow/setup.tcl
set change_margins 1
open_stage 4_2_cts 1

# SRAM DATA BUFFERS
# One adder drives the data pins of both macros of its bank, about 100 and 150 um away across
# the channel on met4. The macros' inputs carry so little gate area that such a stub breaks the
# met4 antenna rule many times over, and a diode cannot make up for it. Every data pin of an
# accumulator macro therefore gets its own buffer beside the pin, so that only a few microns of
# wire reach the macro.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set data_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
  if {![string match "u_bank*" [$inst getName]]} continue
  set macro_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match "din0*" $pin]} continue
    if {[$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
    if {abs($y - [$macro_box yMax] / double($units)) < abs($y - [$macro_box yMin] / double($units))} {
      set y [expr {[$macro_box yMax] / double($units) + 4.0}]
    } else {
      set y [expr {[$macro_box yMin] / double($units) - 4.0}]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins "[$inst getName]/$pin"] \
      -location [list $x $y] -buffer_name sram_data -net_name sram_data
    incr data_buffers
  }
}
puts "route: $data_buffers buffers at accumulator data pins"
# The repairs must not take them out again: in trials e12 to e14 the setup repair below removed
# about 120 of them, and a buffer left driving the data pins of both macros of a bank broke the
# met4 antenna rule at sign-off (ratio 4,036 at most 400), where the flow's own check saw none.
set kept_data_buffers 0
foreach inst [$block getInsts] {
  if {[string match "sram_data*" [$inst getName]] && [$inst findITerm X] ne "NULL"} {
    $inst setDoNotTouch 1
    incr kept_data_buffers
  }
}
if {$kept_data_buffers != $data_buffers} {
  error "route: $kept_data_buffers of $data_buffers accumulator data buffers found by name"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# GLOBAL ROUTE
# Lower layers are kept partly free for pin access; the macros' channels set the real limit.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
keep_metal_fix_tracks
global_route -guide_file $build/5_1_route.guide -congestion_iterations 50 \
  -congestion_report_file $build/reports/5_1_route.congestion.rpt

# REPAIR ON ROUTES
# Routed wires are longer than placed ones: slew and load limits are met again before timing.
# Setup and hold are repaired with the test pins held as both modes hold them, and the shift
# paths are timed in the shift mode's scenes. With them free the setup repair went by paths that
# no mode times (-14 ns into the pass-through's resets), and hold repair padded every path from
# scan_en and test_mode. Setup aims at what the extraction takes from a global route, by sizing,
# pin swaps and rebuilt logic: buffering here added 730 buffers on paths that sizing had already
# brought over the margin (trial e30).
estimate_parasitics -global_routing
reread_constraints
free_test_pins
repair_design -slew_margin 20 -cap_margin 20
reread_constraints
repair_timing -setup -setup_margin 0.2 -sequence "size,swap,remap"
repair_timing -hold -hold_margin 0.10 {*}$::env(HOLD_ARGS)
free_test_pins

# ANTENNAS
# The SRAM inputs carry a gate area in the LEF copies, so nets into them are repaired too.
repair_antennas -iterations 5 -ratio_margin 30

# The antenna buffers load the nets that they protect, so slew and load are met once more.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20

source flow/decap.tcl

# DETAILED ROUTE
detailed_route -output_drc $build/reports/5_1_route.drc.rpt -droute_end_iter 64 \
  -bottom_routing_layer met1 -top_routing_layer met4
check_antennas

save_stage 5_1_route
