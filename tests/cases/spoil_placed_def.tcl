read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(SPOIL_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# MAP SRAM OFF THE MIDDLE CHANNEL
# Moved 390 um east, where the map SRAM stood before the data-flow floorplan.
set map_sram [$block findInst u_frontend.u_map_sram.u_macro]
lassign [$map_sram getLocation] x y
$map_sram setPlacementStatus PLACED
$map_sram setLocation [expr {$x + 390 * $units}] $y
puts "moved [$map_sram getName] 390 um east"

# FRONT END AWAY FROM THE PIXEL PINS
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_frontend.* [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 1200 * $units}] $y
  incr moved
}
puts "moved $moved front end cells 1200 um east"

# NO ROOM BESIDE A SUM REGISTER
# Bank 0's sum register goes into the middle of its south macro, where there are no rows.
set macro [[$block findInst u_bank0.u_acc_s.u_macro] getBBox]
set x [expr {([$macro xMin] + [$macro xMax]) / 2}]
set y [expr {([$macro yMin] + [$macro yMax]) / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_bank0.sum_value* [$inst getName]]} continue
  $inst setLocation $x $y
  incr moved
}
puts "moved $moved sum register bits of bank 0 into its south macro"

write_def $::env(SPOIL_COPY)
