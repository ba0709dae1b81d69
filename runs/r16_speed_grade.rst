The 85 MHz speed grade
======================

Release 1.4 closes the three layouts (base, saturating revision, metal
revision 1) at an 85 MHz core clock and signs each off at 75 MHz against the
requirements and at 85 MHz against the grade (Twine-LIS specification, Speed
grades). This record covers the trace of release 1.3's layouts at 11.765 ns,
the fixes, the trials, and the release. Figures through the SRAMs, power and
IR drop rest on the macros' typical-only views and are estimates.

Trials are named by their build folder. Slack figures are sign-off's readings
of its slack check alone (``signoff run ... --only``) with the configuration
named; group tables come from ``make trace-groups`` on that run's folder, and
path parts from ``make trace-split``.

Trace of release 1.3 at 11.765 ns
---------------------------------

Release 1.3's layouts (trials e38, s38, m39, equal to the release) timed with
the 85 MHz configurations, each in a run of its own (twine_lis_85,
twine_lis_85-sat and twine_lis_85-sat-m1, ``--only slack``). Whole-layout
figures: base -0.893 ns (34 ends miss), saturating revision -0.948 ns (211),
metal revision 1 -0.951 ns (213); hold +0.093, +0.091 and +0.092 ns.

Worst setup slack at ss by group (ns). The accumulate loop holds the sum
registers and the flag flops, the address group every other macro pin, and
the read data group the banks' remaining registers.

==================================  ========  ===========  ===========
Group                               Base      Saturating   Metal rev 1
==================================  ========  ===========  ===========
bank 0 accumulate loop              0.961     0.030        0.021
bank 0 SRAM write data              0.356     -0.942       -0.951
bank 0 SRAM address and controls    3.975     4.182        4.174
bank 0 read data and issue          0.558     0.557        0.557
bank 1 accumulate loop              1.591     0.174        0.171
bank 1 SRAM write data              0.463     -0.801       -0.812
bank 1 SRAM address and controls    5.477     5.450        5.447
bank 1 read data and issue          1.077     1.077        1.077
bank 2 accumulate loop              1.401     0.492        0.494
bank 2 SRAM write data              1.256     0.325        0.325
bank 2 SRAM address and controls    5.738     5.718        5.717
bank 2 read data and issue          1.127     1.122        1.122
bank 3 accumulate loop              0.902     0.054        0.055
bank 3 SRAM write data              0.614     -0.312       -0.310
bank 3 SRAM address and controls    4.580     4.557        4.556
bank 3 read data and issue          0.642     0.633        0.633
register read path                  -0.893    -0.948       -0.948
register file and port, other       3.251     3.197        3.188
correlator lanes                    -0.638    -0.632       -0.639
selector and refinement             0.888     0.882        0.882
histogram                           1.157     1.140        1.137
extractor and photon stage          0.719     0.684        0.681
front end                           0.403     0.411        0.414
tile and template stores            0.244     0.244        0.244
readout and stack stream            1.424     1.427        1.420
pass-through (fs_clk)               5.859     5.828        5.826
ports                               0.376     0.384        0.386
==================================  ========  ===========  ===========

Three groups fail: the write data of banks 0, 1 and 3 on the two revisions,
the register read path and the correlator lanes on all three.

