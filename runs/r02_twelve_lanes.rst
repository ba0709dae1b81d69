Twelve lanes, placement and first route
=======================================

LANES was set to 12 after record r01. Synthesis now gives 25,288 cells (7,349
registers). That is still about 32% below the planned 37,000 cells, because the
lanes came out at about 465 cells each against the plan's 1,100, and the stores
and pipelines are smaller than estimated. No logic was added to reach the
planned size. The specification's size is corrected to the measured count.

The die became 3430.2 x 2143.9 um (1.6000:1), utilization 45.3% at placement
(cells 358,387 um2, taps 70,251 um2, macros 2,751,559 um2, core 7,019,462 um2).
The floorplan check passed, with six chains of 1,225 flops (one of 1,224).

Placed timing at ss_100C_1v60 (report ``3_4_place.rpt``)::

    func_ss_100C_1v60    core_clk           1.436      0.000
    func_ss_100C_1v60    fs_clk             3.288      0.000
    func_ss_100C_1v60    reg_clk           17.602      0.000
    shift_ff_n40C_1v95   asynchronous      -0.124     -0.374   (hold)

The worst core_clk path now runs from the photon stage's weight factors in the
middle of the central channel to the weight multiplier of bank 2. The extra
four lanes cost 2 ns of slack on the correlator paths, which are no longer the
worst.

The placer gathers the logic between and above the two lower SRAMs rather than
in the west-to-east order of the plan (front end at the pixel pins). Timing is
met with that placement and the pixel paths have 6 ns of slack, so the order is
left to the placer for now and the correlator gets no density limit of its own.

The clock tree, routing and GDS steps then ran end to end in about 70 s. The
router finished with 0 violations and antenna repair found none. Sign-off
figures of this layout are in record r03.
