# Metal revision 1, a metal-only change of the saturating revision's final layout, signed off at the 85 MHz speed grade.
# Its twin at 75 MHz signs the same layout; both read the layout's parts from one file, and only the
# limits and the core_clk period of the functional mode differ.
include = ["signoff/twine_lis_85.limits.toml", "signoff/parts/sat_m1.toml"]
name = "twine_lis_85-sat-m1"

# The layout's build folder (and the layout that it starts from), set by -D for a trial.
[vars]
build = "twine_lis_sat_m1"
start = "twine_lis_sat"

# One SDC for each mode; the functional one takes the core_clk period from its vars.
[[mode]]
name = "func"
sdc = ["constraints/twine_lis_func.sdc"]
vars = { CORE_CLK_PERIOD = "11.765" }

[[mode]]
name = "shift"
sdc = ["constraints/twine_lis_shift.sdc"]

# The workload run gives power at the grade's period; the bench takes the core_clk period from
# its first +period_ns.
[power]
workload = "test=workload +period_ns=11.765"