The worst path of each failing group, split into its parts (ns, ss; the
capture latency is the capture clock's arrival less one period):

===============================  ===============  ===============  ===============
Part                             Bank 0 write     Register read    Lanes
                                 data (s38)       (e38)            (e38)
===============================  ===============  ===============  ===============
launch latency                   5.901            5.888            6.008
capture latency                  4.839            5.266            5.135
pessimism removed                0.118            0.389            0.118
net skew loss                    0.944            0.233            0.755
clock to output                  0.806            0.690            0.886
fan-out buffers                  1.453 (select)   2.386 (address)  2.124 (row bus)
logic                            6.089 (add to    1.394 (decode),  7.800 (adder
                                 bit 17), 1.680   4.499 (read mux) tree, nine
                                 (clamp)                           full adders)
select wire and buffers          1.230 (to din0)  2.618 (select)   -
setup and uncertainty            0.103 + 0.400    0.439 + 0.400    0.437 + 0.400
slack                            -0.942           -0.893           -0.638
===============================  ===============  ===============  ===============

* Bank 0's write data. The SRAM write gate stood beside the macro as a sink of
  its own, and the write clock reached the macro 1.06 ns before the bank
  register that launched the data. The add was built as a ripple: two
  full-adder cells (0.73 and 0.78 ns) and a chain of nand2 and o21ai stages to
  bit 17. The clamp's overflow test on bit 17 (an or2b_2 of 0.86 ns with the
  fan-out to 32 bits behind it) took 1.68 ns.
* The register read path. The access address fans out across the logic region
  through ten repair buffers, the decode takes three AND levels, and each
  decoded select runs again through six buffers to the far read mux, whose
  or4_1 alone takes 1.30 ns. Skew costs 0.23 ns.
* The lanes. The template store's row register sits behind the store's read
  gate, 0.87 ns later than the lane's gate, and the lane's adder tree is a
  ripple of full-adder cells, 0.9 to 1.2 ns each.
* Synthesis had built all three at 75 MHz for an estimate of the layout with
  no skew, short wires and a shallow tree, under which everything met with
  time to spare (release 1.3's synthesis log: the latest path a bank's weight
  register, and a build for speed would have had some 3.5 ns more). Given
  11.765 ns alone, with the same estimate, it still named a bank's write data
  as its latest path and met it with 0.19 ns.

Metal revision 1's clear and strobe paths (metal_eco.nets.txt of m39, the
worst setup slack of the paths through each new net's driver in the flow's
timer at 13.333 ns; at 11.765 ns the same paths read 1.568 ns less):

=====================  ===============  ===============
Net                    13.333 ns        11.765 ns
=====================  ===============  ===============
strobe (write_status)  3.708            2.140
clear of bank 0        4.380            2.812
clear of bank 1        3.708            2.140
clear of bank 2        4.434            2.866
clear of bank 3        3.818            2.250
=====================  ===============  ===============

Each reads over the 1.57 ns that the metal stage must keep at 13.333 ns.

Fixes
-----

Each failing group was fixed at the cause that the trace shows; the base RTL
is unchanged, and so is the saturating patch.

* Repairs aimed at 11.765 ns. The layout flow takes the core_clk period from
  the SDC's variable, which it sets to 11.765 ns, so the repairs of the tree,
  routing and ECO stages size, swap and rebuild logic for the grade with the
  margins of release 1.3. On release 1.3's netlist this alone closed the
  register read path (+1.037 ns) and the lanes (+0.529 ns) on the base (trial
  e65): the trace had asked for sizing, placement and the registers' leaves
  first, and no RTL change was needed.
* Clock leaves (flow/cts.tcl). Each accumulator SRAM's write gate takes its
  clock from the leaf of its bank's sum registers, and the branch that fed it
  alone is removed. The write clock then follows the launching registers
  through the gate's own delay: on the saturating layout the net skew of
  bank 0's worst write data path fell from 0.944 to 0.298 ns. No tree target
  changes; the clock-path slew and register clock-pin limits hold (sign-off's
  clocks check, make clocks).
* The ECO stage of the base (flow/eco.tcl). In trial e40 its last slew rounds
  split a template-store gate's root net three times in series behind the
  hold repair: 1.0 ns more clock on that word's registers, hold -0.16 ns at
  sign-off, and the root still at 0.47 ns. A split of a gate's root net now
  clones its buffer beside it where the gate feeds nothing else; the last
  rounds judge clock nets at their own 0.45 ns, run while the count falls (up
  to five), and hold is repaired again behind them when they changed a clock
  net.
