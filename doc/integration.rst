Twine-LIS integration notes
===========================

Twine-LIS is a flat hard block of 3430.48 x 2144.05 um on sky130_fd_sc_hd with
ten SRAM macros. From release 1.4 every layout is signed off at two speed
grades of core_clk: 75 MHz (13.333 ns), the requirements', and 85 MHz
(11.765 ns). A part runs at either; see Speed grades below. It is delivered in
three layouts: the base revision, whose accumulators wrap, the saturating
revision, made from the base's routed database by one functional ECO, and
metal revision 1 of the saturating revision. The three have the same outline,
pins, pin order, macros, pass-through stages and clock tree, so the chip can
take any of them without a change at the top.

From release 1.5 the block also comes as a compact derivative,
twine_lis_compact, of 3162.72 x 1976.70 um (85% of the area) for chips with
less room. It has the same netlist, function, pins by edge, macros and
revisions, with its own three layouts, and it is signed off at 75 MHz only.
Its pins lie at other places along the same edges (Pins below), so a chip
takes one outline or the other.

These notes cover what the chip needs to place, connect, time, power and test
the block. The port behaviour is given in Twine-LIS interface and the design in
Twine-LIS specification.

Views
-----

``make handoff`` writes the hand-off views of every layout from its final
database, under ``build/LAYOUT/views/`` (twine_lis, twine_lis_sat and
twine_lis_sat_m1, and twine_lis_compact, twine_lis_compact_sat and
twine_lis_compact_sat_m1 for the derivative), and reads each view back in a
tool other than the one that wrote it (run record r10). They are built, not
committed. The derivative's views have the same names, its LEF has its own
outline, and it has no SDC at 85 MHz.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - twine_lis.gds
     - merged layout, with every pin shape drawn on its metal layer too
   * - twine_lis.lef
     - abstract: 287 signal pins, both supplies with every met4 and met5
       shape of the grid as ports, obstructions on met1 to met4
   * - twine_lis.v, twine_lis.pwr.v
     - final netlist, without and with supply pins
   * - twine_lis.CORNER.spef
     - extracted parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - twine_lis.CORNER.lib
     - timing model at each corner, each written with only that corner
       loaded, from the functional constraints without driving cells
   * - twine_lis.func_75mhz.sdc, twine_lis.func_85mhz.sdc,
       twine_lis.shift.sdc
     - the constraints of the functional mode at each grade (core_clk at
       13.333 and 11.765 ns) and of shift mode, with the port budgets as
       figures, which source no helper

Pins
----

Every signal pin is on met2 (south edge) or met3 (west and east edges), at the
die edge. All three layouts of an outline have exactly these pins and
positions, in um from the die's lower left corner (make pin-table on the final
DEF of release 1.5's base, trial e68, and of the compact derivative's base,
trial c11). Budgets
count from the mean clock arrival at the block's port registers, and every
output is driven from a register.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 24 8 8 17 17 12 14

   * - Pins
     - Edge
     - Layer
     - Position, released outline
     - Position, compact derivative
     - Clock
     - Budget in and out
   * - pix_valid, pix_sof, pix_data[15:0], pix_ready
     - west
     - met3
     - y 553 to 578
     - y 469 to 493
     - core_clk
     - 5.3 ns
   * - fs_clk, fs_rst_n, fs_in[67:0]
     - west
     - met3
     - y 1464 to 1558
     - y 1297 to 1391
     - fs_clk
     - 4.5 ns
   * - fs_out[67:0]
     - east
     - met3
     - y 1466 to 1557
     - y 1298 to 1390
     - fs_clk
     - 4.5 ns
   * - stk_valid, stk_last, stk_data[31:0], stk_ready
     - south
     - met2
     - x 1371 to 1957
     - x 1440 to 2434
     - core_clk
     - 6.0 ns
   * - reg_req, reg_we, reg_addr[9:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - south
     - met2
     - x 1337 to 1556
     - x 1851 to 1923
     - reg_clk
     - 18 ns
   * - core_clk, core_rst_n
     - south
     - met2
     - x 1577, 1237
     - x 1600, 1598
     - core_clk
     - reset: one period
   * - reg_clk, reg_rst_n
     - south
     - met2
     - x 1414, 1553
     - x 1906, 1907
     - reg_clk
     - reset: one period
   * - test_mode, scan_en, scan_out[5:0]
     - south
     - met2
     - x 1575 to 1988
     - x 1393 to 2616
     - core_clk
     - 40% of the period
   * - scan_in[5:0]
     - south
     - met2
     - x 40 to 45
     - x 40 to 3122
     - core_clk
     - 40% of the period
   * - vccd1, vssd1
     - all
     - met4, met5
     - ring and straps to the die edge
     - the same
     -
     -

The pin placer sets the places within each edge's span, so they follow the
placement. Before release 1.4 this table gave release 1.0's places (core_clk
at x 1553), and release 1.4 gave its own (core_clk at x 1590). The figures
above are release 1.5's own. In the compact derivative the
core_clk pin is held between x 1560 and 1600 under the middle of the field, and
the register port's pins between x 1850 and 2050.

