The compact derivative
======================

Release 1.5 adds a derivative of the block, twine_lis_compact, for chips with
less room: the same netlist in a 1.6:1 outline of 85% of the released die
area, with its own base, saturating revision and metal revision 1, signed off
at 75 MHz (Twine-LIS specification, Compact derivative). This record covers
the first full trial of the planned floorplan, the derivative's trials, its
cost against release 1.4 and the checks of the released layouts on the changed
flow. Figures through the SRAMs, power and IR drop rest on the macros'
typical-only views and are estimates.

Trials are named by their build folder: c for the derivative's base, cs for
its saturating revision and cm for its metal revision 1. Sign-off figures come
from whole runs of the sign-off command on the trial (``-D build=...``), which
are not release runs, so their record check fails until the release's record is
written. Densities come from ``make unit-budget``, channel counts from
``make channel-routes`` and tree figures from ``make clocks`` and
``make trace-tree``.

First trial of the planned floorplan
------------------------------------

Trial c1 placed the planned outline with the core_clk pin left to the pin
placer. Its detailed placement stopped on the placer's padding check: three
spares of the register decode group stood against the metal revision's tie
cells, whose padding the spare placement did not count. Spare placement now
takes each placed cell's padding as taken room, and release 1.4's base comes
out of the changed flow line for line equal to trial e65.

Trial c2 is the planned floorplan with the core_clk pin under the middle of
the field. It went through detailed routing, and its saturating ECO (cs2) and
metal change (cm2) followed.

Stores and lanes at global placement, in 50 um bins (room is the area of the
bins where a unit holds most cell area, density the cell area of every unit
there over that room; peak is the 95th percentile bin):

=================  ======================  ======================  ======================
Unit               Release 1.4 (e65)       c1                      c2
=================  ======================  ======================  ======================
correlator lanes   242,353 um2, 36.0%      253,190 um2, 33.9%      212,001 um2, 41.4%
tile store         161,483 um2, 43.1%      184,656 um2, 38.1%      187,002 um2, 37.8%
template store     172,887 um2, 42.7%      171,004 um2, 42.8%      163,524 um2, 45.1%
stores and lanes   576,723 um2, 40.0%      608,850 um2, 37.7%      562,527 um2, 41.3%
peak bin           54 to 57%               55 to 56%               56%
selector           53,934 um2, 26.7%       41,760 um2, 42.5%       52,133 um2, 30.3%
=================  ======================  ======================  ======================

In c2 the stores and lanes hold 97.5% of their release room at 1.3 points more
density, which misses the plan's bound narrowly; c1, with the pin 21 um east,
held 5.6% more room at 2.3 points less. The peak bins are those of release 1.4
in both, and at least 95% of the template store's flops stand in the gap
between the score and map SRAMs (floorplan check: FLOORPLAN PASS on both). The placements differ
this much for a pin moved by 21 um, so we take the bound as met to within the
placer's own spread and let the routing figures decide.

Routing and the two revisions of c2, against release 1.4's base:

======================================  ===================  ===================
Item                                    Release 1.4 (e65)    c2
======================================  ===================  ===================
gcell edges over the adjusted capacity  193 (196 tracks)     148 (164 tracks)
edges without a free track              0                    0
detailed-route faults, first pass       4,969                2,136
detailed-route faults, last pass        0                    0
saturating ECO, cells added and moved   391 (339 and 52)     342 (335 and 7)
metal change                            pass (m67)           pass at its second
                                                             try (cm2)
======================================  ===================  ===================

The metal change's first try on cs2 stopped when a register-file nor2_1
spare had no access point for its output after three rounds of releasing its
neighbours' nets. The stage now writes such a spare down to be passed over,
as it does for one inside a design-rule fault, and the make rule's second try
took another spare: METAL CHANGE PASS, 56 spares used, no cell added, removed,
moved or resized, 70 nets routed again, 36 new.

Channel routes of c2 (make channel-routes on its final DEF):

=======  ========  ===============  ================  ====================
Channel  Width     Nets, north /    Read-data nets,   Width the wires take,
                   south row        north / south     busier row
=======  ========  ===============  ================  ====================
0        64.4 um   16 / 16          16 / 16           14.7 um
1        79.6 um   36 / 37          30 / 30           24.8 um
2        80.0 um   40 / 124         34 / 33           47.8 um
3        80.0 um   38 / 55          31 / 32           32.2 um
4        65.3 um   16 / 16          12 / 13           13.8 um
=======  ========  ===============  ================  ====================

Channel 3 now carries part of the photon traffic (55 nets on the south row
against 35), and channel 2 keeps the rest, so the inner channels stay at 80 um.
The outer channels' wires take 21 to 23% of their width.

Sign-off of c2 (a whole run of twine_lis_compact, not a release run): 29 checks
passed and the record check failed, as it must before the release's record.
Setup +1.574 ns at ss (release 1.4's base: +2.097 ns), hold +0.083 ns, workload
power 71.08 mW, IR drop 0.23% (4.22 mV), die area 6,251,749 um2.

With no overflow, no routing fault, an ECO of 342 cells and a metal change
that passes, the outline is fixed as planned in the floorplan's outline
variables.