* Synthesis stays at 75 MHz (Makefile, SYNTH_CORE_CLK_PERIOD). Synthesis
  built for 11.765 ns, first with the block's wires, tree depth and skew as
  the estimate's figures and path margins on the saturating change's
  endpoints (trials e40 to e44), built the adds as carry networks and closed
  the banks with 3 ns to spare, but its netlist drew the template store south
  round the map SRAM's corner in placement. There its write-data nets crossed
  the register port's spare groups, and metal revision 1 kept shorts there or
  routed neighbours into 2.3 ns of slew (trials m42 to m47), and the
  floorplan check failed (295 of 1,632 flops north against 95%). Without the
  figures, or without the read margin, the store still went south (e60 to
  e63: 0 to 896 north). Regions that held the store north (e46, e52, e59,
  e64) overflowed the routing beside the SRAM or left thousands of routing
  faults, and regions that held the register file south left the store
  partly south (e53 to e55) or a routing fault at the SRAM's edge with 1,100
  antenna violations behind it (e51). Release 1.3's netlist keeps the store
  north, and the flow closes the grade on it.
* The saturating patch stays release 1.3's. On the base of the 85 MHz
  synthesis its ECO took 402 cells (trial s42); an overflow test on the top
  bits (two register bits in place of thirty, the same function for a weight
  below 2^17) took 350 (s43), and went with that synthesis. On release 1.3's
  netlist the ripple reaches bit 17 half-way, and the patch of release 1.3
  took 391 cells (trial s67: 339 added, 52 moved).
* Metal revision 1 (flow/metal_eco.tcl, eco/eco.mk). A try that leaves
  design-rule faults writes down the spares inside them, and the make rule
  runs the stage again, passing them over (the whole kind in that group for
  logic cells), at most four tries. It let trial m47 pass on a layout with
  the template store south, but with slow clears, and it is not used by the
  release layouts: m67 passed at its first try.
* Change margins. Measured again at 11.765 ns (sign-off, e65 against s67),
  the ECO took up to 1.21 ns on the loops, 1.19 ns on the write data and
  0.14 ns on the register read path, and the flow read the write data 0.04 ns
  below sign-off. The need of 1.25, 1.23 and 0.18 ns lies inside the 1.45 and
  0.2 ns kept, so no margin was added. Raised to the larger needs of the
  85 MHz synthesis (1.95 and 1.7 ns, trial e44), the margins changed the tree
  stage's repairs and nothing that the ECO uses, and e44's last slew rounds
  then built nine buffers in series on one frame-control net (-1.70 ns at
  sign-off).

Trials
------

Sign-off's slack check at 11.765 ns (twine_lis_85 and its revisions) unless
marked; "north" counts the template store's 1,632 flops north of the map SRAM
at placement, against the floorplan check's 95%.

=====  ==================================================  =========  ==========================
Trial  Change                                              North      Result
=====  ==================================================  =========  ==========================
e40    synthesis at 85 MHz with figures and margins,       295        setup +0.181, hold -0.164
       write gates on their banks' leaves
s40    saturating ECO on e40                               -          stopped: base slew faults
e41    e40 with larger figures and margins                 -          padding check at placement
e42    e40 with the ECO stage's clone and last rounds      295        setup +0.218, hold +0.067
s42    saturating ECO on e42                               -          +0.290, 402 cells
s43    s42 with the overflow test on the top bits          -          +0.297, 350 cells
m42    metal revision 1 on s42                             -          design rules not closed
m43    metal revision 1 on s43                             -          design rules not closed
m44    m43 with tries that pass spares over                -          three tries, not closed
m45    m44 passing over the whole kind in a group          -          out of buf_8 in a group
m46    m45 with a third group for the clears               -          antenna round faults
m47    m46 with the antenna round's faults passed over     -          passed at try 4; clears
                                                                      -0.975 ns, 2.3 ns slew
