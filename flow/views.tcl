source flow/setup.tcl
open_stage 6_final 1
set views $::env(VIEWS)
set block [ord::get_db_block]
file mkdir $views

# NETLISTS
# Fill and tap cells hold no logic and have no timing view, so the netlist for timing leaves them
# out. The netlist with supplies keeps every cell for LVS.
set physical {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
  sky130_fd_sc_hd__tapvpwrvgnd_1}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/$design.pwr.v

# PARASITICS
# Each corner is extracted with the rules that sign-off uses for it.
read_extracted_parasitics views/$design

# ABSTRACT
# The top connects to the block's supplies on met5, so every met4 and met5 shape of the grid
# becomes a port of its supply pin. These pins are added to the session only, never saved.
foreach supply {vccd1 vssd1} {
  set net [$block findNet $supply]
  set bpin [odb::dbBPin_create [$block findBTerm $supply]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      if {[$layer getName] in {met4 met5}} {
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}
write_abstract_lef -bloat_occupied_layers $views/$design.full.lef

# The writer blocks every layer in use over the whole die. Only the signal layers keep that
# blockage, so that met5 stays open for the top's supply straps.
set blocked {met1 met2 met3 met4}
set source [open $views/$design.full.lef]
set target [open $views/$design.lef w]
set in_blockage 0
set keep 1
while {[gets $source line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_blockage 1
  } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
    set in_blockage 0
    set keep 1
  } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set keep [expr {$layer in $blocked}]
  }
  if {$keep} {
    puts $target $line
  }
}
close $source
close $target
file delete $views/$design.full.lef
