Repairs by need and the core_clk tree
=====================================

Release 1.3 recovers the area and power that release 1.2's repairs spent, on
the same RTL, spare plan and metal change. This record covers the trace of the
release 1.2 base (trial e19, the release layout), the flow changes that
followed, the trials, and the release run. Figures through the SRAMs, power
and IR drop rest on the macros' typical-only views and are estimates.

Trials are named by their build folder. Each ran the flow from the stage
named, with the sign-off command's slack, electrical and clocks checks on the
result (``--only``), so their slack figures are sign-off's readings of those
checks alone. Tree figures are make clocks' on the final layout.

Trace of the release 1.2 base
-----------------------------

The tables of this section were made by ``make trace-hold`` and
``make trace-tree`` (flow/trace.mk) and by flow/trace_slew.py, on e19 and on
release 1.1's base layout.

Hold cells
~~~~~~~~~~

Each hold cell was followed forward to the pin that it serves and back to its
source. A cell counts as timed in a state when a hold check reaches it at ff
there: freed (scan_en and test_mode without case analysis, as the flow left
them for its hold repairs), func or shift.

============================  =====  =====  =====  =====  =====  =====  =====
Class (release 1.2 base)      Cells  cts    route  eco    Freed  Func   Shift
============================  =====  =====  =====  =====  =====  =====  =====
scan_en, test_mode fan-out    6      0      0      6      6      0      0
inputs pix_*                  24     18     5      1      24     24     24
inputs reg_*                  43     0      19     24     43     43     43
inputs resets \*_rst_n        5      5      0      0      5      0      5
inputs scan_in                2      1      0      1      2      2      2
scan shift links              3,037  14     506    2,517  3,037  3,037  3,037
register to register          364    0      34     330    364    364    364
SRAM pins                     119    28     26     65     119    119    119
other                         1      1      0      0      1      1      0
all                           3,601  67     590    2,944  3,601  3,590  3,594
============================  =====  =====  =====  =====  =====  =====  =====

Release 1.1's base had 380: 272 on shift links, 51 register to register, 25
on pix_*, 21 on reg_*, and 37, 343 and 0 from the three stages.

* Freeing the test pins was not the cause. Six cells stand on scan_en
  branches and are timed in neither mode.
* 3,037 cells stand on 1,770 shift links, and every one of those links joins
  two flops on different clock leaves. None of the 2,039 links within a leaf
  has a cell (worst slack +0.193 ns). Of the 7,379 links, 5,340 crossed leaves,
  since the chains were stitched by place before the tree.
* The ECO stage's hold repair, new in release 1.2, added 2,944 cells. Its log
  counts 113 ends under the margin (worst +0.020 ns against 0.12 ns), and its
  cells serve 2,008 ends. Run again on the final layout, the repair found no
  end under the margin and still added 307 cells: the layout tool pads ends
  that meet the margin narrowly unless told not to (tools/README.rst).
* The SCD hold check is timed in functional mode too (sign-off's func/ff
  hold.rpt lists ``u_stack_fifo.g_entry[5].bits[29]$_DFF_P_/SCD`` at +0.1130
  ns), so shift links count in all three states.

On the built tree before any hold repair (4_1_cts, placed wires, ff) only 23
ends miss hold in e19: 17 pix_* captures (worst -0.058 ns), the reset
synchronizers' RESET_B in shift (worst -0.159 ns) and one scan input. 491 ends
lie under the 0.12 ns margin, 349 of them shift links.

Over the worst 200 hold ends of each mode at ff, the flow's extraction reads
+0.005 ns above sign-off's on average, +0.029 ns at most (95th percentile
+0.015 ns). With sign-off's extraction loaded, the flow's timer gives
sign-off's printed slacks within 0.3 ps, so the difference is the extraction.

The saturating revision (s26) lowered a base end's hold slack at ff by at most
0.021 ns (``u_bank1.data_value[17]$_DFF_P_/SCD``, +0.2138 to +0.1925 ns), and
metal revision 1 (m26) a saturating end's by at most 0.018 ns; both read on
sign-off's extraction, every end of both modes.

Slew buffers
~~~~~~~~~~~~

Each load_slew buffer was traced back through repair buffers to the net's own
driver, and classified by the first class that the net matches.

