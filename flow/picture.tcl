read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(SRAM_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# LAYOUT
# Cells, macros and pins; the supply grid and the taps are left out, or they cover the cells.
set hidden {Nets/Power Nets/Ground Instances/Physical/Welltap}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)

# CONGESTION
# The wire demand estimated from the placement (RUDY), over the same view.
if {[info exists ::env(CONGESTION_PICTURE)]} {
  save_image -width $::env(PICTURE_WIDTH) {*}$options \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] $::env(CONGESTION_PICTURE)
}

# CLOCK TREE
# The clock nets over the macros and registers, with other nets and the logic gates left out.
if {[info exists ::env(CLOCK_PICTURE)]} {
  set clock_options $options
  foreach control {Nets/Signal Nets/Reset {Nets/Tie off} Nets/Scan Instances/StdCells/Combinational} {
    lappend clock_options -display_option [list $control false]
  }
  save_image -width $::env(PICTURE_WIDTH) {*}$clock_options $::env(CLOCK_PICTURE)
}