The inputs are timed with a sky130_fd_sc_hd__buf_4 as driver and the outputs
with 20 fF of load. A chip that drives harder or loads more must time the port
paths again with the Liberty models.

Clocks and resets
-----------------

The three clocks are asynchronous to each other, and each has a tree of its
own, rooted beside its pin. The Liberty models carry the insertion delays
below in their clock-to-output and setup figures.

=========  ===============  ===============  ===============
Clock      ss_100C_1v60     tt_025C_1v80     ff_n40C_1v95
=========  ===============  ===============  ===============
core_clk   5.144 to 6.475   2.816 to 3.536   1.867 to 2.339
fs_clk     2.340 to 2.641   1.305 to 1.470   0.863 to 0.979
reg_clk    0.658 to 0.740   0.371 to 0.419   0.254 to 0.288
=========  ===============  ===============  ===============

Insertion delays in ns, from the clock pin to the clock sinks, on the base
revision's final layout of release 1.5 with the 5% derates (make clocks, run
record r18). They are the same at both grades: the tree does not depend on the
period. Note that core_clk's insertion is about 6.5 ns at ss, well above the
3.5 ns that the specification aims at (Twine-LIS specification, Clocking and
constraints); the chip must balance its neighbours against the figures above.
The port budgets count from the tree's mean arrival, so the port registers'
skew is what the port paths see: 0.299 ns at ss in functional mode (0.195 ns
at tt, 0.136 ns at ff), and 0.338 ns in shift mode, where every register reset
from core_rst_n counts (sign-off's clocks check, the same at both grades). The
saturating revision keeps the same tree and adds four sinks to core_clk
leaves.

The core_clk tree of release 1.5 has 1,340 cells in 21 levels (make clocks,
run record r18), and contains the block's 205 clock gates at LANES = 12 (run
record r13). Of these, 135 were in release 1.0 (stores, lanes and histogram),
20 are on the SRAM ports and 50 on rarely loaded registers. From release 1.4 each accumulator SRAM's write
gate hangs on the leaf of its bank's sum registers.

The block's hold slack at ff is +0.087 ns on the base, +0.082 ns on the
saturating revision and +0.078 ns on metal revision 1 at sign-off, at both
grades (release 1.5, run record r18). The layout
flow repairs hold to 0.10 ns on its own extraction, which has read up to 0.045
ns more hold slack than sign-off's (Twine-LIS specification, Repair margins),
so a chip flow that extracts the block again with other rules should expect
its hold figures within that band.

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-flop synchronizer in the block. The minimum lengths are
12 core_clk cycles (160 ns) for core_rst_n, 3 reg_clk cycles (120 ns) for
reg_rst_n and 3 fs_clk cycles (30 ns) for fs_rst_n. A reset of one domain alone
does this:

* core_rst_n returns the core to its power-up state apart from the memories,
  stops the pixel and stack streams (pix_ready and stk_valid are 0) and clears
  the saturation flags of the saturating revision. What it leaves in the stack
  is given in Twine-LIS interface (Stack stream).
* reg_rst_n returns the port side of the register handshake to idle. An access
  that meets it completes at most once, as Twine-LIS interface says.
* fs_rst_n clears the two pass-through stages, so fs_out is 0, and touches
  nothing else.

The resets may be asserted and released together in any order.

Speed grades
------------