========================  ============  ============
Class (first match)       1.1 base      1.2 base
========================  ============  ============
scan_en, test_mode        175           91
hold-cell output          28            20
clock gate or reset       56            137
crosses spare or decap    0             1,639
long (over 600 um)        1,354         669
other                     1,024         1,344
all                       2,637         3,900
========================  ============  ============

* By stage: +131 at placement, +620 at routing, +512 in the ECO stage. The
  ECO stage repaired slew at a 20% margin in up to six rounds (release 1.1:
  one pass at 10%); its first pass found 912 violations against 243.
* Spares and decap are not the cause. Given release 1.2's spare boxes and
  decap tiles, release 1.1's nets cross them about as often (1,210 buffers
  first-matched, against 1,639).
* The placement changed. The template store stood north of the map SRAM in
  release 1.1 (x 873 to 1,480 um, y 718 to 917 um) and wrapped its south-west
  corner in release 1.2 (y 52 to 718 um). Its read data nets doubled in length
  (median half-perimeter 629 to 1,166 um), and buffers on template-store nets
  went from 75 to 434.

Setup margins
~~~~~~~~~~~~~

Trial e21 ran release 1.2's flow from the built tree with every setup margin
at 0. It kept 7,921 setup buffers (rebuffer) against e19's 7,905 and 1,022
rebuilt-logic cells against 1,559. The margins of 1.5 and 1.6 ns therefore
added no buffers, only about 540 cells of rebuilt logic and resized cells. The
tree stage's repair resizes most cells of the design whatever its margin
(2,893 cells in both). e21 missed setup by 0.180 ns at sign-off, on
``u_photon_stage.factor_y[10]`` to ``u_bank3.issue_weight[10]``, through a
chain of eleven buf_1 and buf_2 slew buffers that the ECO stage's last rounds
put on the long net to bank 3 after its sizing.

On the release 1.2 layouts, the saturating ECO took this much setup slack on
its groups (sign-off, ss; base e19 against saturating s26):

==========================  =======  =======  =======  =======
Group                       bank 0   bank 1   bank 2   bank 3
==========================  =======  =======  =======  =======
accumulate loop             0.943    1.164    0.680    0.655
SRAM write data             1.298    1.126    0.656    0.967
==========================  =======  =======  =======  =======

The STATUS read (the read data register) lost 0.047 ns, and metal revision 1
changed none of these by more than 0.02 ns.

The core_clk tree
~~~~~~~~~~~~~~~~~

=====================================  ===========  ===========
Tree builder's input and output        1.1 base     1.2 base
=====================================  ===========  ===========
sinks (registers, SRAM pins, latches)  7,150        7,184
of them spare flops                    0            34
template-store word, half-perimeter    645 um       948 um
buffers made (core_clk)                1,075        1,254
clkbuf_4 among them                    169          335
leaves                                 717          863
=====================================  ===========  ===========

The extra buffers were almost all small leaves under the template store (234
to 356 buffers) and under leaves shared by several modules' sinks (174 to
241), where the spare flops stood alone. The template store moved at the
timing-driven global placement: after the first placement it stood north in
both releases.

