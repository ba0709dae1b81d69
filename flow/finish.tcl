source flow/setup.tcl
open_stage 5_2_eco 1

# The obstruction that kept the metal-fix tracks free goes (see setup.tcl).
free_metal_fix_tracks

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# The free site on each side of a spare tie cell is held by a placement blockage, which the filler
# leaves empty. The blockage goes and a fill cell takes the site, since it carries the n-well:
# without it the gaps broke the n-well spacing rule, and a tie cell whose neighbouring row also
# had a gap there lost its n-well tap, so that LVS found the supply in pieces.
set block [ord::get_db_block]
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set tie_fills 0
set tie_sites {}
foreach inst [$block getInsts] {
  if {![string match "spare_*_tie" [$inst getName]]} continue
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - [$fill_master getWidth]}] [$box xMax]] {
    lappend tie_sites [list $x [$box yMin]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin]] in $tie_sites && [$box dx] == [$fill_master getWidth]} {
    odb::dbBlockage_destroy $blockage
  }
}
# A site that the filler has already taken, where the blockage had gone before (in an ECO's own
# finish), is left as it is.
set tie_rows [lsort -unique [lmap site $tie_sites { lindex $site 1 }]]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] in $tie_rows} {
    lappend taken [list [$box xMin] [$box xMax] [$box yMin]]
  }
}
proc site_taken {x y width} {
  global taken
  foreach span $taken {
    lassign $span left right row
    if {$row == $y && $left < $x + $width && $right > $x} {
      return 1
    }
  }
  return 0
}
foreach inst [$block getInsts] {
  if {![string match "spare_*_tie" [$inst getName]]} continue
  set box [$inst getBBox]
  foreach x [list [expr {[$box xMin] - [$fill_master getWidth]}] [$box xMax]] {
    if {[site_taken $x [$box yMin] [$fill_master getWidth]]} continue
    set fill [odb::dbInst_create $block $fill_master "FILLER_tie_$tie_fills"]
    $fill setOrient [$inst getOrient]
    $fill setLocation $x [$box yMin]
    $fill setPlacementStatus PLACED
    incr tie_fills
  }
}
puts "finish: $tie_fills fill cells beside the spare tie cells"
global_connect
check_placement

save_stage 6_final
write_verilog $build/6_final.v