.. list-table:: The two grades
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 75 MHz
     - 85 MHz
   * - core_clk period in func
     - 13.333 ns
     - 11.765 ns
   * - frames a second (4,160 cycles a frame)
     - 18,029
     - 20,433
   * - hand-off SDC, functional mode
     - twine_lis.func_75mhz.sdc
     - twine_lis.func_85mhz.sdc
   * - hand-off SDC, shift mode (20 MHz)
     - twine_lis.shift.sdc
     - twine_lis.shift.sdc
   * - Liberty models
     - twine_lis.CORNER.lib (one set)
     - the same
   * - port budgets (pixel, stack, register, pass-through)
     - 5.3, 6.0, 18, 4.5 ns
     - the same in ns
   * - time left inside the block, pixel and stack streams
     - 7.63 and 6.93 ns
     - 6.07 and 5.37 ns
   * - workload power goal
     - 75 mW
     - 78.3 mW

Time the block with the functional SDC of the grade at which the chip runs
core_clk; the other clocks, the port budgets in ns, the shift mode and the
models are the same at both grades. The source's functional SDC takes the
period from the variable CORE_CLK_PERIOD and stops without it; the hand-off
SDCs have it written out. fs_clk stays at 100 MHz and reg_clk at 25 MHz.

Synchronizer MTBF
-----------------

The block has five two-flop synchronizers, each in its receiving domain: the
request level into core_clk (u_regfile.u_req_sync), the acknowledge level into
reg_clk (u_regport.u_ack_sync) and the release of each reset
(u_core_reset_sync, u_fs_reset_sync, u_reg_reset_sync). In all three layouts
every first stage is a sky130_fd_sc_hd__sdfrtp_1. A reset synchronizer's first
stage has its D tied high, so the event that it samples is the rise of
RESET_B. The assertion is asynchronous and is never sampled.

We take ``MTBF = exp(t_r / tau) / (T0 f_clk f_data)``. For a handshake level the
failure rates of its rising and falling edges are added, each edge taking half
of the toggles.

* t_r is the setup slack from the first stage to the second stage in the
  receiving clock's period. It is read by OpenSTA from the final DEF with the
  extraction of the sign-off run at ss_100C_1v60, the ss Liberty and the
  functional SDC at the grade's period, with propagated clocks, the 5% derates
  and the setup uncertainty, as sign-off times that mode. The clock-to-Q of a
  settled first stage is part of the path. fs_clk (10 ns) and reg_clk (40 ns)
  are the same at both grades, so only the core_clk figures move.
* tau and T0 come from ngspice 45 on the PDK's transistor netlist of the cell
  and its ss models at 1.60 V and 100 C. The clock and the moving input (D, or
  RESET_B) have the slews that the timer gives at the first stage's pins (clock
  66 to 132 ps, input 84 to 236 ps, 20% to 80%), and Q drives the extracted
  load of its net (4.2 to 5.0 fF), each the largest of the three layouts. The input
  edge is moved against the clock by bisection to within 1e-18 s of the offset
  at which the flop stops taking the new value. On both sides of that offset we
  take the time at which Q last enters the band within 10% of the supply of its
  final rail, and fit settling time = a - tau ln(offset) over offsets of 1e-16
  to 1e-14 s. A side counts when its settling still grows at the three offsets
  nearest the metastable one (3.2e-18 to 3.2e-17 s).
  T0 is the sum of exp((a - t_cq) / tau) over the sides that count, with t_cq
  the 50% clock-to-Q of a flop whose input came 1 ns early, so that
  T0 exp(-t_r / tau) is the range of offsets whose Q has not settled t_r after a
  normal Q.
* f_clk is the receiving clock. f_data is counted in the testbench's workload
  run on the RTL at the grade's period. It makes 1,838 register accesses in
  928.24 us at 75 MHz and 1,784 in 819.40 us at 85 MHz, one every 505 and 459 ns.
  Each access raises and lowers the request level once and the acknowledge
  level once, so each level toggles 3.96 and 4.35 million times a second. Each
  reset pin is released once in the run, which we count as 1,077 and 1,220
  releases a second, far more often than a camera resets.