The latest sink of release 1.1 (5.578 ns at ss) was a template-store flop
behind one gate, one branch buffer and one leaf. In release 1.2 the routed
tree read 5.66 ns at the final layout's latest sink before any split; its
gate stood south of the map SRAM, the branch ran 987 um round the corner, and
a split in series behind it added 0.546 ns (6.244 ns). The trunk did not grow
(4.34 and 4.38 ns to the gate's input).

The port skew figure of sign-off (0.273 ns in release 1.2) is the shift mode's
item, where every register reset from core_rst_n is a port register:
``u_correlator.score_pos[0]`` at +0.273 ns. The functional item read 0.167
ns. Trial e17's own sign-off read the same two figures, so nothing moved
between e17 and e19; the earlier record had compared the functional item of
one with the shift item of the other. Between releases 1.1 and 1.2 the worst
register changed from ``u_regfile.access_pending`` (0.229 ns early) to
score_pos[0], which placement had moved from (803, 249) to (1230, 709) um.

Fixes
-----

* Hold is repaired with the test pins held by mode, to 0.10 ns, padding only
  the ends under the margin (Twine-LIS specification, Repair margins).
* The chains are ordered again behind the tree, by clock leaf (5,198 links
  across leaves to 1,164 in trial e30), and the spare flops join them there.
* Chain ends move to ungated flops near the mean clock arrival.
* Setup margins by stage (0.3, 0.2, 0.2 ns) and by endpoint (1.45 ns on the
  sum registers and accumulator SRAMs' write ports, 0.2 ns on the read data
  register); the routing stage sizes without buffering.
* The saturating ECO sizes to 0.4 ns on its own endpoints only.
* Slew at 20% on placed wires and global routes, 10% on extracted wires.
* A leaf split's feed buffer is made a clkbuf_16.

Trials
------

===========  ======================================================  =======  =======  ======  =======  ======  =======
Trial        Change                                                  Setup    Hold     Hold    Repair   Tree    Insert.
                                                                                       cells   buffers  cells   ss (ns)
===========  ======================================================  =======  =======  ======  =======  ======  =======
e19          release 1.2 base                                        +1.645   +0.111   3,601   16,040   1,475   6.244
e20          hold with the test pins held                            +1.664   +0.110   3,590   -        -       -
e21          e20 with every setup margin at 0                        -0.180   +0.095   3,480   -        -       -
e22          margins 0.3/0.2/0.1, hold 0.06, chains by leaf, eco     +0.571   +0.083   530     13,026   1,476   6.079
             slew 10%
e23          e22, no padding, hold 0.07, routing slew 10%            -        -        71      13,323   1,477   6.246
e24          e23, routing slew 20%, row gates at macro corners       -        -        38      12,340   1,455   6.908
e25          e24 without the corner gates                            -        -        -       -        1,476   6.030
e26          e25, spare flops join the chains behind the tree        +1.082   +0.025   37      11,922   1,407   6.087
e27          e26, hold 0.10, eco sizing 0.2, spares nearest first    -        -        114     11,836   1,413   6.251
e28          e27, chain ends near the mean arrival                   +1.067   +0.064   120     11,900   1,408   6.167
e29          e28, split feeds made clkbuf_16                         +1.065   +0.064   -       -        1,407   6.069
e30          e29, spares by regret, chain ends ungated (whole run)   +1.092   +0.066   123     12,503   -       -
e31          e30, routing stage without buffering (ignored)          -        -        118     12,377   -       -
e33          e31, routing stage sizes, swaps and rebuilds only       +1.129   +0.063   112     11,726   -       -
e34          e33 with power recovery at routing                      -        -        -       -        -       -
e35          e33 with leaf splits' feeds left small                  -        -        -       -        -       -
e36          e33, chain ends reach 600 um for an ungated flop        +1.245   +0.076   108     11,653   -       -
e37          e36, last slew rounds hold data pins to 0.43 ns         +1.154   +0.063   108     11,878   1,406   6.081
e38          e37, spare flops' scan inputs tied low until they join  +0.675   +0.093   107     11,754   1,457   6.110
e39          e38, register clock leaves aimed at 138 ps              +0.705   +0.093   -       -        -       -
===========  ======================================================  =======  =======  ======  =======  ======  =======

Tree cells are make clocks' count (buffers, gates aside); e19's 1,475 counts
five antenna cells on tree nets as well.

Figures marked with a dash were not read. e38 is the release flow: CI's flow
check had failed e37's placed netlist on the 36 spare flops' scan inputs,
left open until the flops join the chains, and tying them low in their groups
moved the placement enough to change the tree (12 leaf splits in place of 6,
18 levels) and to take 0.48 ns of setup slack and 0.20 mW. e39 aimed the
register clock leaves at 138 ps in place of 130 ps (sign-off had read at most
5.4 ps over the aim): four splits in place of twelve, but the same 71.55 mW,
so the aim stays at 130 ps. e24 left 1.0 ns of slew on the
corner gates' outputs (the builder put their first buffer at the sinks'
centre) and failed make clocks; e23's routing stage at 10% inserted 2,192
setup buffers in place of 335. e30's routing stage inserted 730 buffers after
sizing had already met the margin, and ``-skip_buffering`` did not stop it
(e31); ``-sequence "size,swap,remap"`` did (e33). e30's whole sign-off run
failed two checks: slew at ``load_slew19402/A`` (0.5005 ns against 0.5 ns),
and the record, since the figures had moved from release 1.2's. e36's
--only run failed slew at ``_34329_/A`` and ``rebuffer11163/Y`` (0.5042 ns):
the net, a 294 um wire from an inv_2, read 0.060 pF and 0.450 ns in the flow
and 0.068 pF and 0.506 ns at sign-off, so the ECO stage's last rounds now hold
data pins to 0.43 ns (e37: 1,291 pins over it before the first round, none
after the third, 225 more slew buffers). e34's power recovery and a second
recovery on e33's final layout resized no cell. e35 read 71.285 mW, as e33.

