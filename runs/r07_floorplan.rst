Floorplan by the data flow
==========================

The floorplan script placed the score SRAM 150 um west and the map SRAM 150 um
east of the middle vertical channel (x = 882 to 1,566 um and 1,866 to
2,346 um), against the order that the specification gives. The placer then
gathered nearly all the logic of the logic region around those two macros. The
mean place of the front end's cells lay 1,544 um from the pixel pins, and the
west and east thirds of the logic region were empty. Neither the density limit
for the stores and lanes nor any room for the saturating change was applied.

We compared two arrangements, placed from the same synthesized netlist (25,378
cells) in the same outline:

* present: the macro places above, with no region and no padding,
* data flow: the map SRAM centred under the middle channel (x = 1,476 to
  1,955 um), the score SRAM 150 um west of it (x = 643 to 1,326 um), the front
  end's registers held in a region 250 um wide and 500 um high at the west
  edge, level with the pixel pins, and four free sites kept on each side of
  every bit of each bank's sum register during placement.

The comparison ran twice. The first pair used the constraints and clock tree
script of commit 9b7871c, with one placement each, and both went to GDS and
through sign-off's slack, electrical and clocks groups. The constraints then
changed (SRAM pin slew held to 0.5 ns, no shift-mode hold checks into unused D
pins across clocks), so we placed both arrangements again on them with three
seeds of global placement each, took all six to GDS, and ran the same sign-off
groups on the first seed of each. The figures below are from that second set
unless they say otherwise.

Decision
--------

We keep the data flow arrangement. The numbers that decided it are those of
the routed layouts:

* sign-off setup slack +1.397 ns against +0.582 ns (and +1.254 against
  +0.853 ns in the first pair), with hold +0.081 against +0.085 ns,
* the core clock's routed worst slack on the flow's timer, better in two of
  three seeds (mean +0.91 ns against +0.48 ns).

The routed worst path of both arrangements is the register block's read mux
(u_regfile.access_addr to u_regfile.rdata_hold), which gathers status from
across the logic region, and the arrangement moves its slack by up to 0.9 ns.

The placement estimates point the other way, and we record them as the cost.
The present arrangement's placed core clock slack is +3.52 to +3.60 ns against
+2.72 to +3.32 ns, and its first pass of global routing is 7,939 to 9,401
tracks short against 9,349 to 11,395. The placed worst paths of the data flow
arrangement are full-adder chains inside a lane (9.7 ns of cells on short
wires), whose slack follows the sizing of each draw more than the floorplan.
In two of the three data flow draws the trial global route at placement could
only finish by taking the upper layers off their tracks, which none of the
present draws needed there (the routing step itself did so for five of the six
layouts). Routed wire is 1.9% longer on average. Every layout of both
arrangements routed with no violation, and global routing ended without
overflow in each.

The one-cycle relations of the requirements come out the same within the
spread of the seeds (tables below), and so does the room for the saturating
change.

Variants tried and dropped
--------------------------

These ran on the first set of constraints, all with the data flow macros:

* A region that held the stores' and lanes' 4,520 named registers between the
  front end and the east edge of the score SRAM. Their unnamed logic stayed
  toward the middle, so HPWL rose from 2.18 to 4.14 m and global routing ended
  109,857 tracks short.
* A partial placement blockage over the stores and lanes, at 70% and at 85% of
  the sites. It lowered their density (90th percentile of 50 um bins 0.40 and
  0.45 against 0.49) but lengthened the global route by 8.7% and 3.6%, with no
  gain in slack (3.567 and 3.589 ns against 3.582 ns). A soft partial blockage
  gives a DEF that the open tool refuses to read, and a hard one (tried with
  the region above) stopped detailed placement, so such a limit can only be
  made and removed inside global placement.
* One site of padding on every register of the stores (+1.7% wire, 21,896
  tracks short in the first pass) and a gap of 250 um between the SRAMs
  (+2.0% wire), each without a gain in slack.
* The data flow macros without the front end region. The placer drew the front
  end 1.4 mm east again, and the global route was 5% longer (3.574 against
  3.395 m).

