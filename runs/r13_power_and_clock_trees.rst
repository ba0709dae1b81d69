Power recovery and the core clock tree
======================================

Release 1.0 drew 113.9 mW on the sign-off workload, against the power goal of
at most 75 mW that the limits now hold. This record covers what we measured
first, the two RTL changes that met the goal, the clock-tree structures that
we tried against the tree targets, and the saturating ECO on the new base.
Power and every figure through the SRAMs rest on the macros' typical-only
views and are estimates.

Where the power went
--------------------

We read release 1.0's sign-off run of the base (r12): the power report by
group, the power of each instance, and the activity of each SRAM pin on the
workload, which runs on the final netlist.

=======================  ===========  ===========
Group                    1.0 (r12)    1.1 (r13)
=======================  ===========  ===========
total                    113.9 mW     70.6 mW
macros                   90.3 mW      53.7 mW
clock network            8.7 mW       6.7 mW
registers                9.0 mW       4.5 mW
logic                    5.9 mW       5.7 mW
=======================  ===========  ===========

Leakage (0.17 mW in both) lies within the groups.

Of the macros' 90.3 mW, 50 mW is the 5 mW per SRAM that the specification
states, and 40.3 mW is the views' energy on every edge of clk0 and clk1,
selected or not (13.8 pJ an edge on the 2 kbyte macro). Every port's clock ran
every cycle. The ports were selected far less often:

==================  =====================  ===================  ===================
Port                Selected (csb low)     Clocked, 1.0         Clocked, 1.1
==================  =====================  ===================  ===================
accumulator, 0      8.7%                   100%                 11.5%
accumulator, 1      9.1%                   100%                 9.1%
score, 0            2.7%                   100%                 2.7%
score, 1            0.03%                  100%                 0.03%
map, 0              1.1%                   100%                 2.2%
map, 1              1.1%                   100%                 1.1%
==================  =====================  ===================  ===================

The figures are shares of core_clk cycles in the workload run (69,615 cycles),
the accumulators' the mean over the eight macros (8.65 to 8.79% and 9.00 to
9.15%). The registers' 9.0 mW was the clock pins of about 2,400 flip-flops
that are clocked every cycle although most load rarely (under 1% of cycles for
most of them), and a share of the clock network drives them.

SRAM port clocks
----------------

Each SRAM wrapper now clocks each port through a clock gate of its own. The
first version enabled port 0 on writes alone. On the RTL the hazard run then
failed, live stack words reading 0, and the workload lost 22 of 12,288
photons. Cause: the macro model latches select, address and data on each edge
of its port clock and compares a read with port 0's latched write; with no
edge, port 0 keeps the select and address of its last write, so a later read
of that word compared with a write that had long finished and read X. Port 0
now also takes the edge of every read, which gives it the select of the
current cycle, as in 1.0. That cut the estimate from 113.9 to 77.5 mW (trial
sign-off power run on the gated RTL with the 1.0 flow).

Register clock gates
--------------------

The remaining 2.5 mW came from the registers. Fifty clock gates, one for each
group of at least eight bits with one load condition, now clock 1,478 of the
flops (stack FIFO entries and output, frame settings, decision queue and
counters, extractor words, selector and divider, readout, front-end frame
copies, photon-stage outputs and score write data). A gate opens exactly when
its registers load, and also while the reset is asserted: Verilator starts
every flop at zero, a reset that starts low shows no falling edge, and behind a
closed gate a register with an asynchronous reset would then keep zero, which
the first bench run showed as a readout interval of 0. Four groups (161 bits)
that loaded every cycle load only when their value is used.

The bench passes, the port traces of the workload (69,615 cycles) and hazard
(60,132 cycles) runs equal release 1.0's RTL, the saturating patch applies
unchanged and its bench passes, and the bank proof runs on the gated wrapper.
Power fell to 70.6 mW.

The core clock tree
-------------------

The targets for core_clk at ss were 3.5 ns of insertion, 0.5 ns of skew, fewer
cells than 1.0's 1,297 and less clock power than its 8.7 mW. Trees were built
from one placement of the gated-SRAM netlist and judged at the tree step; the
last two structures were taken through routing.

1. The tree builder's own settings: buffer distance 400 and 800 um, clusters of
   40 pins within 120 um, a skew bound of 0.3 ns, clkbuf_16 as the trunk
   buffer. Insertion at placement stayed at 4.4 to 5.5 ns with 17 levels. The
   builder's trunk runs from the pin to the sinks' centre and back, ten
   buffers before its first branch.
2. Taps by region with the builder above and below them: 4.1 to 4.8 ns. The
   builder's part above the taps still zigzagged (2.6 ns to a tap 1 mm from
   the pin).
