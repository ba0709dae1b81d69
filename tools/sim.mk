# SIMULATION
# One call compiles a bench and runs it in four states, and $error or a failed assertion exits 1.
# Sources without a timescale get the bench's 1 ns / 1 ps.
SIM_THREADS ?= 4
SIMULATE = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(SIM_TOP)

# Netlists run on the kit's functional cell models, with no timing.
SIM_NETLIST = -nospecify -DFUNCTIONAL -DUNIT_DELAY=