.. list-table:: First-stage flop at ss, 1.60 V, 100 C (make mtbf)
   :header-rows: 1
   :widths: 30 13 12 12 15 18

   * - Synchronizer, event
     - tau
     - T0
     - t_cq at 50%
     - Offset
     - Side that counts
   * - u_req_sync, request rises
     - 137.8 ps
     - 20.0 ps
     - 401.5 ps
     - -178.95 ps
     - captured
   * - u_req_sync, request falls
     - 136.6 ps
     - 36.6 ps
     - 417.5 ps
     - -332.51 ps
     - captured
   * - u_ack_sync, acknowledge rises
     - 137.8 ps
     - 20.1 ps
     - 411.3 ps
     - -161.20 ps
     - captured
   * - u_ack_sync, acknowledge falls
     - 136.6 ps
     - 36.6 ps
     - 426.1 ps
     - -316.03 ps
     - captured
   * - u_core_reset_sync, release
     - 147.2 ps
     - 50.3 ps
     - 385.1 ps
     - +308.67 ps
     - missed
   * - u_fs_reset_sync, release
     - 142.7 ps
     - 57.9 ps
     - 422.0 ps
     - +303.49 ps
     - missed
   * - u_reg_reset_sync, release
     - 148.2 ps
     - 50.7 ps
     - 404.6 ps
     - +351.47 ps
     - missed

The offset is that of the input's 50% point against the clock's. On a data
edge only the captured side counts, since Q stays within 10% of its old rail
while the flop resolves back to it. On a reset release Q rises past the band
while the flop is still undecided, so the missed side counts. On the captured
side Q is already high, and its settling stops growing by the nearest offsets
(0.1 to 9.9 ps of settling a factor of e). For u_reg_reset_sync, with the
slowest RESET_B edge (234 ps), that side still grows across part of the fit
region (87 and 125 ps in its two halves), but it settles within 2.18 ns
however close the edge comes, so it does not count. The two halves of each
fit that counts agree on tau within 0.3% on the data edges and within 5% on
the releases, where tau shortens toward the offset while RESET_B is still
rising, so the fitted tau errs long.

.. list-table:: Synchronizer MTBF on the release 1.5 layouts (make mtbf)
   :header-rows: 1
   :widths: 20 8 10 11 23 12 16

   * - Synchronizer
     - Grade
     - f_clk
     - f_data
     - t_r (base, saturating, metal revision 1)
     - MTBF
     - MTBF, tau stretched
   * - u_req_sync
     - 75 MHz
     - 75 MHz
     - 3.96 M/s
     - 11.556 ns in each
     - 10\ :sup:`25` years
     - 10\ :sup:`9` years
   * - u_ack_sync
     - 75 MHz
     - 25 MHz
     - 3.96 M/s
     - 37.382 ns in each
     - 10\ :sup:`107` years
     - 10\ :sup:`55` years
   * - u_core_reset_sync
     - 75 MHz
     - 75 MHz
     - 1,077 /s
     - 11.558 ns in each
     - 10\ :sup:`25` years
     - 10\ :sup:`10` years
   * - u_fs_reset_sync
     - 75 MHz
     - 100 MHz
     - 1,077 /s
     - 8.304, 8.303, 8.303 ns
     - 10\ :sup:`16` years
     - 10\ :sup:`6` years
   * - u_reg_reset_sync
     - 75 MHz
     - 25 MHz
     - 1,077 /s
     - 37.421 ns in each
     - 10\ :sup:`102` years
     - 10\ :sup:`53` years
   * - u_req_sync
     - 85 MHz
     - 85 MHz
     - 4.35 M/s
     - 9.988 ns in each
     - 10\ :sup:`20` years
     - 10\ :sup:`6` years
   * - u_ack_sync
     - 85 MHz
     - 25 MHz
     - 4.35 M/s
     - 37.382 ns in each
     - 10\ :sup:`107` years
     - 10\ :sup:`55` years
   * - u_core_reset_sync
     - 85 MHz
     - 85 MHz
     - 1,220 /s
     - 9.990 ns in each
     - 10\ :sup:`21` years
     - 10\ :sup:`7` years
   * - u_fs_reset_sync
     - 85 MHz
     - 100 MHz
     - 1,220 /s
     - 8.304, 8.303, 8.303 ns
     - 10\ :sup:`16` years
     - 10\ :sup:`6` years
   * - u_reg_reset_sync
     - 85 MHz
     - 25 MHz
     - 1,220 /s
     - 37.421 ns in each
     - 10\ :sup:`101` years
     - 10\ :sup:`53` years

An MTBF is given as the power of ten that it reaches at least, and it reaches
the same power in all three layouts, whose t_r differ by 1 ps at most. The
shortest is the fs_clk reset synchronizer's, at 10\ :sup:`16` years at both
grades.

