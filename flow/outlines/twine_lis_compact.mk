# COMPACT OUTLINE
# The same netlist in a 1.6:1 die of at most 85% of the released one's area (6,251,852 um2). Its
# core holds the field with inner channels as before and outer ones of about 65 um.
export DIE_AREA := 3162.72 1976.70
export FLOORPLAN_ASPECT := 1.6
export FLOORPLAN_UTILIZATION := 51 57

# GRADE
# The derivative is signed off at 75 MHz alone but closed at the released layouts' 85 MHz. Closed
# at 75 MHz (trial c8), metal revision 1 broke the slew limit at every try, first on a tap of the
# register file's pending write on a buf_1 copy (trials cm12 to cm14); closed at 85 MHz, the same
# floorplan's metal change passed (cm11). The ECO stage's setup check judges 75 MHz.
CORE_CLK_PERIOD := 11.765
export SIGNOFF_CORE_CLK_PERIOD := 13.333

# FIELD
export FIELD_CHANNELS := 80 80 80
export FIELD_EDGE_CHANNEL := 60

# LOGIC REGION
# The map SRAM moves one channel east, so that the units west of it keep their rows in a logic
# region 729 um high; the selector's gap takes the template store as well.
export MAP_CHANNEL := 3
export SELECTOR_GAP := 520
export FRONTEND_REGION := 250 500
export STORE_SIDE := west

# The register port's pins stand under the east half of the gap, so that the register port and
# file spread east of the score SRAM's south-east corner, where the read data, the port-1 address
# and the register decode met.
export REGISTER_PINS := 1850 2050

# CLOCK TREE
# The core_clk pin stands under the middle of the field, which balances its two far corners. The
# targets follow from the released tree and the shorter distances (specification, Compact
# derivative), and make clocks prints the released base's figures beside them.
export CORE_CLK_PIN := 1560 1600
export TREE_TARGETS := 5.8 1.2 1472
export TREE_TARGET_KEYS := compact_
export TREE_BESIDE := release 1.4's base at ss, 6.00 ns insertion, 1.24 ns skew, 1,471 tree cells

# SPARES
# The spares keep 30 um from the score and map SRAMs, whose pin edges the denser logic crowds.
export SPARE_MACRO_HALO := 30

# HAND-OFF
# SDCs of the views: the functional mode at each speed grade signed off, and shift.
VIEW_SETS := func_75mhz shift