The pins are placed by the unchanged pin step, with the same edges and ranges.
Given the new macro places, it leaves the 19 pixel pins where they were, moves
the pass-through pins by 12 um (median, 58 um at most) within their range and
moves 124 south pins along the south edge by 315 um (median, 710 um at most).
With the present pin positions forced instead (a scratch run on the first set
of constraints), the data flow arrangement gave a placed core clock slack of
3.582 ns, 3.460 m of global route and 20,058 tracks short in the first pass,
against 3.477 ns, 3.395 m and 19,420 with the pins re-placed.

Results
-------

Placement, flow report at ss_100C_1v60 on estimated wires (``3_4_place.rpt``,
seed 1, present and then data flow)::

    func_ss_100C_1v60    core_clk           3.548      0.000
    func_ss_100C_1v60    core_clk           3.316      0.000

Sign-off, worst setup of each routed layout::

    setup/func/ss_100C_1v60 0.58226 ns (at least 0), u_regfile.access_addr[0]$_DFFE_PP_/Q to u_regfile.rdata_hold[7]$_DFFE_PP_/D
    setup/func/ss_100C_1v60 1.3973 ns (at least 0), u_regfile.access_addr[0]$_DFFE_PP_/Q to u_regfile.rdata_hold[23]$_DFFE_PP_/D

=============================================  ======================  ======================
Figure (seeds 1, 2, 3)                         Present                 Data flow
=============================================  ======================  ======================
placed core_clk worst setup (ns)               3.548, 3.523, 3.602     3.316, 2.722, 2.733
placed fs_clk, reg_clk worst setup (seed 1)    3.281, 17.815           3.497, 18.061
placed setup TNS, every clock and seed         0                       0
placed shift-mode hold before the tree         -0.112                  -0.064
HPWL after global placement (seed 1)           2.292 m                 2.289 m
global route wire (m)                          3.520, 3.486, 3.529     3.478, 3.633, 3.520
global route, first pass short of (tracks)     7,939, 9,401, 8,248     11,395, 9,349, 9,818
global route, overflow at the end              0                       0
routed core_clk worst setup, flow (ns)         0.270, 0.704, 0.470     1.210, 0.476, 1.040
routed fs_clk, reg_clk, flow (seed 1)          2.542, 17.506           2.512, 17.664
routed core_clk worst hold, flow (ns)          0.107, 0.104, 0.100     0.102, 0.035, 0.080
routed wire (m)                                2.915, 2.860, 2.907     2.914, 3.060, 2.871
router violations                              0, 0, 0                 0, 0, 0
sign-off setup, func ss_100C_1v60 (seed 1)     +0.582 ns               +1.397 ns
sign-off hold, func ff_n40C_1v95 (seed 1)      +0.085 ns               +0.081 ns
sign-off clock skew, port register skew        0.602, 0.236 ns         0.490, 0.229 ns
sign-off clock-pin slew at tt                  133.0 ps                134.2 ps
front end to pixel pins (floorplan check)      1,908 um                309 um
=============================================  ======================  ======================

Sign-off figures come from ``signoff run --only slack,electrical,clocks`` on
each routed layout, which ended in SIGNOFF PARTIAL with all three groups
passed. The lines marked flow are the flow's own timer on the flow's extracted
wires, which reads 0.2 to 0.3 ns lower than sign-off on the core clock.

In the first pair (one draw each) the data flow arrangement was ahead on the
placed core clock (+3.477 against +3.192 ns), with the same global route wire
(3.395 against 3.392 m) and a larger first-pass shortfall (19,420 against
15,116 tracks), and ahead at sign-off (+1.254 against +0.853 ns, hold +0.103
against +0.080 ns).

The one-cycle relations, at ss_100C_1v60 on the flow's extracted wires (seeds
1, 2, 3):

============================================  ======================  ======================
Path                                          Present                 Data flow
============================================  ======================  ======================
accumulate loop, tightest bank (ns)           3.656, 3.068, 3.271     3.521, 3.349, 2.978
from the readout's acc_hold, worst (ns)       2.841, 2.404, 2.196     2.306, 2.037, 2.388
acc_hold to the four bank pipelines (seed 1)  5.451                   5.811
into the take decision (ns)                   4.641, 3.183, 3.730     3.567, 3.926, 4.214
============================================  ======================  ======================

