# The compact derivative's base revision, signed off at the requirements' 75 MHz.
# It reads the released design's parts, and only its limits file (the die-area goal) and its
# build folders differ.
include = ["signoff/twine_lis_compact.limits.toml", "signoff/parts/base.toml"]
name = "twine_lis_compact"

# The layout's build folder (and the layout that it starts from), set by -D for a trial.
[vars]
build = "twine_lis_compact"

# One SDC for each mode; the functional one takes the core_clk period from its vars.
[[mode]]
name = "func"
sdc = ["constraints/twine_lis_func.sdc"]
vars = { CORE_CLK_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/twine_lis_shift.sdc"]
