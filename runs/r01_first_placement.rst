First placement at eight lanes
==============================

The first synthesis of the full RTL at LANES = 8 gave 22,937 cells (7,021
registers, 131 clock gates, about 269,000 um2 of cells). The die was sized
from it for 45% utilization over the core, counting cells, taps and macros, at
3416.44 x 2135.28 um (1.6000:1), and the flow ran through detailed placement.

Placed timing at ss_100C_1v60, before the clock tree, with scan flops, clock
gates, 5% OCV and the setup uncertainty:

=========  =========  ============  =====
Mode       Clock      Worst setup   TNS
=========  =========  ============  =====
func       core_clk   +3.420 ns     0
func       fs_clk     +3.306 ns     0
func       reg_clk    +17.621 ns    0
shift      all        +21.9 ns      0
=========  =========  ============  =====

The worst core_clk path ran from the template read bus through a chain of full
adders into the lane accumulator of lane 0 (9.05 ns of logic). A trial global
route showed no overflow, 7.6% track use and one spot at 113% near the score
SRAM.

Shift-mode hold at ff_n40C_1v95 showed reset removal misses of -0.142 ns (TNS
-0.42 ns) before the clock tree, which the hold repair after the tree is
expected to take.

Decision: the count is well below the planned 37,000 cells, so LANES goes to 12,
the value nearest the planned size within the accepted range (record r02).
