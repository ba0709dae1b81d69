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
file delete $build/spares.txt

# METAL REVISION TIES
# Each bit of the metal revision keeps its own tie cell, which tie repair would otherwise rebuild.
foreach inst [$block getInsts] {
  if {[string match "u_regfile.u_metal_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# OUTLINE
# The die comes from the outline's figures. The core is the die less the ring margin, about 30 um
# on each side. Its corner lies on the site grid (0.46 um) and the met1 tracks (0.34 um), so that
# cells sit on their tracks, and it holds whole rows (2.72 um).
lassign $::env(DIE_AREA) die_width die_height
set site_width 0.46
set row_height 2.72
set margin_x [expr {66 * $site_width}]
set margin_y [expr {88 * 0.34}]
set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width)}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height)}]
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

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
set channels $::env(FIELD_CHANNELS)
set edge_channel $::env(FIELD_EDGE_CHANNEL)
set field_width [expr {4 * $macro_width + [tcl::mathop::+ {*}$channels]}]
if {[llength $channels] != 3 || $field_width + 2 * $edge_channel > $core_right - $core_left} {
  error "floorplan: the core is too narrow for the field of accumulators"
}
set field_left [snap [expr {($core_left + $core_right - $field_width) / 2}] $site_width $core_left]
set north_y [snap [expr {$core_top - $north_channel - $macro_height}] $row_height $core_bottom]
set south_y [snap [expr {$north_y - $central_channel - $macro_height}] $row_height $core_bottom]
set central_bottom [expr {$south_y + $macro_height}]
set logic_top [expr {$south_y - $south_channel}]
set column_lefts [list $field_left]
foreach channel $channels {
  lappend column_lefts [expr {[lindex $column_lefts end] + $macro_width + $channel}]
}
for {set bank 0} {$bank < 4} {incr bank} {
  set x [snap [lindex $column_lefts $bank] $site_width $core_left]
  place_macro -macro_name [dict get $accumulators $bank n] -location [list $x $north_y] -orientation R0 -exact
  place_macro -macro_name [dict get $accumulators $bank s] -location [list $x $south_y] -orientation MX -exact
}

# The logic region follows the data flow from the pixel pins on the west: front end, tile and
# template stores with the lanes, the score SRAM with the selector, and the map SRAM centred under
# one of the inner vertical channels. The map SRAM's read port faces north, so the extractor sits
# at the mouth of that channel and its photons go straight up to the photon stage. The selector
# and the register block fill the gap between the two SRAMs.
set map_channel $::env(MAP_CHANNEL)
set middle_channel [expr {[lindex $column_lefts $map_channel] - 0.5 * [lindex $channels $map_channel-1]}]
set logic_middle [expr {($core_bottom + $logic_top) / 2}]
set selector_gap $::env(SELECTOR_GAP)
set map_sram ""
set score_sram ""
foreach name [dict keys $others] {
  if {[string match u_frontend.* $name]} {
    set map_sram $name
  } elseif {[string match u_correlator.* $name]} {
    set score_sram $name
  } else {
    error "floorplan: no place planned for macro $name"
  }
}
if {$map_sram eq "" || $score_sram eq ""} {
  error "floorplan: expected the map and score SRAMs, found [dict keys $others]"
}
proc logic_macro {name left} {
  global block units row_height site_width core_left core_bottom logic_middle
  set master [[$block findInst $name] getMaster]
  set height [expr {double([$master getHeight]) / $units}]
  set x [snap $left $site_width $core_left]
  set y [snap [expr {$logic_middle - $height / 2}] $row_height $core_bottom]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  return $x
}
set map_width [expr {double([[[$block findInst $map_sram] getMaster] getWidth]) / $units}]
set score_width [expr {double([[[$block findInst $score_sram] getMaster] getWidth]) / $units}]
set map_left [logic_macro $map_sram [expr {$middle_channel - $map_width / 2}]]
logic_macro $score_sram [expr {$map_left - $selector_gap - $score_width}]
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
# Taps stand one every 28 um of row, in a checkerboard. Rows stop 5 um short of every macro, which
# keeps its pins reachable.
set tap_distance 14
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
  set left [expr {$channel == 0 ? $core_left : [lindex $column_lefts $channel-1] + $macro_width}]
  set right [expr {$channel == 4 ? $core_right : [lindex $column_lefts $channel]}]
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
  set name [get_name $port]
  if {![string match pix_* $name] && ![string match fs_* $name]
      && !($name eq "core_clk" && $::env(CORE_CLK_PIN) ne "")
      && !([string match reg_* $name] && $::env(REGISTER_PINS) ne "")} {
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
# An outline may set the core_clk pin's span on the south edge, from the distances of its sinks,
# and the register port's.
if {$::env(CORE_CLK_PIN) ne ""} {
  set_io_pin_constraint -pin_names [get_ports core_clk] -region [format "bottom:%.2f-%.2f" {*}$::env(CORE_CLK_PIN)]
}
if {$::env(REGISTER_PINS) ne ""} {
  set_io_pin_constraint -pin_names [get_ports reg_*] -region [format "bottom:%.2f-%.2f" {*}$::env(REGISTER_PINS)]
}
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 40 -min_distance 2 -min_distance_in_tracks

# FRONT END REGION
# The front end's registers are held within 250 um of the west edge, level with the pixel pins,
# and its logic follows them. Left free, the placer drew the front end 1.5 mm east toward the
# map SRAM.
lassign $::env(FRONTEND_REGION) frontend_width frontend_height
set region [odb::dbRegion_create $block u_frontend]
odb::dbBox_create $region [expr {round($core_left * $units)}] \
  [expr {round(($logic_middle - $frontend_height / 2) * $units)}] \
  [expr {round(($core_left + $frontend_width) * $units)}] \
  [expr {round(($logic_middle + $frontend_height / 2) * $units)}]
set group [odb::dbGroup_create $region u_frontend]
foreach inst [$block getInsts] {
  # The map SRAM's port clock gates stand beside the macro, outside the fence.
  if {[string match u_frontend.u_map_sram.* [$inst getName]]} continue
  if {[string match u_frontend.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $group addInst $inst
  }
}

save_stage 2_floorplan