The saturating ECO on these bases: s27 (on e25) added 355 cells and moved 6,
s29 (on e29) 345 and 5, s33 (on e33) 338 and 7, s37 (on e37) 331 and 6, all
within the 400 of the requirements. Metal revision 1 on s37 (m37) failed
slew at the bank 3 flag gate's input (0.509 ns): its 97 um tap loaded a buf_2
copy of the flag that read 0.341 ns in the flow before the tap. The metal
stage now taps a copy only where its slew plus an estimate of the tap stays
under 0.43 ns, and bank 3's gate takes the flag from its flop (m38: 56
spares, 68 nets routed again). On e38's saturating revision (s38, 362 cells
added and 3 moved) the first estimate of the tap's load (2.5 ps per um)
barred every near copy of bank 3's flag and sent its gate 1,778 um from its
hold load, and then bank 1's clear found no group nearer its goal within 800
um of the control group (m39). With the estimate at 1.1 ps per um, which the
m37 tap gives, and the clears routed by the shortest way through the groups,
m39 used 57 spares and routed 68 nets again.

Cost of what release 1.3 keeps
------------------------------

One trial without each kept item, on the flow of e26 (make clocks, ss):

================================  ======  ==========  ========
Trial                             Cells   Insertion   Skew
================================  ======  ==========  ========
e26, everything kept              1,407   6.087 ns    1.240 ns
n2, spare flops not clocked       1,384   6.133 ns    1.240 ns
n1, no spare groups               1,390   6.410 ns    1.390 ns
n7, no metal-fix tracks           1,407   6.194 ns    1.339 ns
================================  ======  ==========  ========

The spare flops cost 23 tree cells and the spare groups 17; the tracks cost
none. Insertion and skew moved by up to 0.32 ns between these runs in both
directions, more than any item's effect, so no item has a measurable cost on
them. The tree targets are then 1,323 cells, 5.578 ns and 0.985 ns, below
release 1.2's 1,475 cells, 6.244 ns and 1.493 ns.

Trial n4 (spare flops clocked, left out of the first stitch) put the template
store north of the map SRAM again, as did n1 and n2: the spare flops' places in
the chains had pulled it south at the timing-driven placement.

Repairs of release 1.3
----------------------

The hold cells of the release 1.3 base by class (trial e38, make trace-hold):

============================  =====  =====  =====  =====
Class                         Cells  cts    route  eco
============================  =====  =====  =====  =====
inputs pix_*                  18     18     0      0
inputs reg_*                  39     39     0      0
inputs resets \*_rst_n        3      3      0      0
scan shift links              21     11     2      8
register to register          26     23     0      3
all                           107    94     2      11
============================  =====  =====  =====  =====

Every cell is timed in a held mode (104 in func, 107 in shift). The slew
buffers fell from 3,900 to 3,352 (make trace-slew on e38):

========================  ============  ============
Slew buffers              1.2 base      1.3 base
========================  ============  ============
first made at placement   288           132
at routing                2,964         2,742
in the ECO stage          648           478
scan_en, test_mode        91            212
hold-cell output          20            1
clock gate or reset       137           72
crosses spare or decap    1,639         1,276
long (over 600 um)        669           538
other                     1,344         1,253
========================  ============  ============

The placement stage's share fell with the template store north again, and the
ECO stage's with its 10% margin, though its last rounds at 0.43 ns added about
225 back (e37). The scan_en and test_mode trees took 121 more; that was not
traced. The other repair buffers fell from 8,539 to 8,295. The tree builder
made 1,231 core_clk buffers in 18 levels (1,254 in release 1.2, 1,075 in
release 1.1), and the ECO stage added twelve leaf splits beside their leaves;
the latest sink at ss is ``u_template_store.g_row[5].g_word[1].bits[13]`` at
6.110 ns, behind a trunk of 4.61 ns, its gate (0.47 ns), one branch buffer
(0.50 ns) and a leaf (0.44 ns).

