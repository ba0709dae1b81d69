Metal-fix readiness and metal revision 1
========================================

Release 1.2 rebuilds the base and saturating revisions with spare cells, decap
fill and a metal revision field in ID, and makes one functional change to the
saturating revision in the metal layers alone (SAT_FLAGS become
write-one-to-clear). This record covers the trials that set the spare plan and
the flow, the metal change, the change to the flow's hold repair, and the
release run. Figures through the SRAMs, power and IR drop rest on the macros'
typical-only views and are estimates.

Trials are named by their build folder. Each ran the whole flow from synthesis,
or from the stage named, with the sign-off command's slack, electrical, frozen
and goals checks on the result (``--only``), so their figures are sign-off's
readings of those checks alone.

Spare cells and decap
---------------------

The spare plan of the specification gave 648 cells at first: 18 full groups of
28, a decode group of 40 beside the register file's access registers, and 8
channel stations of 13. The closing trials added a read-back group of 40 (688
cells). The first trials put the groups at the register centres of the
first global placement. Three findings changed the plan:

* Groups in the channel between the score and map SRAMs (register file,
  selector and frame control) tripled global-route overflow there (t12, 672
  gcell edges over their adjusted capacity; t12c, 2,018, against 178 in
  release 1.1), and a template-store clock leaf took 2.1 mm of wire around the
  map SRAM's corner (0.72 ns at a register clock pin). The groups now stand
  outside that channel.
* The first placement left the access registers about 250 um from the register
  port, where they end up, so a decode group placed then was far from them.
  The decode group is now placed after detailed placement, without flops.
* Decap placed by the grid analysis lands mostly in the central channel, where
  the saturating ECO needs sites. With decap kept out of the banks' columns in
  the base (e6), the base's own slews and the saturating ECO's count both
  suffered (408 cells). The base keeps decap out of a 40 um window around the
  sum registers only, and the saturating ECO removes the decap in the banks'
  columns by master name (8,115 of 9,475 cells), as the plan's review allows
  (R5-1).

================  ======  ==================================================
Kind              Cells   Note
================  ======  ==================================================
diode_2           112     4 a group, for antenna faults of a metal change
nand2_1, nor2_1   96, 96
buf_8             76      2 a group, 4 a station and in the decode and read-back groups
inv_2             52
a21o_1            44      B1 tied low: an AND2
mux2_1            40
o21a_1            40      B1 tied high: an OR2
sdfrtp_1          36      on core_clk leaves (reg_clk in the register port)
dlygate4sd3_1     28      one a group, for a later hold fix
conb_1            28      one a group, with a free site each side
xor2_1, xnor2_1   20, 20
total             688
================  ======  ==================================================

The counts are those of the spare list of the base layout of trial e17, with
the read-back group of the closing trials (40 cells). Decap: 9,475
cells and 400 pF (gate area at 8.4 fF/um2) in the base, inserted before
detailed routing where the static grid analysis finds the largest drop.

Flow changes
------------

* Hold repair against sign-off. The SDC picks the register whose arrival the
  port budgets count from when it is read, and the flow read it before any
  wire existed. The flow's register lay 0.03 ns (ff) to 0.12 ns (ss) after the
  mean arrival that sign-off finds, so the flow read input hold about 0.08 ns
  more generously than sign-off on the scan_in[1] path. The flow now reads the
  SDC again once wires are estimated or extracted. On the release 1.1 layout
  (h_hold), scan_in[1] hold reads +0.221 ns in the flow and +0.222 ns at
  sign-off, against +0.074 and +0.039 ns before.