e44    e42 with change margins of 1.95 and 1.7 ns          -          setup -1.703 (chain)
s44    saturating ECO on e44                               -          stopped in the read join
e45    e42's flow from scratch                             295        equal to e42
e46    e45 with the template store's flops in a region     1,632      global route overflow
e47    e45 with the placer's register spreading off        295        placement equal to e45
e49    e45 without timing-driven global placement          287        (placement only)
e50    e45 with the timing weights halved                  297        (placement only)
e51    e45 with the register file in a region              1,632      a routing fault at the map
                                                                      SRAM, 1,100 antennas left
s51    saturating ECO on e51                               -          out of spare diodes
e52    template store kept as a module, in a region        1,632      17,533 routing faults
e53    register file region west of the map SRAM           1,265      (placement only)
e54    register file region under the map SRAM             731        (placement only)
e55    register file region in an L round the SRAM         1,094      shorts in the ECO stage
e56    e51 with a second detailed route                    1,632      the fault stays
e58    e55 with the template store's region                -          padding check at placement
e59    e58 with a wider template store region              1,632      global route overflow
e60    synthesis at 85 MHz without the read margin         5          (placement only)
e61    e60 with a read margin of 0.5 ns                    0          (placement only)
e62    synthesis at 85 MHz without figures                 896        (placement only)
e63    e62 with a margin on the lanes                      820        (placement only)
e64    e52 with a region 500 um wide                       1,632      2,335 routing faults
e65    synthesis at 75 MHz (release 1.3's netlist),        1,632      setup +0.529, hold +0.065
       flow at 85 MHz
s67    saturating ECO on e65, release 1.3's patch          -          +0.380, 391 cells
m67    metal revision 1 on s67                             -          +0.382, 47 spares, 0 cells
e68    e65's flow from scratch                             1,632      equal to e65
=====  ==================================================  =========  ==========================

Trial e65 and its revisions are the release flow; their sign-off records
(``--record``) are those of the release.

Cost against release 1.3
------------------------

Cells by kind on the final layouts (flow/cell_kinds.py; area in um2, taps,
fill and decap aside):

==========================  ================  ================  ================
Kind                        1.3 base (e38)    1.4 base (e65)    1.4 saturating
==========================  ================  ================  ================
clock network               1,474 / 27,599    1,508 / 27,324    1,508 / 27,324
registers                   7,353 / 201,319   7,353 / 202,514   7,357 / 202,639
logic                       17,549 / 144,353  17,765 / 149,188  17,974 / 150,680
repair buffers, hold        107 / 537         76 / 395          76 / 395
repair buffers, slew        3,352 / 25,821    3,332 / 26,138    3,445 / 27,020
repair buffers, other       8,295 / 50,396    8,301 / 53,364    8,295 / 53,899
spare cells                 688 / 5,280       688 / 5,280       688 / 5,280
==========================  ================  ================  ================

Sign-off's cell area: 455,305 um2 (release 1.3 base) and 464,203 um2
(release 1.4 base), 467,240 um2 on both revisions of release 1.4. Metal
revision 1 has the saturating revision's cells. The clock network counts the
clock gates and every buffer on a clock net, the ECO stage's splits
included; make clocks counts the core_clk tree alone (1,471 cells against
1,457).

Workload power by group (mW, tt, flow/power_groups.py on sign-off's power of
each instance; the SRAMs' 5 mW each included; estimates):

==================  =============  =============  =============
Group               1.3, 75 MHz    1.4, 75 MHz    1.4, 85 MHz
==================  =============  =============  =============
macros              53.68          53.68          54.15
clock network       7.17           6.94           7.75
registers           4.54           4.53           5.00
logic               6.04           6.03           6.22
spare cells         0.12           0.12           0.14
total               71.55          71.31          73.25
==================  =============  =============  =============

Release 1.3's layouts were not run for power at 85 MHz. The saturating
revision and metal revision 1 draw 71.43 and 71.44 mW at 75 MHz, and 73.38
and 73.39 mW at 85 MHz.

Clock figures of the base (make clocks at ss unless marked; port skew from
sign-off's clocks check, the same at both grades):

==================================  ==============  ==============
Figure                              Release 1.3     Release 1.4
==================================  ==============  ==============
core_clk tree cells, levels         1,457, 18       1,471, 18
core_clk insertion, ss              4.792 - 6.110   4.752 - 5.995
core_clk skew, ss                   1.318           1.242
core_clk insertion, tt              2.595 - 3.330   2.600 - 3.286
core_clk insertion, ff              1.716 - 2.190   1.710 - 2.170
fs_clk insertion, ss                2.228 - 2.527   2.431 - 2.745
reg_clk insertion, ss               0.634 - 0.717   0.644 - 0.730
port register skew, func, ss        0.151           0.188
port register skew, shift, ss       0.177           0.203
register clock-pin slew at tt, ps   135.4           134.5
worst clock-path slew at ss         0.386           0.302
==================================  ==============  ==============

Release
-------

One ``make signoff THREADS=4`` in a fresh clone of commit 9f0aa38 under the
project's parent folder, with ``build/`` linked to an empty cache folder and
nothing else running, ended with exit 0 after 159 minutes
(9,553 s).

* Each layout equals its trial line for line in its final DEF: the base e65,
  the saturating revision s67 and metal revision 1 m67. Metal revision 1
  passed at its first try (METAL CHANGE PASS, 47 spares, no cell added,
  removed, moved or resized).
* Release runs of the sign-off command, each with the lock compared and the
  record held (excerpts in runs/excerpts/r16_release_*.txt):

  ======================  ========  ======  ==========  ========  ========
  Configuration           Verdict   Checks  Setup (ns)  Hold      Power
  ======================  ========  ======  ==========  ========  ========
  twine_lis               PASS      30      +2.097      +0.065    71.31
  twine_lis_85            PASS      30      +0.529      +0.065    73.25
  twine_lis-sat           PASS      31      +1.948      +0.060    71.43
  twine_lis_85-sat        PASS      31      +0.380      +0.060    73.38
  twine_lis-sat-m1        PASS      31      +1.950      +0.060    71.44
  twine_lis_85-sat-m1     PASS      31      +0.382      +0.060    73.39
  ======================  ========  ======  ==========  ========  ========

  IR drop 0.27% (4.84 mV) at 75 MHz and 0.27% (4.93 mV) at 85 MHz on the
  base; the saturating ECO 391 cells (339 added, 52 moved).
* Metal revision 1's clear and strobe paths (metal_eco.nets.txt of the
  release layout, the flow's timer at 11.765 ns; at 13.333 ns the same paths
  read 1.568 ns more), each over the 1.57 ns that R11-3 asks at 13.333 ns:

  =====================  ==========  ==========
  Net                    11.765 ns   13.333 ns
  =====================  ==========  ==========
  strobe (write_status)  3.147       4.715
  clear of bank 0        3.739       5.307
  clear of bank 1        3.592       5.160
  clear of bank 2        3.935       5.503
  clear of bank 3        3.147       4.715
  =====================  ==========  ==========

* The project's checks (runs/excerpts/r16_release_checks.txt): scan shift
  through all six chains, the four-state reset run, port traces of each final
  netlist against release 1.0's RTL on the workload and hazard runs (69,615
  and 60,132 cycles, equal but for the ID read), layout targets, the bank
  proof on both revisions with its failing case, the counter wrap run, the
  spare check with its case, equivalence of all three final netlists with
  their RTL (eqcheck, EQUIVALENT) with its case, the GDS layer comparison
  (only mcon, met1 to met4 and via to via3 differ) with its case, the clock
  reports of all three layouts (the core_clk targets open as pending, the
  register clock-pin and clock-path slew limits met) with their case, and
  metal revision 1's own checks. Every bad-input case failed as it must.
* ``make handoff`` in the clone: VIEWS CHECK PASS on all three layouts in 12
  minutes, each with twine_lis.func_75mhz.sdc, twine_lis.func_85mhz.sdc and
  twine_lis.shift.sdc read back alone at every corner.