Before and after
----------------

Releases 1.1 (run record r13) and 1.2 (run record r14) against release 1.3.
Cells by kind come from the final DEFs by flow/cell_kinds.py, power by group
from the sign-off command's power of each instance by flow/power_groups.py,
sign-off figures from the release runs and clock figures from make clocks in
the release run.

========================  ========  ========  ========  ========  ========  ========
Cells by kind             1.1 base  1.2 base  1.2 sat   1.3 base  1.3 sat   1.3 m1
========================  ========  ========  ========  ========  ========  ========
registers                 7,353     7,353     7,357     7,353     7,357     7,357
logic                     17,443    17,980    18,188    17,549    17,757    17,757
repair buffers            11,081    16,040    16,157    11,754    11,890    11,890
of them hold cells        380       3,601     -         107       107       107
of them slew buffers      2,637     3,900     -         3,352     3,490     3,490
clock network             1,312     1,503     1,503     1,474     1,474     1,474
spare cells               -         688       688       688       688       688
decap                     -         9,475     1,403     9,480     1,244     1,244
SRAM macros               10        10        10        10        10        10
========================  ========  ========  ========  ========  ========  ========

==========================  ========  ========  ========  ========  ========
Power, workload, tt (mW)    1.1 base  1.2 base  1.3 base  1.3 sat   1.3 m1
==========================  ========  ========  ========  ========  ========
macros                      53.7      53.68     53.68     53.68     53.68
clock network               6.7       6.89      7.17      7.20      7.20
registers                   4.5       4.53      4.54      4.55      4.55
logic                       5.7       6.28      6.04      6.10      6.10
spare cells                 -         0.12      0.12      0.12      0.12
total                       70.6      71.51     71.55     71.66     71.66
==========================  ========  ========  ========  ========  ========

The logic's power fell by 0.24 mW with the repair buffers, but the clock
network's rose by 0.28 mW, though the tree has 29 fewer cells. Between trials
e37 and e38, whose flows differ only in the spare flops' tied scan inputs, the
clock network's power moved by 0.15 mW (7.02 and 7.17 mW), more than any
change tried for it: leaf splits' feeds left small (e35) and register clock
leaves aimed at 138 ps (e39) moved the total by under 0.01 mW. The rise was
not traced further. The target of 71.0 mW is missed (power_recovery in
signoff/pending).

===========================  ==========  ==========  ==========  ==========  ==========  ==========
Sign-off figure              1.1 base    1.2 base    1.2 sat     1.3 base    1.3 sat     1.3 m1
===========================  ==========  ==========  ==========  ==========  ==========  ==========
setup, func, ss (ns)         +1.504      +1.645      +0.622      +0.675      +0.620      +0.617
hold, ff (ns)                +0.039      +0.111      +0.109      +0.093      +0.091      +0.092
setup, shift, ss (ns)        +17.962     +17.846     +17.833     +17.336     +17.329     +17.322
register clock pin, tt (ps)  125.6       134.3       136.6       135.4       135.4       135.4
port skew, core_clk, ss      0.231       0.273       0.269       0.177       0.347       0.350
cell area (um2)              437,493     485,467     488,009     455,305     457,774     457,774
ECO cells (limit 400)        -           -           353         -           365         0
core_clk insertion, ss (ns)  5.578       6.244       6.277       6.110       6.124       6.133
core_clk skew, ss (ns)       0.985       1.493       1.520       1.318       1.317       1.325
core_clk tree cells          1,283       1,475       1,475       1,457       1,457       1,457
===========================  ==========  ==========  ==========  ==========  ==========  ==========