The figures were made by ``make mtbf`` (under four minutes, four runs at a
time) in the clone of release 1.5's release run at commit f402668. It read the
build folders and release runs at 75 and 85 MHz that make signoff leaves there,
whose base, saturating revision and metal revision 1 equal trials e68, s70 and
m71 in every byte of their final DEFs (run record r18). The layout variables
MTBF_BASE, MTBF_SAT and MTBF_M1 and the run variables MTBF_BASE_75 to
MTBF_M1_85 point it at other folders. Its report is ``build/mtbf/report.txt``,
beside the timer's path reports and the decks, logs and points of each fit. It
fails when a layout, an extraction, the models or a workload run is missing,
when ngspice reports an error or an output cannot be read, and when a fit that
counts is not one exponential. ``make mtbf-case`` shows it failing without the
model library, on a model library that ngspice cannot read and without a
sign-off run's extraction.

These were not covered:

* The PDK's netlist of the cell has no layout parasitics. Its settled
  clock-to-Q (385 to 426 ps) is shorter than the timer's (702 to 742 ps with the
  5% derate), so tau is probably short by a similar factor. The last column
  stretches tau by that ratio, 1.76 to 1.82 by synchronizer, as an allowance,
  and the shortest MTBF is then 10\ :sup:`6` years.
* Only ss at 1.60 V and 100 C was simulated, with no mismatch and no supply
  noise, and both sides of the metastable offset were taken as the nominal
  netlist gives them.
* The release rate of each reset is that of the bench, one release in each
  run. The register rate is the workload's, and a host that keeps the port
  busier lowers the handshake figures in proportion.
* The bundled data of the handshake (bus_we, bus_addr, bus_wdata and the read
  data) is not synchronized and has no MTBF of its own; its timing is bounded by
  the SDC (Twine-LIS specification, Timing targets and crossings).
* Shift mode bypasses the reset synchronizers and was not considered.

Pass-through bus
----------------

The frame-store controller's 68-bit bus enters on the west edge (fs_in) and
leaves on the east edge (fs_out) through two register stages on fs_clk, near a
third and two thirds of the width, in the channel between the two rows of
accumulator SRAMs. The latency is exactly two fs_clk cycles: the value on fs_in
at edge j drives fs_out after edge j + 1 and is taken by the east neighbour at
edge j + 2. The west neighbour must launch fs_in from fs_clk and the east
neighbour capture fs_out on fs_clk, each within the 4.5 ns budget. The bus
shares nothing with the rest of the block but the scan chains.

Power
-----

The block has one supply pair, vccd1 and vssd1, for the cells and the SRAMs.
Its grid has met1 rails, met4 vertical straps (1.6 um at 55.2 um) and met5
horizontal straps (3.2 um at 54.4 um), a met4 and met5 ring 6 um inside the
core, and straps that run out to the die edge. The chip connects on met5 (and
may on met4) over the whole area or at the ring. The met5 straps cross every
SRAM and join its own met4 ring.

On the sustained workload the base revision of release 1.5 draws 71.33 mW at
tt at 75 MHz and 73.30 mW at 85 MHz, and the saturating revision and metal
revision 1 71.41 mW each, and 73.38 and 73.39 mW; the ten SRAMs take
53.7 and 54.1 mW by their typical views (estimates, run record r18). Release
1.4 drew 71.31 mW (run record r16), release 1.3 71.55 mW, release 1.2 71.5 mW
(run record r14), release 1.1 70.6 mW (run record r13) and release 1.0
113.9 mW (run record r12). The specification's limits are 75 mW at 75 MHz and
78.3 mW at 85 MHz.

In release 1.5 the static drop inside the block, fed at its edge, is 4.83 mV
(0.27%) on vccd1 and 4.68 mV (0.26%) on vssd1 at 75 MHz, and 4.92 mV (0.27%)
and 4.78 mV (0.27%) at 85 MHz, with 5 mW counted for each SRAM (run record
r18; 4.84 mV in release 1.4, 4.83 mV in release 1.3, 4.84 mV in release 1.2,
4.8 mV in release 1.1, 7.8 mV in release 1.0). The 3% limit of the specification covers the chip's
grid and the block's together, since the drops add, so with that drop the
chip's grid may drop at most 2.72% up to the block's edge. The decap in the
fill (392 pF) is not counted in the static drop.

Keep-outs
---------

The block uses met1 to met4 for signals and met4 and met5 for its grid, so the
chip routes nothing over it on those layers apart from its connection to the
met5 straps. The LEF abstract carries the obstructions. There is no halo
requirement outside the die: the core lies about 30 um inside every die edge,
and the pins sit on the die edge. Inside, each SRAM has a 5 um halo free of
rows and a 2 um halo in its power grid.

Test
----

In functional use the chip holds scan_en and test_mode at 0. Every flop of the
block is a scan flop on one of six chains, and chain n runs from scan_in[n] to
scan_out[n]. The chains are stitched by placement and, from release 1.3,
ordered again by clock leaf once the tree is built, so their order belongs to
one layout, and the layout flow writes it to ``scan_chains.txt`` beside the
final netlist. A test program must be built from the chain list of the release
that it tests. The figures below are those of release 1.3, read from the chain
lists of the three layouts in the release run of run record r15; metal
revision 1 keeps the saturating revision's chains. The 36 spare flops are
chain positions like any other; from release 1.3 they join the chains with
the reordering, six of the eight beside the banks in chain 5.

In capture the tester pulses one clock pin at a time: the constraints time no
path between two clocks in the same pulse (register port to core_clk, for
one), so a capture pulse on all three pins together can catch such a path
early. scan_en changes only between pulses.

.. list-table:: Scan chains of release 1.3
   :header-rows: 1
   :widths: 7 15 15 10 12 16 25

   * - Chain
     - Scan in (x um)
     - Scan out (x um)
     - Flops, base
     - Flops, saturating and metal revision 1
     - Clocks
     - Lockup latches
   * - 0
     - scan_in[0] (40.25)
     - scan_out[0] (1656.69)
     - 1,231
     - 1,231
     - core_clk, reg_clk (85 flops)
     - scan_lockup_0_0 (core_clk to reg_clk), scan_lockup_0_1 (reg_clk to
       core_clk)
   * - 1
     - scan_in[1] (41.17)
     - scan_out[1] (1643.81)
     - 1,231
     - 1,231
     - core_clk
     - none
   * - 2
     - scan_in[2] (42.09)
     - scan_out[2] (1652.09)
     - 1,231
     - 1,231
     - core_clk
     - none
   * - 3
     - scan_in[3] (43.01)
     - scan_out[3] (1651.17)
     - 1,231
     - 1,231
     - core_clk
     - none
   * - 4
     - scan_in[4] (43.93)
     - scan_out[4] (1649.33)
     - 1,231
     - 1,231
     - core_clk
     - none
   * - 5
     - scan_in[5] (44.85)
     - scan_out[5] (1641.05)
     - 1,230
     - 1,234
     - core_clk, fs_clk (138 flops)
     - scan_lockup_5_2 (core_clk to fs_clk), scan_lockup_5_3 (fs_clk to
       core_clk)

Every chain begins and ends on a core_clk flop, so scan_in and scan_out are
timed on core_clk, and no chain ends on the first stage of a synchronizer.
Chain 0 takes the reg_clk flops of the register port and its reset synchronizer
as one run, and chain 5 takes the fs_clk flops of the pass-through stages and
their reset synchronizer. The saturating revision's ECO adds its four bank
flags to chain 5, which is then 1,234 flops long, three more than the other
chains.

A lockup latch (sky130_fd_sc_hd__dlxtn) stands wherever a chain changes clock.
It is open while the clock of the flop before it is low, so it holds that
flop's bit through the next rising edge, and the next flop cannot take a new
bit early whatever the difference between the two trees. The latches add no
shift cycle, so a chain of N flops is loaded in N tester clocks.

.. list-table:: Test steps
   :header-rows: 1
   :widths: 16 10 12 62

   * - Step
     - scan_en
     - test_mode
     - Clocks and resets
   * - functional use
     - 0
     - 0
     - The three clocks at their own rates, asynchronous.
   * - shift
     - 1
     - 1
     - One 20 MHz tester clock on core_clk, fs_clk and reg_clk. The three
       reset pins are held high.
   * - capture
     - 0
     - 1
     - Pulses of the tester clock, with core_clk and reg_clk pulsed apart or
       their crossing flops masked (below).

The two test pins act as follows:

* scan_en at 1 makes every scan flop take its scan input, holds every clock
  gate open through its test enable, and deselects both ports of every SRAM,
  so that shift never changes the arrays. At 0 each gate follows its functional
  enable, which the loaded state sets.
* From release 1.1 each SRAM port has a clock gate of its own. scan_en opens
  these gates too, so both ports are clocked during shift with their selects
  held high, and the arrays keep their contents as in release 1.0. In capture
  the port gates follow enables from scan-loaded registers, as the selects did
  in release 1.0. test_mode does not reach any clock gate.
