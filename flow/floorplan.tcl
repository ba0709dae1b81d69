source flow/setup.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

# SIZE
# The core holds cells, taps and macros at 45%. Flops are counted at their scan twin's area,
# since the swap comes after the outline is fixed. Taps stand one every 28 um of row.
set utilization 0.45
set tap_master [$db findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_distance 14
set tap_share [expr {double([$tap_master getWidth]) / $units / (2 * $tap_distance)}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__df} [$master getName] sky130_fd_sc_hd__sdf]]
  if {$twin ne "NULL"} {
    set master $twin
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($macro_area * (1 - $tap_share) + $cell_area) / ($utilization - $tap_share)}]

# The die is 1.6:1 and the core is the die less the ring margin, about 30 um on each side. The
# core's corner lies on the site grid (0.46 um) and the met1 tracks (0.34 um), so that cells sit
# on their tracks, and the core holds whole rows (2.72 um).
set ratio 1.6
set site_width 0.46
set row_height 2.72
set margin_x [expr {66 * $site_width}]
set margin_y [expr {88 * 0.34}]
set a [expr {1.0 / $ratio}]
set b [expr {-2.0 * $margin_x - 2.0 * $margin_y / $ratio}]
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {0.025 * round((-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a) / $ratio / 0.025)}]
set die_width [expr {$ratio * $die_height}]
set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height)}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  $die_width $die_height $core_width $core_height $cell_area $macro_area]

# TRACKS
dict for {layer grid} $tracks {
  lassign $grid x_offset x_pitch y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
read_constraints

# MACROS
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $units}]
set core_bottom [expr {double([$core yMin]) / $units}]
set core_right [expr {double([$core xMax]) / $units}]
set core_top [expr {double([$core yMax]) / $units}]
proc snap {value step origin} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-9)}
}

set accumulators {}
set others {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
  set name [get_full_name $cell]
  if {[regexp {^u_bank(\d)\.u_acc_([ns])\.u_macro$} $name -> bank side]} {
    dict set accumulators $bank $side $name
  } else {
    dict set others $name 1
  }
}
if {[dict size $accumulators] != 4} {
  error "floorplan: expected four banks of accumulator macros, found [dict keys $accumulators]"
}
set accumulator_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set macro_width [expr {double([$accumulator_master getWidth]) / $units}]
set macro_height [expr {double([$accumulator_master getHeight]) / $units}]

# The field of accumulators spans the north of the core: bank b in column b, the north row
# upright and the south row mirrored, so that the bottom edges of both rows (write ports and
# most read address pins) face the central channel. Read data leaves on the far edges and comes
# back through the vertical channels beside each column.
set north_channel 40
set central_channel 250
set south_channel 60
set vertical_channel 80
set field_width [expr {4 * $macro_width + 3 * $vertical_channel}]
if {$field_width + 2 * $vertical_channel > $core_right - $core_left} {
  error "floorplan: the core is too narrow for the field of accumulators"
}
set field_left [snap [expr {($core_left + $core_right - $field_width) / 2}] $site_width $core_left]
set north_y [snap [expr {$core_top - $north_channel - $macro_height}] $row_height $core_bottom]
set south_y [snap [expr {$north_y - $central_channel - $macro_height}] $row_height $core_bottom]
set central_bottom [expr {$south_y + $macro_height}]
set logic_top [expr {$south_y - $south_channel}]
for {set bank 0} {$bank < 4} {incr bank} {
  set x [snap [expr {$field_left + $bank * ($macro_width + $vertical_channel)}] $site_width $core_left]
  place_macro -macro_name [dict get $accumulators $bank n] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [dict get $accumulators $bank s] -location [list $x $south_y] -orientation MX -exact
}

