# RELEASED OUTLINE
# Fixed at RTL freeze, when 45% utilization of cells, taps and macros gave this 1.6:1 die; later
# netlists keep it.
export DIE_AREA := 3430.48 2144.05
export FLOORPLAN_ASPECT := 1.6
export FLOORPLAN_UTILIZATION := 42 48

# GRADE
# Signed off at 75 and 85 MHz, the layouts are closed at 85 MHz, and the ECO stage's setup check
# judges 85 MHz.
CORE_CLK_PERIOD := 11.765
export SIGNOFF_CORE_CLK_PERIOD := 11.765

# FIELD
# Inner vertical channels, west to east, and the least width of the two outer ones (um). The field
# is centred, so the outer channels take what the core leaves.
export FIELD_CHANNELS := 80 80 80
export FIELD_EDGE_CHANNEL := 80

# LOGIC REGION
# The map SRAM stands at the mouth of the vertical channel that this names (0 to 4, west to east),
# with the selector's gap between it and the score SRAM. The front end's fence is its width and
# height, and the template store's flops lie north of the map SRAM.
export MAP_CHANNEL := 2
export SELECTOR_GAP := 150
export FRONTEND_REGION := 250 500
export STORE_SIDE := north
export REGISTER_PINS :=
export CORE_CLK_PIN :=

# CLOCK TREE
# core_clk's targets at ss (insertion and skew in ns, fewer tree cells than the third), and the
# prefix of their keys in signoff/pending.
export TREE_TARGETS := 3.5 0.5 1297
export TREE_TARGET_KEYS :=
export TREE_BESIDE :=

# SPARES
# No keep-out of the spares round the score and map SRAMs beyond the rows' own 5 um.
export SPARE_MACRO_HALO := 0

# HAND-OFF
# SDCs of the views: the functional mode at each speed grade signed off, and shift.
VIEW_SETS := func_75mhz func_85mhz shift