3. A trunk drawn from the floorplan: the pin under the gap between the score
   and map SRAMs, clkbuf_16 stages at most 800 um apart along the strip under
   the score SRAM, the south channel, the vertical channels and the central
   channel, and taps at the register groups, with the builder below the taps.
   Read at ss in a session of that corner alone, insertion came to 1.0 to
   3.8 ns before balancing. A session with all three corners loaded read the
   tree about 15% short, so the balancing was moved to an ss session of its
   own.
4. The same trunk with hand-built leaves and middle stages and delay cells that
   evened out the taps, once on placed and once on extracted wires. Routed,
   before the register gates: 3.25 to 4.24 ns, skew 0.98 ns, 1,313 cells and
   9.6 mW of clock power (leaves and the longer parallel wires of the taps
   cost about 1 mW more than the builder's tree). Two faults on the way: the
   repair steps buffered the trunk again wherever it passed four fifths of the
   clock-path slew limit, and setup repair delayed single taps; both broke the
   balance, and the trunk had to be held from the repairs. With the register
   gates the builder's trees behind 185 gates, held from repair, left register
   clock pins at 172 ps at tt, and the tree came to 5.1 ns, 1.55 ns of skew
   and 1,730 cells.

The north-row SRAMs' read clock pins lie on the far edge of the field, about
3.8 mm of routed wire from a clock pin on the south edge, and a clkbuf_16
stage takes 0.45 to 0.55 ns per 800 um at ss. That sink alone needs about
3.3 ns before its clock gate, and a balanced tree pads every other branch to
it. The 5% derates add 0.1 ns of skew per ns of insertion. We kept the
builder's tree with two changes that cost nothing: each SRAM port's gate
stands beside the macro pin that it clocks (the map SRAM's gates had been in
the front end's fence, 1.2 mm from their pins), and every row gate at the
centre of its registers. The insertion and skew targets stand open in the
project's pending list.

===============================  ==============  ==============  ==============
core_clk at ss                   1.0 (r12)       attempt 4       1.1 (r13)
===============================  ==============  ==============  ==============
insertion                        4.614 to 5.625  3.253 to 4.237  4.593 to 5.578
skew (derates included)          1.011 ns        0.984 ns        0.985 ns
cells (buffers and gates)        1,297           1,313           1,283
register clock-pin slew, tt      140 ps          128 ps          125 ps
worst clock-path pin slew, ss    444 ps          327 ps          320 ps
clock power (workload)           8.7 mW          9.6 mW          6.7 mW
===============================  ==============  ==============  ==============

Attempt 4's column is before the register gates, on the gated-SRAM netlist.
The 1.1 trees by corner (make clocks on the final layouts):

========  ======  ==============  ==========  ======  ======
Clock     Corner  Insertion (ns)  Skew (ns)   Levels  Cells
========  ======  ==============  ==========  ======  ======
core_clk  ss      4.593 to 5.578  0.985       17      1,283
core_clk  tt      2.501 to 3.065  0.565
core_clk  ff      1.653 to 2.033  0.380
fs_clk    ss      2.141 to 2.398  0.257       6       23
fs_clk    tt      1.188 to 1.345  0.157
fs_clk    ff      0.785 to 0.898  0.114
reg_clk   ss      0.549 to 0.704  0.155       2       9
reg_clk   tt      0.306 to 0.395  0.089
reg_clk   ff      0.207 to 0.268  0.061
========  ======  ==============  ==========  ======  ======

The saturating layout's core_clk reads 4.598 to 5.593 ns at ss (0.995 ns).
Both SDCs now hold every clock pin to 0.45 ns (set_max_transition
-clock_path); make clocks measures every pin of every tree at each corner in
both modes, 60,000 pins a layout, worst 0.320 ns at ss, none over.

Saturating ECO on the new base
------------------------------

The ECO stage ran on the new base unchanged at first and ended 0.875 ns short
at ss: the bank 3 flag flop sat on the first sum register's leaf, 0.6 ns ahead
of the leaf that launches its data. Two changes followed. Each flag flop now
takes the leaf of its bank's sum register that the clock reaches last, and
setup is repaired on the touched nets by sizing alone, which adds no cell and
leaves the frozen tree. A first try with full setup repair added 415 cells and
moved 55, over the limit of 400.

=======================================  ===============  ===============
ECO figure                               1.0 (r12)        1.1 (r13)
=======================================  ===============  ===============
cells added and moved                    334 and 8        336 and 22
cells removed and resized                14 and 17        18 and 56
accumulate loops, banks 0 to 3 (ss)      see r08          2.180 1.830 2.293 2.579 ns
SRAM write data (ss)                     +0.317 ns        +0.105 ns
hold (ff)                                +0.047 ns        +0.074 ns
=======================================  ===============  ===============

These are the ECO stage's own readings; sign-off reads +0.403 ns (below). The
write-data path from bank 3's forward select carries two slew buffers of
0.6 ns each on the placement of the new netlist, which the clamp then lengthens.

Sign-off
--------

Whole sign-off runs of both layouts (``signoff run ... --record``, which wrote
runs/signoff.csv) ended with SIGNOFF PASS: 29 checks on the base and 30 on the
saturating revision, the record check writing rather than comparing. The
project's checks on the same layouts passed (scan shift, four-state reset,
port traces against release 1.0's RTL, layout targets, both revisions), every
bad input failed (check-cases, proof-case, equiv-final-case, clocks-case), the
bank proof passed on both revisions (bounded 147 and 235 s), and the counter
run passed. Both final netlists were proved equal to their RTL by the
project's equivalence job, with registers free and scan_en at 0, in 8 and 7 s.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Base 1.0 (r12)  Base 1.1        Sat. 1.0 (r12)  Sat. 1.1
=====================================  ==============  ==============  ==============  ==============
setup slack, worst (func, ss)          +1.397 ns       +1.504 ns       +0.317 ns       +0.403 ns
hold slack, worst (ff)                 +0.081 ns       +0.039 ns       +0.047 ns       +0.040 ns
power, workload (estimate)             113.9 mW        70.6 mW         114.0 mW        70.7 mW
clock power (estimate)                 8.7 mW          6.7 mW          8.7 mW          6.7 mW
register clock-pin slew, tt            134.2 ps        125.6 ps        140.4 ps        128.6 ps
port register skew                     0.229 ns        0.231 ns        0.255 ns        0.227 ns
IR drop (estimate)                     0.44%           0.27%           0.44%           0.27%
synthesized cells                      25,863          24,306          26,450          24,625
ECO cells added and moved              -               -               334 and 8       335 and 22
DRC, LVS, antennas                     clean           clean           clean           clean
=====================================  ==============  ==============  ==============  ==============

Hold fell on both revisions. The worst hold path runs from scan_in[1], whose
input budget counts from the mean clock arrival at the port registers, into
the scan input of a tile-store flop behind its row gate (+0.039 ns at ff).
The register gates moved that mean arrival, and the flow's hold repair, at a
margin of 0.12 ns on global routes, read the path about 0.08 ns more
generously than sign-off's extraction. Hold is met everywhere; we left it.
Setup rose: the register read mux, release 1.0's worst path, gained from the
gated registers' lighter loads.

Not done: capture-mode timing (the test notes give the tester's rule), and a
power figure at ss (sign-off's power is at tt).

Hand-off views
--------------

``make handoff THREADS=4`` wrote the views of both 1.1 layouts and read each
back in a tool that did not write it (6 min 21 s for the two); every read-back
passed. The flat timing of the final netlist with the standalone SDC and the
flow's SPEF, and the block's timing models in a wrapper, read (ns):

======================  =================  =================
Timing                  base               saturating
======================  =================  =================
func setup, ss          +1.386             +0.099
func hold, ff           +0.041             +0.041
shift setup, ss         +18.052            +18.042
model setup, ss         +5.201             +5.194
model hold, ss          +0.548             +0.547
======================  =================  =================

The flat readings use the flow's own extraction and lie 0.12 and 0.30 ns below
sign-off's on the core clock. A first run of the views read -1.885 ns of setup
on the base: the bad-input case of the clock report had rebuilt the base
layout under its lowered clock-path limit, and the repair steps had stretched
the tree to 40 levels. The case now reads the layout as it stands (commit
9cf83bc); the layout was rebuilt from its own constraints, with the same tree
figures as the signed-off one, and the views written again.

Release run
-----------

We ran ``make signoff`` once, as a single command, in a fresh clone of commit
9cf83bc with ``build/`` linked to an empty cache folder. It built both
revisions, gave SIGNOFF PASS in a release run on each (30 checks on the base
and 31 on the saturating revision, the record check holding both to
runs/signoff.csv), ran the project's checks, proofs, equivalence jobs and clock
reports, and ended with exit 0 after 3,890 s (65 minutes). The figures equal
those of the recorded runs above; the lines are in
excerpts/r13_release_checks.txt. Sign-off's RTL check left 94 of 22,791
compare points of the base and 89 of 22,803 of the saturating revision to
random cycles (the weight products and lane sums); the project's equivalence
job proved both final netlists whole in 6 s each, and failed the spoiled
product in 67 s. A first clone of 602056c was stopped before its end, when the
clock report's bad-input case was found to rebuild the layout.