# The logic region below holds, west to east, the front end, the tile and template stores with
# the lanes, the score SRAM with the selector, and the map SRAM under the middle of the field.
# The middle vertical channel (between columns 1 and 2) carries photons from the extractor, which
# sits between that channel and the map SRAM.
set middle_channel [expr {$field_left + 2 * $macro_width + 1.5 * $vertical_channel}]
set logic_middle [expr {($core_bottom + $logic_top) / 2}]
foreach name [dict keys $others] {
  set master [[$block findInst $name] getMaster]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  set y [snap [expr {$logic_middle - $height / 2}] $row_height $core_bottom]
  if {[string match u_correlator.* $name]} {
    set x [snap [expr {$middle_channel - 150 - $width}] $site_width $core_left]
  } elseif {[string match u_frontend.* $name]} {
    set x [snap [expr {$middle_channel + 150}] $site_width $core_left]
  } else {
    error "floorplan: no place planned for macro $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# SCAN
source flow/scan_swap.tcl

# PASS-THROUGH STAGES
# The two fs_clk stages stand at a third and two thirds of the width in the central channel, so
# that the bus crosses the block in three equal segments.
set central_middle [expr {($central_bottom + $north_y) / 2}]
foreach {stage share} {u_fs_stage1 0.333 u_fs_stage2 0.667} {
  set x [expr {$core_left + $share * ($core_right - $core_left)}]
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region \
    [expr {round(($x - 40) * $units)}] [expr {round(($central_middle - 60) * $units)}] \
    [expr {round(($x + 40) * $units)}] [expr {round(($central_middle + 60) * $units)}]
  set group [odb::dbGroup_create $region $stage]
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]]} {
      $group addInst $inst
    }
  }
}

# TAPS
# Rows stop 5 um short of every macro, which keeps its pins reachable.
set macro_halo 5
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL BLOCKAGES
# The channels that only carry read data around the macros are kept free of logic, since cells
# there crowd the mouths of the channels. The central channel and the logic region are left open.
proc soft_blockage {left bottom right top} {
  global units block
  set blockage [odb::dbBlockage_create $block \
    [expr {round($left * $units)}] [expr {round($bottom * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]]
  $blockage setSoft
}
set field_right [expr {$field_left + $field_width}]
soft_blockage $core_left [expr {$north_y + $macro_height}] $core_right $core_top
soft_blockage $core_left $logic_top $core_right $south_y
for {set channel 0} {$channel <= 4} {incr channel} {
  set right [expr {$field_left + $channel * ($macro_width + $vertical_channel)}]
  set left [expr {$right - $vertical_channel}]
  if {$channel == 0} {
    set left $core_left
  }
  if {$channel == 4} {
    set left $field_right
    set right $core_right
  }
  soft_blockage $left $south_y $right $central_bottom
  soft_blockage $left $north_y $right [expr {$north_y + $macro_height}]
}

# POWER
source flow/pdn.tcl

# PINS
# Pixel stream on the west at the front end's height; pass-through in on the west and out on the
# east at the central channel's height; all else on the south edge.
set pixel_pins [get_ports {pix_valid pix_sof pix_data[*] pix_ready}]
set pass_in_pins [get_ports {fs_in[*] fs_clk fs_rst_n}]
set pass_out_pins [get_ports {fs_out[*]}]
set south_pins {}
foreach port [get_ports *] {
  if {![string match pix_* [get_name $port]] && ![string match fs_* [get_name $port]]} {
    lappend south_pins $port
  }
}
set_io_pin_constraint -pin_names $pixel_pins \
  -region [format "left:%.2f-%.2f" [expr {$logic_middle - 100}] [expr {$logic_middle + 100}]]
set_io_pin_constraint -pin_names $pass_in_pins \
  -region [format "left:%.2f-%.2f" [expr {$central_bottom + 20}] [expr {$north_y - 20}]]
set_io_pin_constraint -pin_names $pass_out_pins \
  -region [format "right:%.2f-%.2f" [expr {$central_bottom + 20}] [expr {$north_y - 20}]]
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 40 -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan
