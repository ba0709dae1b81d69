source flow/setup.tcl
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)

# ROUTED DESIGN
# Every corner is loaded with its own wires before the SDC is read, so that each port budget is
# taken from the register nearest the mean clock arrival at all three corners.
read_db $build/6_final.odb
read_libraries
set_mode $mode
dict for {corner files} $corners {
  read_spef -name $corner $views/$design.$corner.spef
  define_scene ${mode}_$corner -mode $mode -liberty [concat [list [lindex $files 0]] $::env(SRAM_LIBS)] \
    -spef $corner
}
set ::clock_tree_built 1
read_sdc -mode $mode [dict get $modes $mode]

# STANDALONE CONSTRAINTS
# The port budgets are written out with their reference pins. With three corners loaded, each
# driving cell is written with the slow library's name, which would tie the file to one corner,
# so the name is taken out. The file must need nothing from the sign-off installation.
set sdc $views/$design.$::env(VIEW_NAME).sdc
write_sdc -mode $mode -digits 4 $sdc
set channel [open $sdc]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
if {[regexp -line {^\s*source\s} $text] || [string match */opt/signoff* $text]} {
  error "$sdc still sources a file"
}
set channel [open $sdc w]
puts -nonewline $channel $text
close $channel
puts "[regexp -all -line {^set_(input|output)_delay } $text] port delays written to $sdc"
