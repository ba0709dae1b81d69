* Model library whose ss section reads a corner file that does not exist
.lib ss
.include "no_such_corner.spice"
.endl ss