* test_mode at 1 passes each reset pin straight to its reset tree, past the
  two-flop synchronizer, so the tester sets and clears the resets without a
  clock. A low reset pin therefore clears its flops at once, and the three
  pins must stay high for the whole of a shift.

The SRAM macros are not on the chains, and scan does not test them.

Shift runs at 20 MHz (50 ns) with the one tester clock on all three clock
pins, as the shift constraints (``twine_lis.shift.sdc``) define it, and the
three clocks are timed together in that mode only. scan_in and scan_out are
timed with 40% of the period (20 ns) outside the block. The longest chain takes
1,231 tester clocks (61.55 us) in the base revision and 1,234 (61.7 us) in the
saturating revision and metal revision 1.

These capture paths are timed:

* Within one clock, the functional constraints time every path into a D pin at
  that clock's own period (13.333 or 11.765, 10 and 40 ns), all shorter than the
  tester's 50 ns, for setup and hold at every corner. A capture pulse on one
  clock is covered by them, apart from the reset pins, which reach the flops
  directly while test_mode is 1 and are timed for recovery and removal in
  shift mode.
* Shift mode times every path against the one tester clock for setup and
  hold, the scan paths through the lockup latches included, but it checks no
  hold into a D pin between core_clk and reg_clk.
* Functional mode bounds the register handshake between core_clk and reg_clk
  by a maximum delay of one core_clk period and checks no hold there, since
  the two clocks are asynchronous in use.
* fs_clk shares no path with the other clocks apart from the scan chain.

A capture pulse common to core_clk and reg_clk is thus untimed across them. The
core_clk tree's insertion is about 4.4 to 5.8 ns longer than reg_clk's at ss
(Clocks and resets), so a value launched on reg_clk can reach a core_clk flop
before the same pulse does. The tester must capture one of the two domains at
a time, with fs_clk free to go with either, or mask the captures of the 77
flops that take data from the other clock:

* on core_clk, u_regfile.u_req_sync.first_stage, u_regfile.access_we,
  u_regfile.access_addr[9:0] and u_regfile.access_wdata[31:0],
* on reg_clk, u_regport.u_ack_sync.first_stage and u_regport.reg_rdata[31:0].

.. list-table:: Shift mode slack of release 1.5 (sign-off runs of run record r18)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Base
     - Saturating
     - Metal revision 1
   * - setup, ss_100C_1v60
     - +16.732 ns
     - +16.702 ns
     - +16.683 ns
   * - hold, ff_n40C_1v95
     - +0.087 ns
     - +0.082 ns
     - +0.078 ns

Revisions
---------

.. list-table:: Revisions
   :header-rows: 1
   :widths: 18 18 64

   * - Revision
     - ID register
     - Accumulation
   * - base
     - 0x544C0001
     - Sums wrap at 2^32. STATUS[7:4] read 0.
   * - saturating
     - 0x544C0002
     - A sum that would pass 2^32 - 1 holds at 2^32 - 1 and sets its bank's
       flag in STATUS[7:4] (bit 4 + b for bank b). CLEAR_STACK and a core reset
       clear the flags.
   * - saturating, metal revision 1
     - 0x544C0102
     - As the saturating revision, and a STATUS write with bit 4 + b at 1
       clears flag b. A saturating update on the edge of the clear leaves the
       flag set.

Software tells the revisions apart by reading ID at address 0x000: bits 7:0
give the revision and bits 15:8 the metal revision (Twine-LIS interface,
Identification). All three have the same outline, pins, timing budgets and
views, so the chip may take any one. Metal revision 1 differs from the
saturating revision in its metal masks alone (Metal revision masks below).

