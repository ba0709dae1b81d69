# Metal revision 1, a metal-only change of the saturating revision's final layout, signed off at the requirements' 75 MHz.
# Its twin at 85 MHz signs the same layout; both read the layout's parts from one file, and only the
# limits and the core_clk period of the functional mode differ.
include = ["signoff/twine_lis.limits.toml", "signoff/parts/sat_m1.toml"]
name = "twine_lis-sat-m1"

# The layout's build folder (and the layout that it starts from), set by -D for a trial.
[vars]
build = "twine_lis_sat_m1"
start = "twine_lis_sat"

# One SDC for each mode; the functional one takes the core_clk period from its vars.
[[mode]]
name = "func"
sdc = ["constraints/twine_lis_func.sdc"]
vars = { CORE_CLK_PERIOD = "13.333" }

[[mode]]
name = "shift"
sdc = ["constraints/twine_lis_shift.sdc"]