Setup and hold fell toward the requirement, as release 1.3 allows where the
margin served no later stage. The base's setup fell by 0.97 ns, since every
path outside the saturating change is repaired to 0.3, 0.2 and 0.2 ns in
place of 1.5, 1.5 and 1.6 ns; its worst path is now the read data register's
(0.2 ns of margin on top). The saturating revision's setup is the same as in
release 1.2, the margins on its endpoints having kept what its ECO takes.
Hold fell by 0.018 ns, with a margin of 0.10 ns in place of 0.12 ns and no
end padded beyond it. Port skew on the base is 0.177 ns at ss in shift mode
(0.071 and 0.058 ns at tt and ff; the functional figures are 0.151, 0.064 and
0.048 ns). On the saturating revision the flag flop of bank 0, reset from
core_rst_n and added to a frozen leaf, reads 0.347 ns early in shift mode
(0.269 ns in release 1.2), within sign-off's 1.5 ns for that mode; the
release's port-skew target is the base's. Metal revision 1 used 57 spares and
routed 68 nets again (57 and 70 in release 1.2).

Release run
-----------

We ran ``make signoff THREADS=4`` twice, each in a fresh clone with ``build/``
linked to an empty cache folder and nothing else running on the machine; the
thread count is that of every trial.

The first, of commit 9d6c461 (the layouts of e37, s37 and m38), rebuilt the
three layouts and stopped in the base's sign-off when the disk filled with the
trials' build folders. Its clone also lay where the sign-off command finds no
locked limits (lock not applicable). CI on that commit then failed its flow
check on the spare flops' open scan inputs (review row R10-6), which trial e38
mended.

The second, of commit 813c894, rebuilt all three layouts, each equal in every
line of its final DEF to its trial (e38, s38, m39), and ended with exit 0
after 91 minutes:

* SIGNOFF PASS in the release run of the base (30 checks), the saturating
  revision (31) and metal revision 1 (31), each with the locked limits
  compared and the record held (runs/excerpts/r15_release_base.txt,
  r15_release_saturating.txt, r15_release_metal1.txt).
* The project's checks and their bad-input cases, both bank proofs and their
  failing case, the counter run, the spare check and its case, the
  equivalence of all three final netlists with their RTL (7 s each) and its
  spoiled case, the layer comparison (only mcon, met1 to met4 and via to via3
  differ) and its case, metal revision 1's checks and bench, and make clocks
  on all three layouts, with the core_clk targets open as pending
  (runs/excerpts/r15_release_checks.txt).
* The port traces of the base and saturating netlists equal release 1.0's RTL
  on the workload (69,615 cycles) and hazard (60,132 cycles) runs, and metal
  revision 1's equal the saturating revision's RTL on the same runs, the ID
  read aside.

``make handoff THREADS=4`` in the clone of the second release run wrote the
views of all three layouts and read each back with another tool, in 9
minutes: VIEWS CHECK PASS on the base, the saturating revision and metal
revision 1. The readings, in ns:

==============================  ===========  ===========  ===========
Reading                         Base         Saturating   Metal 1
==============================  ===========  ===========  ===========
model, setup at ss              +7.727       +7.732       +7.732
model, hold at ff               +0.170       +0.171       +0.171
flat func, setup at ss          +0.528       +0.469       +0.469
flat func, hold at ff           +0.103       +0.101       +0.099
flat shift, setup at ss         +17.410      +17.397      +17.388
==============================  ===========  ===========  ===========

The flat readings use the flow's own extraction and lie below sign-off's
(+0.675, +0.620 and +0.617 ns setup) on the core clock, as in releases 1.1 and
1.2.

What was not run or stays open
------------------------------

* The tree targets of release 1.3 (1,323 cells, 5.578 ns and 0.985 ns at ss)
  and its power target (71.0 mW) are missed, each after three attempts, and
  stand in signoff/pending (tree_recovery, power_recovery). So do release
  1.0's tree targets (3.5 ns, 0.5 ns, fewer than 1,297 cells).
* The clock network's power rose by 0.28 mW from release 1.2 with fewer tree
  cells, and the scan_en and test_mode trees took 121 more slew buffers; neither
  was traced.
* The saturating revision's port skew reads 0.347 ns in shift mode, from its
  bank 0 flag flop on a frozen leaf; the release's port-skew target is the
  base's, and sign-off's limit in that mode is 1.5 ns.
* The trials' slack and power figures are those of sign-off's --only runs;
  only e30 and the release runs ran every check.
* No capture-mode timing is run: the specification states the test protocol
  (one clock pin a pulse) instead (review row R9-6).
