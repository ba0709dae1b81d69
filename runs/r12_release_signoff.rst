Release sign-off of both revisions
==================================

We ran ``make signoff`` once, as a single command, in a fresh clone of commit
bbe87fa with ``build/`` linked to an empty cache folder. It built the base
revision to GDS, the saturating revision by its ECO on the base's final
database, ran a release run of the sign-off command on each, and then the
project's checks and proofs. It ended with exit 0 after 4,458 s (74 minutes):

=========================================  ==========  ===========
Step                                       Time        Result
=========================================  ==========  ===========
base, synthesis to GDS                     2 min 15 s  built
saturating, synthesis, ECO, fill, GDS      1 min 10 s  built
sign-off, base (--release)                 31 min      SIGNOFF PASS, 30 checks
sign-off, saturating (--release)           31 min      SIGNOFF PASS, 31 checks
project checks, proofs and counter run     9 min 30 s  all pass; every bad input fails
=========================================  ==========  ===========

The last lines of the two runs::

    SIGNOFF PASS twine_lis: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS twine_lis-sat: 31 passed; not applicable: rebuilt, levels, faults

Each check's line is in excerpts/r12_signoff_base.txt and
excerpts/r12_signoff_saturating.txt, and the project checks' lines in
excerpts/r12_project_checks.txt. The lock check compared the locked limits,
and the record check held both runs to runs/signoff.csv (17 and 16 figures),
which the whole runs of r11 and of the saturating ECO had written from the same
layouts. Both final DEFs are byte for byte those of those runs.

Figures
-------

===================================  ==============  ==============
Figure                               Base            Saturating
===================================  ==============  ==============
setup slack, worst (func, ss)        +1.397 ns       +0.317 ns
hold slack, worst (func, ff)         +0.081 ns       +0.047 ns
register clock-pin slew, tt          134.2 ps        140.4 ps
port register skew                   0.229 ns        0.255 ns
IR drop                              0.44%           0.44%
power on the workload                113.9 mW        114.0 mW
cells synthesized                    25,863          26,450
cells placed                         39,198          39,518
cells added and moved by the ECO     -               334 and 8
die area                             7,355,121 um2   7,355,121 um2
bench frame_cycles, photons          4160, 2048      4160, 2048
control mutants caught               95%             95%
scan chains                          5 x 1,225,      5 x 1,225,
                                     1 x 1,224       1 x 1,228
port traces against the frozen RTL   equal           equal
===================================  ==============  ==============

The port traces compare the final netlist of each revision with the frozen RTL
cycle for cycle: 69,615 cycles of the workload run and 60,132 of the hazard
run, equal on both.

The saturating revision's worst setup path runs from u_bank0.data_forward
through the forward select, the adder, the clamp and the write data mask to
the SRAM's data pins. Its worst hold path is a base path whose capturing flop
shares the clock leaf that bank 2's flag joined.

The project checks are make checks and check-cases on the base layout,
make sat-checks on the saturating one, make proof and proof-case, and make
counter-wrap.

The clock trees of the saturating layout, read by ``flow/clocks.tcl`` in one
session a corner on the same final database (excerpts/r12_saturating_clock_trees.txt),
keep the base's root, levels and 1,297 cells. Its worst register clock-pin slew
at tt is 140.4 ps, against 140.1 ps on the base, and its insertion and skew
differ from the base's by 5 ps at most.

Not run here: the hand-off views (``make handoff``, run record r10, on the same
layouts) and the lane runs (``make lanes``, r09). CI's checks (.ci/run: the
early sign-off, the equivalence job and the flow through global placement)
passed on a clean clone of commit 32c4d74, whose changes against bbe87fa are
documents and records only.