.. list-table:: Sign-off figures of release 1.5 (run record r18; release 1.4's, r16, in brackets)
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Base
     - Saturating
     - Metal revision 1
   * - setup slack, func at ss_100C_1v60, 85 MHz
     - +0.231 ns (+0.529)
     - +0.186 ns (+0.380)
     - +0.174 ns (+0.382)
   * - setup slack, func at ss_100C_1v60, 75 MHz
     - +1.799 ns (+2.097)
     - +1.754 ns (+1.948)
     - +1.742 ns (+1.950)
   * - hold slack at ff_n40C_1v95, both grades
     - +0.087 ns (+0.065)
     - +0.082 ns (+0.060)
     - +0.078 ns (+0.060)
   * - register clock-pin slew at tt
     - 134.9 ps (134.5)
     - 138.8 ps (134.7)
     - 138.8 ps (134.7)
   * - port register skew, core_clk at ss
     - 0.338 ns (0.203)
     - 0.388 ns (0.202)
     - 0.395 ns (0.203)
   * - workload power at 75 MHz (estimate)
     - 71.33 mW (71.31)
     - 71.41 mW (71.43)
     - 71.41 mW (71.44)
   * - workload power at 85 MHz (estimate)
     - 73.30 mW (73.25)
     - 73.38 mW (73.38)
     - 73.39 mW (73.39)
   * - cells added and moved by the ECO
     -
     - 345 and 11 (339 and 52; limit 400)
     - none; 47 spare cells used (47)

On the base at 85 MHz the worst setup path is a correlator lane's, from the
template store's read register (+0.231 ns). On the two revisions it is the
path from the core_rst_n pin to saturate_18, the ECO's copy of the core reset's
test-mode mux, which the constraints bound to one period (+0.186 ns, and in
metal revision 1 +0.174 ns). The four flag flops are on scan chain 5 (see
Test).

Spare cells and metal changes
-----------------------------

Every layout from release 1.2 on carries 688 spare cells in 28 groups, named
spare_<group>_<cell>_<n>, so that a later fix can be made in the metal masks
alone (Twine-LIS specification, Metal-fix readiness). Inputs are tied low
through the group's tie cell (spare_<group>_tie), except the flops' RESET_B and
the OR-AND gates' B1, which are tied high, and outputs are open. The spare flops
are scan flops on an ungated core_clk leaf (reg_clk in the register port) and
are stitched into the chains (from release 1.3 once the tree is built), so a chip test program sees them as ordinary chain
positions. The table gives each group's lower-left corner in the base layout
of release 1.2 (the base layout of run record r14, from its spare list, in um from
the die origin); the three layouts share it.

.. list-table:: Spare groups
   :header-rows: 1
   :widths: 22 10 34 34

   * - Group
     - Cells
     - x
     - y
   * - regfile_0, regfile_1, decode_0
     - 28, 28, 40
     - 1213, 1337, 1368
     - 691, 264, 125
   * - readback_0 (beside the read data register)
     - 40
     - 1448
     - 574
   * - regport_0
     - 28
     - 1356
     - 248
   * - control_0, control_1
     - 28, 28
     - 1119, 1359
     - 794, 783
   * - extractor_0
     - 28
     - 1591
     - 759
   * - histogram_0
     - 28
     - 1435
     - 737
   * - correlator_0, correlator_1
     - 28, 28
     - 622, 991
     - 539, 691
   * - tiles_0
     - 28
     - 415
     - 446
   * - frontend_0, frontend_1
     - 28, 28
     - 240, 260
     - 500, 473
   * - photons_0, readout_0
     - 28, 28
     - 1612, 1784
     - 1409, 1409
   * - bank0_0 to bank3_0
     - 28 each
     - 595, 1341, 1954, 2712
     - 1542, 1567, 1578, 1567
   * - channel_0, channel_1 (central channel ends)
     - 13, 13
     - 161, 3253
     - 1526, 1523
   * - channel_2, 4, 6 (south mouths of the vertical channels)
     - 13 each
     - 947, 1708, 2473
     - 966
   * - channel_3, 5, 7 (vertical channels at the central channel)
     - 13 each
     - 945, 1708, 2473
     - 1412

Decap cells (392 pF in 9,344 cells in the base) fill part of the free sites outside a
window of 40 um around each bank's sum registers, and filler cells the rest.

Metal revision masks
~~~~~~~~~~~~~~~~~~~~

Metal revision 1 differs from the saturating revision in these GDS layers only,
as the layer comparison of the two final GDS files lists them (make
gds-compare, in the release run of run record r14): mcon, met1, via, met2,
via2, met3, via3 and met4. Every layer up to li1, and via4 and met5, is
unchanged, so a mask shop makes the metal revision from eight new masks.

Estimates
---------

The SRAM macros have typical views only. Every figure that depends on their
timing or power is an estimate: paths into and out of the SRAMs at the slow and
fast corners (derated by 10% from the typical view), the SRAM share of power,
and the IR drop, which counts 5 mW for each SRAM. The slew at the SRAM address
and mask pins (0.43 ns at most at ss) lies past the 0.04 ns at which their
tables end, so timing through those pins extrapolates the view.
