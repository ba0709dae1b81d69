set views $::env(VIEWS)
set design $::env(DESIGN)

# OUTLINE OF THE ABSTRACT
set channel [open $views/$design.lef]
set abstract [read $channel]
close $channel
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $abstract -> width height]} {
  puts "VIEWS FAIL: no SIZE in $views/$design.lef"
  quit -noprompt
}

# LAYOUT
gds readonly true
gds read $views/$design.gds
if {[lsearch [cellname list top] $design] < 0} {
  puts "VIEWS FAIL: $views/$design.gds has no top cell $design (tops: [cellname list top])"
  quit -noprompt
}
load $design
select top cell
lassign [box values] left bottom right top
set micron [cif scale out]
set drawn_width [expr {($right - $left) * $micron}]
set drawn_height [expr {($top - $bottom) * $micron}]
puts [format "gds: %s is %.3f by %.3f um, the abstract %s by %s" $design $drawn_width $drawn_height $width $height]

# The cell's box holds every shape, so it may only equal the abstract's outline.
if {abs($drawn_width - $width) > 0.005 || abs($drawn_height - $height) > 0.005 || $left != 0 || $bottom != 0} {
  puts "VIEWS FAIL: the layout's outline differs from the abstract's"
  quit -noprompt
}
set children [cellname list children $design]
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  if {[lsearch $children $sram] < 0} {
    puts "VIEWS FAIL: the layout places no $sram"
    quit -noprompt
  }
}
puts "gds: [llength $children] cells placed in $design"
puts "VIEWS PASS layout"
quit -noprompt
