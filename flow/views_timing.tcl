source flow/setup.tcl
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)

# ONE CORNER
# Only this corner's libraries are loaded. With several corners in one session a fast model can
# take the slow clock-to-output delays, which hides hold misses at the top.
read_db $build/6_final.odb
set libraries [concat [list [lindex [dict get $corners $corner] 0]] $::env(SRAM_LIBS)]
foreach library $libraries {
  read_liberty $library
}
read_spef -name $corner $views/$design.$corner.spef
set_mode func
define_scene $corner -mode func -liberty $libraries -spef $corner

# The SDC here has no set_driving_cell lines. A driving cell on the clock ports would be counted
# into every arc of the model, and the top would then read the block's hold too optimistically.
set ::clock_tree_built 1
read_sdc -mode func $::env(MODEL_SDC)

report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 3
report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 3

write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design \
  $views/$design.$corner.lib