The accumulate loop runs from the sum register through the forward select and
the 32-bit adder back to the sum register. The take decision takes write_hit
from the banks, the pacing counter and the FIFO space into u_readout.acc_hold,
which holds the extractor and all four bank pipelines in the next cycle. The
worst path from acc_hold ends in the extractor in seed 1 of both. At
placement (seed 1) the data flow figures were 4.110 ns for the tightest loop,
4.345 ns to the extractor, 8.577 ns to the bank pipelines and 5.540 ns into
the decision.

Room for the saturating change
------------------------------

The add stage of a bank is its sum register (u_bankN.sum_value) and the cells
that feed the register's D pins back to the registers before them (the forward
select and the 32-bit adder, 234 to 281 cells). Free sites and density are
counted in the union of 50 um squares around each of those cells. The floorplan
check counts the same within 50 um of the sum register's box alone. Figures are
for the data flow layout of seed 1 (the flow's own) after routing, before fill,
with the loop slack on extracted wires and, in brackets, at placement.

====  ==============  ==============  ==========  ======================
Bank  Add stage free  Add stage       Check free  Loop slack
      sites           density         sites       
====  ==============  ==============  ==========  ======================
0     100,352         16.5%           24,954      +4.139 ns (+4.371 ns)
1     39,822          26.2%           25,305      +3.610 ns (+4.343 ns)
2     29,273          33.3%           24,985      +3.521 ns (+4.110 ns)
3     84,420          21.3%           31,392      +3.880 ns (+4.153 ns)
====  ==============  ==============  ==========  ======================

The present layout had 28,513 to 93,194 free sites at 18 to 32% density. The
change needs at most 400 cells, so either layout has room beside every bank.

Floorplan check
---------------

The check now also holds the map SRAM under the middle channel, the score SRAM
at least 100 um west of it, the front end within 400 um of the pixel pins, and
at least 2,000 free sites at no more than 40% density within 50 um of each sum
register. It passes the data flow layout, placed and routed::

    floorplan: front end 309 um from the pixel pins; room beside the sum registers: bank 0 25659 sites 14%, bank 1 26372 sites 18%, bank 2 26229 sites 31%, bank 3 32285 sites 12%
    FLOORPLAN PASS: build/fp_head/3_4_place.def

It fails the present layout on the first two rules::

    FLOORPLAN FAIL: map SRAM is centred at x = 2104.3 um, not under the middle channel at 1714.4 um
    FLOORPLAN FAIL: front end lies 1908 um from the pixel pins, not within 400 um

tests/cases/spoil_placed_def.tcl moves the map SRAM 390 um east, the front end
1,200 um east and bank 0's sum register into its south macro. On that copy of a
passing placement each new rule fails, along with the keep-out rule::

    FLOORPLAN FAIL: map SRAM is centred at x = 2104.7 um, not under the middle channel at 1714.4 um
    FLOORPLAN FAIL: front end lies 1491 um from the pixel pins, not within 400 um
    FLOORPLAN FAIL: bank 0's sum register has 0 free sites and 100% density within 50 um

Pictures
--------

build/fp_headbase/twine_lis_placed.png and twine_lis_congestion.png show the
present placement (seed 1), and build/fp_head/ the same two for the data flow
placement. Both pairs are drawn by ``make picture`` from each run's placed DEF
and are not committed.

Not run
-------

* The whole sign-off of the data flow layout. Only the slack, electrical and
  clocks groups ran; placement, routing, antenna, power grid, IR drop, DRC and
  LVS were not judged by the sign-off command.
* Sign-off on seeds 2 and 3, which were judged on the flow's timer alone.
* The saturating change on the new routed database, and its sign-off.
* The equivalence job, ``make early`` and the project's own checks (scan shift,
  port traces, layout targets) on the new layout. ``make ci-flow`` passed on
  the first pair's layout (CHECK PASS: 3_2_global).
* The spoiled placement is not yet part of ``make check-cases``; it was run by
  hand.
* One variant (the 85% limit applied from the floorplan step) stopped in scan
  stitching with ``scan: u_reg_reset_sync.first_stage is followed by
  u_regport.u_ack_sync.first_stage in chain 3``. The stitch can put two first
  stages of synchronizers in a row on some placements. The kept layout is not
  affected, and the fault was not pursued.
* The add-stage, loop and hold-path figures come from a short measuring script
  run outside the flow, with the flow's timer and its extracted wires. It is
  not kept in the repository.