* The route stage's setup repair ran with the test pins free and went by paths
  that no mode times (-14 ns into the pass-through's resets). It inserted 2,107
  buffers and resized 5,722 cells (t12c); with the pins held it inserts 306
  (z1).
* Setup is repaired to 1.5 ns before routing and sized to 1.6 ns on the
  extracted wires, which keeps release 1.1's slack for the metal change. After
  each reroute, slew and load are repaired again while a pin is over its limit,
  a clock net that routing made too long gets the next larger clock buffer, and
  hold is repaired once more (e5).
* The saturating ECO's setup sizing also ran with the test pins free and moved
  74 base cells (full2). It now sizes with them held, takes spare diodes for
  antenna faults, and repairs any pin left over its limit once more.

=================================  =========  =========  =========
Trial                              Setup      Hold       Note
=================================  =========  =========  =========
release 1.1 base (r13)             +1.504     +0.039
t12c: spares, decap                +0.165     +0.070     clock slew 0.72 ns
t12d: spares out of SRAM channel   +1.089     +0.050
w1: sizing to 1.6 ns after route   +1.516     +0.082
e5: repair loop after route        +1.605     +0.115     release base flow
=================================  =========  =========  =========

Saturating ECO counts on the trial bases (cells added and moved, as the ECO
stage counts them; sign-off's eco_cells in brackets where it was run): 361
(t12c), 395 (s2, 386), 410 (full5, 405), 408 (s8, 408), 400 (s5, 400), and
393 (s12, 393) with the release flow.

Metal revision 1
----------------

The stage (flow/metal_eco.tcl) runs on the saturating revision's final
database. It takes the STATUS address terms and the pending and write nets
from the saturating revision's read decode, makes the write strobe and the four
clears from spare cells in the three groups nearest that decode, carries each
clear through spare buffers of the groups and stations on its way, and gates
each flag where it enters its own next state with a spare AND-OR of the group
nearest that gate. ID bit 8 moves from its tie cell's LO output to HI. Every
other net is held with a fixed wire type, and the two DEFs show every held net
unchanged.

On the saturating layout of the release attempt below, the change used 38
spare cells and routed 49 nets again, 27 of them new, with 44,767 nets held,
no antenna violation and no neighbouring net routed again. The clears' runs
are 87 to 779 um. The same change on trial s7 (m7b, the same stage figures)
met setup and hold at sign-off (+0.154 and +0.114 ns), but failed the
electrical check: 45 pins are over the 0.5 ns slew limit at ss. The new gates tap weak nets (the saturating decode's AND2, a write data
register's output) about 200 um from the nearest spare group, and the clear
NANDs drive buffers in other groups. The worst is 1.49 ns at a clear NAND's
input on access_wdata[7]. Decoding from the access registers in the decode
group instead loaded their outputs past their capacitance limits (m5, m5b). A
spare group beside the read data register, in the channel between the SRAMs,
is what the change needs. At this point of the release it was not built, and
metal revision 1 stood in ``signoff/pending`` as metal_revision_1; the closing
trials below added the group.

Release attempt
---------------

One ``make signoff`` from a fresh clone of commit 22cbbba, with build/ linked
to an empty cache folder, rebuilt all three layouts with the figures of the
trials (base decap 9,475 cells and 400 pF; saturating ECO 371 added and 22
moved; metal change as above) and then stopped at the base's release run of
the sign-off command (SIGNOFF FAIL, 25 checks passed, exit 2 after 29
minutes). Excerpt:

::

   FAIL  clocks  slew/func/tt_025C_1v80: 237.98 ps (at most 150),
                 u_template_store.g_row[10].g_word[2].bits[12]$_DFF_P_/CLK; 31 of 7389 pins over
   FAIL  lvs     opens: vccd1 is in 4 pieces, the smallest with spare_correlator_1_tie/VPB
   FAIL  drc     rule/nwell.2a: 53 of 'min. nwell spacing (merged if less) : 1.27um'
   FAIL  record  cell_area_um2: 4.814e+05, recorded as 4.3749e+05;
                 wire_length_um: 3.183e+06, recorded as 2.891e+06

Causes and fixes:

* DRC and LVS. The placement blockage that keeps a free site beside each spare
  tie cell (npc.2) also keeps the filler out, so the n-well has a one-site gap
  on each side of every tie (53 spacing faults), and where the row that shares
  the n-well had a gap too, the tie's n-well lost its tap. The finish stage now
  removes those blockages and puts a fill cell in each site.
* Clocks. Template-store leaves routed round the map SRAM's north-west corner
  reach 238 ps at their register pins at tt; the trials had not run the clock
  check. The repair after routing now gives such leaves a larger clock buffer,
  or a second one for their far sinks.
* Record. Cell area and wire length grew with the spares, decap and repairs
  (cell area 481,400 um2 against 437,490); the record is rewritten once a
  layout passes.

Both fixes were checked on the release attempt's base routed anew from its
routed database (the same flow up to routing):

==============================  ==========  ==========  ==========================
Trial                           DRC, LVS    Clocks      Worst register pin at tt
==============================  ==========  ==========  ==========================
release attempt                 fail        fail        238 ps, 31 pins over
e7: tie fill, leaves at 150 ps  pass        fail        161 ps, 11 pins over
e8: tie fill, leaves at 130 ps  pass        pass        under 150 ps
==============================  ==========  ==========  ==========================

e7 and e8 passed slack (+1.604 and +1.603 ns setup, +0.115 ns hold) and
electrical. The repair on e8 took 14, 4 and 1 leaves in its three rounds.

A whole sign-off run on e8, with ``--record`` so that runs/signoff.csv holds
its figures, ended SIGNOFF PASS with 29 checks passed (excerpt
r14_signoff_base_e8.txt): setup +1.603 ns, hold +0.115 ns, workload power
71.6 mW (estimate; 70.6 mW in release 1.1), cell area 481,756 um2, 24,600
cells after synthesis. It is not a release run: that needs a clean checkout.

The saturating ECO on e8 (s13) took 383 cells (360 added, 23 moved) with
+0.243 ns of setup at its own stage. Its whole sign-off run was stopped after
the checks in excerpt r14_signoff_saturating_s13.txt, of which two fail:
electrical (a template-store clock gate's enable at 0.536 ns against 0.5 ns)
and clocks (three template-store register clock pins at up to 268 ps at tt).
The ECO reroutes beside those leaves and does not repair them after; it needs
the clock-leaf repair of the base's stage after its own reroute. That, a
release run of all three layouts, the saturating revision's record and the
hand-off views are what remains of release 1.2, with the spare group that
metal revision 1 needs.

The trials' slack and electrical checks passed on the same base (+1.605 ns
setup, +0.115 ns hold). The saturating and metal revisions were not reached in
this run; on its layouts we then ran:

* the equivalence job on the saturating and metal revisions' final netlists
  against their RTL (make sat-equiv-final, m1-equiv-final): both equivalent,
  in about 6 s each;
* the layer comparison of the saturating and metal revisions' GDS files (make
  gds-compare): changed layers mcon, met1, via, met2, via2, met3, via3 and
  met4, and no other (20 s);
* the metal revision's bench on its final netlist (make m1-netlist-bench):
  the saturate and sat_clear runs passed.

Closing trials
--------------

The closing trials started from the stages of e8 before detailed placement,
and each changed one thing, or the few things that one finding needed. Base
trials ran the sign-off command's slack, electrical and clocks checks; e14,
e16 and e17 ran a whole sign-off. Saturating trials (s) ran slack,
electrical, clocks and frozen (and antenna from s20), and metal trials (m)
slack, electrical, frozen and antenna (and clocks where marked). Slacks are
setup at ss and hold at ff, in ns, at sign-off.

========  ===========================================  =====================================
Trial     Change                                       Result
========  ===========================================  =====================================
e9        read-back group beside the read data         electrical fails (2 pins, 0.545 ns),
          register, placed with the decode group       clocks fail (243 ps at tt, 3 pins)
e10       slew rounds after the clock-leaf and hold    pass; +1.642, +0.114
          rounds; split nets split again
e11       the farther of two clusters by place moves   pass; +1.655, +0.116
e12       global-route capacity cut to half on met4    pass; +1.630, +0.114; met4 wires across
          in a strip through the channel               the strip 79 against 80 in e8: no effect
e13       eight met4 tracks kept under an obstruction  clocks fail (234 ps, 1 pin)
e14       six clock-leaf rounds                        whole run: antenna fails (2 SRAM data
                                                       nets, ratio 4,036); 28 checks pass
e15       leaf sinks gathered in places 40 um across   leaf rounds did not converge (12, 11,
                                                       10, 11 leaves); dropped
e16       SRAM data buffers dont_touch                 whole run SIGNOFF PASS, but +0.999
e17       setup sized again after the leaf rounds      whole run SIGNOFF PASS; +1.659, +0.110
s15       on e9: clock nets held while routing         clocks fail (the base's leaf)
s16       on e12                                       clocks fail (155 ps at a flag flop)
s17       on e12: flag flop beside its sum register    pass; 373 cells; +0.401, +0.116
s19       on e14                                       pass; 375 cells; +0.513, +0.114
s20       on e16: the data buffers sized               pass; 376 cells; +0.208, +0.111
s21       on e17                                       404 cells, over the limit of 400
s22       on e17: last slew rounds free only the       pass; 380 cells; +0.233, +0.110
          nets over a limit
m9        on s15: strobe in the read-back group,       electrical fails (17 pins, 1.23 ns):
          clears in the decode group                   runs of 2.2 to 2.7 mm round an SRAM
m10       on e12's saturating layout                   the same detours
m11       on e13's (s18): metal-fix tracks             runs of 560 to 745 um; electrical
                                                       fails (5 pins, 0.561 ns)
m12       a flag copy behind a buffer on a tie         pass; +0.500, +0.109
m13       on s19                                       pass with clocks; +0.513, +0.114
m15       on s20                                       electrical fails (13 pins, 0.671 ns at
                                                       flag gate taps)
m19       flag gate beside the nearest flag copy       electrical fails (0.730 ns, a hold
                                                       load 1 mm from its gate)
m20       flag gate by weighted cost                   electrical fails (3 pins, 0.530 ns at
                                                       the end of a 670 um run)
m23       on s22; hops of at most 600 um               electrical fails (0.527 ns on a net
                                                       released for the design rules)
m24       design-rule release from touching cells      pass with clocks; +0.235, +0.110
e18       on e17's routed database: a leaf split       clock-path slew 1.35 ns: three clones
          takes its input beside the leaf it relieves  on a clock gate's output; dropped
e19       clones only where a clock buffer drives the  whole run SIGNOFF PASS; +1.645,
          leaf, behind a gate after it; a net made in  +0.111; 11 splits, core_clk 17
          a round is split only in a later round       levels, insertion 6.244, skew 1.493
s23       on e19: setup sizing makes no cell smaller   387 cells; write data +0.053 in the
                                                       stage; dropped
s24       on e19: early inputs of copied gates do not  349 cells; write data +0.485 in the
          pull their places                            stage
m25       on s24                                       stage stopped: bank 3's clear turned
                                                       back at bank 2's group
m25b      m25 with hops that must near the goal        electrical fails (0.5003 ns at a
                                                       nor4_1 of s24 routed again)
s26       on s24's flow: margin rounds on the          353 cells; the nor4_1's net from
          change's nets over 0.4 ns                    0.469 to 0.407 ns in the stage
m26       on s26                                       no neighbouring net routed again
========  ===========================================  =====================================

Trial s25 put the margin check of s26 into the condition of the repair
rounds, which end on the count of violations first, so it was never reached:
its layout equalled s24's. The trials e18 to m26 followed the first release
run below, on the layouts of e17, s22 and m24.

The findings, each a row of the review table (R7-1 to R7-11):

* Metal revision 1 needs a spare group where the saturating revision decodes
  STATUS (the read-back group, 40 cells, placed with the decode group after
  detailed placement, in the channel between the score and map SRAMs), and a
  way across that channel: with every other net held it had no free track,
  and a global-route capacity cut left the detailed routes where they were.
  The base now keeps eight met4 tracks under an obstruction from the decode
  group north, and takes the obstruction away in its finish stage.
* The route stage's setup repair took out about 120 of the 256 SRAM data
  buffers once the routes changed (e12 to e14); a buffer left driving both
  macros' data pins broke the met4 antenna rule at sign-off, while the flow's
  own check saw none. The buffers are now dont_touch in the base.
* The saturating ECO cannot repair the frozen tree, so it keeps the wires of
  every clock net whose pins it does not change, except beside its own cells,
  and puts each flag flop beside the sum register whose leaf it joins.
* The clock-leaf repair after routing splits a leaf by clusters of its sinks,
  up to six rounds, and setup is sized again after it.
* The saturating ECO's last slew rounds free only the nets over a limit.
* The saturating revision's worst path took the clamped sum out to a mask gate
  that the early write mask had pulled 385 um away, and back through two slew
  buffers. Early inputs no longer pull a copied gate's place (R7-9).
* The clock-leaf splits stood in series, up to four deep, and a net made in a
  round was split again on stale timing. A split now stands beside the leaf it
  relieves, where a clock buffer drives that leaf (R7-10).
* A metal change's clear may hop only toward its goal (R7-11), and the
  saturating ECO leaves its own nets under 0.4 ns of slew where two rounds
  reach it, since metal revision 1 may route them again.

Before and after
----------------

Release 1.1 (run record r13) against release 1.2. Cells by kind come from the
final DEFs by flow/cell_kinds.py (repair buffers by their instance names, the
clock network by the trees' names and the clock gates); power by group from
the sign-off command's power of each instance by flow/power_groups.py, on the
whole sign-off runs of e19, s26 and m26, the release layouts; clock figures
from make clocks in the third release run. Release 1.1's power groups are
those of run record r13, which took the clock network by cell type. On the
first release layouts (e17, s22, m24) core_clk read 6.626, 6.646 and 6.691 ns
of insertion, 1.873 to 1.908 ns of skew and 1,491 tree cells.

=======================  ===========  ===========  ===========  ===========  ===========
Cells by kind            1.1 base     1.1 sat      1.2 base     1.2 sat      1.2 metal 1
=======================  ===========  ===========  ===========  ===========  ===========
registers                7,353        7,357        7,353        7,357        7,357
logic                    17,443       17,653       17,980       18,188       18,188
repair buffers           11,081       11,185       16,040       16,157       16,157
of them hold buffers     380          -            3,601        -            -
clock network            1,312        1,312        1,503        1,503        1,503
spare cells              -            -            688          688          688
decap                    -            -            9,475        1,403        1,403
SRAM macros              10           10           10           10           10
=======================  ===========  ===========  ===========  ===========  ===========

The repair buffers grew mostly by hold buffers (380 to 3,601), since the flow
now repairs hold to the port budgets that sign-off reads, with a margin of
0.12 ns; the slew buffers (load_slew) grew from 2,637 to 3,900 with the
spares, decap and the repairs after routing. The clock network grew by 180
buffers of the tree builder on the new placement (the 36 spare flops are sinks
too) and by 11 clkbuf_16 splits of template-store leaves after routing (27 on
the first layouts, e17, which an earlier version of this record counted as 54
by counting their nets too).

=======================  ===========  ===========  ===========  ===========
Power, workload, tt      1.1 base     1.2 base     1.2 sat      1.2 metal 1
=======================  ===========  ===========  ===========  ===========
macros                   53.7 mW      53.68 mW     53.68 mW     53.68 mW
clock network            6.7 mW       6.89 mW      6.92 mW      6.92 mW
registers                4.5 mW       4.53 mW      4.54 mW      4.54 mW
logic                    5.7 mW       6.28 mW      6.34 mW      6.34 mW
spare cells              -            0.12 mW      0.12 mW      0.12 mW
total                    70.6 mW      71.51 mW     71.60 mW     71.61 mW
=======================  ===========  ===========  ===========  ===========

=========================  ===========  ===========  ===========  ===========  ===========
Sign-off figure            1.1 base     1.1 sat      1.2 base     1.2 sat      1.2 metal 1
=========================  ===========  ===========  ===========  ===========  ===========
setup, func, ss            +1.504 ns    +0.403 ns    +1.645 ns    +0.622 ns    +0.640 ns
hold, ff                   +0.039 ns    +0.040 ns    +0.111 ns    +0.109 ns    +0.109 ns
setup, shift, ss           +17.962 ns   +17.950 ns   +17.846 ns   +17.833 ns   +17.812 ns
register clock pin, tt     125.6 ps     128.6 ps     134.3 ps     136.6 ps     136.7 ps
port skew, core_clk, ss    0.231 ns     0.227 ns     0.273 ns     0.269 ns     0.277 ns
cell area                  437,493 um2  439,894 um2  485,467 um2  488,009 um2  488,009 um2
ECO cells (limit 400)      -            357          -            353          0
core_clk insertion, ss     5.578 ns     5.593 ns     6.244 ns     6.277 ns     6.302 ns
core_clk skew, ss          0.985 ns     0.995 ns     1.493 ns     1.520 ns     1.531 ns
core_clk tree cells        1,283        1,283        1,475        1,475        1,475
=========================  ===========  ===========  ===========  ===========  ===========

The saturating revision's setup rose from +0.403 to +0.622 ns. On the first
layouts of release 1.2 (s22) it was +0.233 ns, below release 1.1's: its worst
path, bank 3's SRAM write data of bit 28 behind the clamp, took the clamped sum
385 um west to a mask gate and back through two buf_12 slew buffers, since the
stage placed that gate at the centre of its pins and the write mask, 7.8 ns
earlier than the sum, pulled it halfway to its driver 640 um away. A first
reading after the release run blamed the SRAM data buffer on that path, which
the ECO had turned from buf_2 into clkbuf_1; its delay was about the same
(0.255 against 0.271 ns), and trial s23, which kept every cell from getting
smaller, left the path at +0.053 ns in the stage. With early inputs left out
of the places (s24, s26), the stage read +0.485 ns on it and sign-off +0.622
ns on the revision, whose worst path is now bank 0's write data of bit 4. Hold rose on every layout. Port skew on core_clk rose from
0.168 ns on the first base layout (e17) to 0.273 ns; the leaf splits of e19
all drive template-store registers, none a port register, and the cause was
not traced further. Sign-off's port check passes on all three layouts.

Release run
-----------

We ran ``make signoff`` three times, each in a fresh clone with ``build/``
linked to an empty cache folder.

The first, of commit 33d7564 (the layouts of e17, s22 and m24), rebuilt all
three layouts, each equal to its trial in every line of its final DEF, and
gave SIGNOFF PASS in the release runs of the base (29 checks) and of the
saturating revision (30 checks). It then stopped at the project's four-state
reset check (xcheck): its RTL run had no model of the kit's tie cell, which the
metal revision field instantiates since this release ('no module
sky130_fd_sc_hd__conb_1'). The lock check of those runs had nothing to compare,
since the clone lay outside the project's parent folder. With the tie cell's
model added (commit 6912f7c) and the model's and the revisions' source markers
dated so that nothing was rebuilt, the remaining steps ran in the same clone on
the same layouts and passed: the project's checks and cases, the proofs, the
equivalence of all three final netlists, the layer comparison, metal revision
1's checks and its release run (SIGNOFF PASS, 30 checks, 75 nets rerouted).
Its clock step failed once on the tree-cell target, which was then not on the
pending list (1,491 cells, met in release 1.1); it has been a pending row
since.

The second, of commit df05b89 (the same layouts), lay beside the project's
checkout, so that its lock checks compared the locked files. Its base release
run passed (30 checks). The saturating revision's release run failed its
gate-level simulation: the dense workload's second seed gave no verdict within
the command's 20 minutes. Four trial sign-off runs and trial flows ran on the
same machine at the time, and the machine ran out of memory once (one trial
run was killed). The command was stopped after that failure, before the
project's checks and metal revision 1's run, and its layouts were replaced by
those of the trials e19, s26 and m26 before the next release run.

The third, of commit e0e7268, ran alone on the machine and ended with exit 0
after 102 minutes. It rebuilt all three layouts, each byte for byte equal to
its trial's final DEF (e19, s26, m26), and gave:

* SIGNOFF PASS in the release runs of the base (30 checks), the saturating
  revision (31) and metal revision 1 (31), with the lock check comparing the
  locked files and the record check holding each to runs/signoff.csv
  (excerpts r14_release_base.txt, r14_release_saturating.txt and
  r14_release_metal1.txt);
* metal revision 1's stage: 57 spares used, no cell added, removed, moved or
  resized, no antenna violation;
* the project's checks on the base and the saturating revision, each bad-input
  case failing for its own reason (SCAN, XCHECK, TRACES, TARGETS, CASES), the
  pipeline proofs of both banks, the counter run and the spare check with its
  case;
* the equivalence of all three final netlists with their RTL (6 to 7 s each),
  and its case (NOT-EQUIVALENT on a spoiled product gate);
* the layer comparison: mcon, met1, via, met2, via2, met3, via3 and met4
  differ, and no other layer;
* the clock reports with their case: every register clock pin and clock path
  within its limit on all three layouts, and the three core_clk targets open
  as pending (insertion 6.244, 6.277 and 6.302 ns; skew 1.493, 1.520 and
  1.531 ns; 1,475 tree cells);
* metal revision 1's checks: its chains, its RTL after each reset, its port
  traces against the saturating revision's RTL (workload 69,615 and hazard
  60,132 cycles, equal but for the ID read), its routing targets, and its
  bench's saturate and sat_clear runs on the final netlist.

The lines of the project's checks are in excerpts/r14_release_checks.txt.

Hand-off views
--------------

``make handoff THREADS=4`` in the clone of the third release run wrote the
views of all three layouts (GDS, LEF, Liberty at each corner, each in a
session of its own, netlists with and without supplies, SPEF, SDC of both
modes) and read each back with another tool, in 10 minutes: VIEWS CHECK PASS
on the base, the saturating revision and metal revision 1. The readings of the
abstract with each timing model, and of the netlists with the parasitics and
the standalone SDCs, in ns:

==============================  ===========  ===========  ===========
Reading                         Base         Saturating   Metal 1
==============================  ===========  ===========  ===========
model, setup at ss              +7.740       +7.731       +7.731
model, hold at ff               +0.190       +0.190       +0.190
flat func, setup at ss          +1.586       +0.482       +0.500
flat func, hold at ff           +0.121       +0.121       +0.120
flat shift, setup at ss         +17.909      +17.897      +17.878
==============================  ===========  ===========  ===========

The flat readings use the flow's own extraction and lie below sign-off's
(+1.645, +0.622 and +0.640 ns setup) on the core clock, as in release 1.1.
The views of the first release layouts, read back the same way in the clone of
the first release run, gave +1.608, +0.135 and +0.134 ns flat setup.

Metal revision 1 as released
----------------------------

The change in the release layout (trial m26) takes 57 spare cells and routes
70 nets again in its stage, 37 of them new, with 45,059 nets held; no
neighbouring net had to be routed again for pin access or the design rules.
Sign-off counts 70 nets rerouted against the saturating revision. No cell is
added, removed, moved or resized. The stage's report of each new net (driver
spare, routed length, loads, worst setup slack at ss and hold slack at ff
through it) and of each clear's route is in
excerpts/r14_metal_revision_1_nets.txt. In short:

* Strobe, in the read-back group beside the saturating revision's STATUS
  decode: write_access (a21o_1 as AND2), address_upper_n and write_lower_n
  (nand2_1), write_status (nor2_1), and a buf_8 that carries it 570 um to the
  decode group. Taps of 4 to 25 um.
* Clears, in the decode group beside the write data registers: one nand2_1
  each (11 to 24 um taps), then a buf_8 of the decode group and buf_8 hops of
  135 to 684 um, each run ending on a spare diode: bank 0 through readback_0,
  correlator_1, channel_2 and channel_3 to bank0_0; banks 1 and 2 through
  readback_0, extractor_0 and channel_4 to photons_0 and readout_0; bank 3
  through regport_0, histogram_0, channel_4, readout_0, bank2_0 and channel_7
  to bank3_0.
* Flag gates: bank 0 in bank0_0, bank 1 in photons_0, bank 2 in readout_0 and
  bank 3 in bank3_0 (a21o_1 on a flag copy 0 to 106 um away), each with a
  buf_8 to the hold load, 102 to 395 um away.
* Slacks through the new nets: setup +2.11 to +4.86 ns at ss, hold +0.60 to
  +1.62 ns at ff.
* Spares used by region: channel stations 12, readback 11, decode 8, readout
  5, extractor 4, bank0 3, photons 3, bank3 3, correlator 2, register port 2,
  histogram 2, bank2 2.

The first release layout of metal revision 1 (m24, on s22) took 52 spares and
75 nets rerouted, with 20 neighbouring nets routed again for the design rules.
