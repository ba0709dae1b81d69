Two RTL mends and the six layouts again
=======================================

Two faults of the base RTL reach every layout, so this record covers their
mends, the tests that show them, and the base, saturating and metal
revision 1 layouts of both outlines built again from the mended RTL. Figures
through the SRAMs, power and IR drop rest on the macros' typical-only views and
are estimates.

Trials are named by their build folder, continuing the earlier series: e for
the released outline's base, s for its saturating revision, m for its metal
revision 1, and c, cs and cm for the compact derivative's.

The faults
----------

A template write could be lost across a core reset. The register file
registered tmpl_wr_en on the edge that raised ack_level, and the word's clock
gate took it one edge later, while the core reset clears tmpl_wr_en at once. A
core reset falling between those two edges lost a write whose reg_ack still
rose, 1.99 reg_clk cycles after the fall, and the template is the one state
that a core reset keeps. The word gates now open in the cycle of the access,
so the word lands on the edge that raises ack_level, as every other write
does.

The pixel stream was held four pixels late. pix_ready came from a count of
pixels in flight, and up to four taken pixels waited in a skid buffer behind
a stalled head. Each was judged only when it left the buffer, under RUN, the
frame settings and the stack clear of that cycle, so a hold of several
hundred cycles let a register write overtake pixels taken before it. The
front end now sets pix_ready for the pixel after those already taken, from the
judge stage's position plus the pixels ahead of it, and holds it when it would
complete a tile row that the correlator still needs or a map word while the
write register still holds a word that is not free. Release of rows and words
only grows until a later pixel is taken, so no pixel that is let in stalls,
and the buffer is a single judge stage two edges after the port. RUN reaches
that stage through two flops, so a RUN write acts after every pixel taken
before its edge, and STOPPED also waits for the intake to be empty.

Tests
-----

The bench's new run ``+test=hold_and_reset +period_ns=11.765`` (sign-off's
tenth bench run) holds three tests, each also runnable alone:

====================  =============================================  ===========================================
Test                  Checks                                         RTL before the mend
====================  =============================================  ===========================================
template_reset        240 template writes, core_rst_n falling 0.5    32 of 240 writes lost (first: ee75385d
                      to 2.75 ns after one of three reg_clk edges    read for 66a920a2)
                      after the request; every write reads its
                      new value
pixel_hold            holds begin only before a pixel that           holds before pixels 43 and 67, and before
                      completes a map word or tile row; frame B      x = 3 and 35
                      held before pixel 39, a frame after a drop
                      before pixel 63; 14 dense frames
hold_order            frame C held before pixel 63; a register       ACCEPT_COUNT 1, PHOTON_COUNT 81 after the
                      write 40 ns after D's pix_sof: D keeps its     clear, SHORT_COUNT 2
                      threshold, is stale to a clear, and is
                      dropped by RUN (SHORT_COUNT 3)
====================  =============================================  ===========================================

All three pass on the mended RTL, as do the nine earlier runs. The workload
(69,615 cycles) and hazard (60,132 cycles) port traces of the mended RTL equal
release 1.0's, and the four-state reset run passes (47,733 checks). Limits of
the tests: at core_clk 13.333 ns with reg_clk at 40 ns the sweep does not tell
the two RTLs apart, so the run is at 11.765 ns; the dense frames first hold in
frame 12 of 14; the monitor checks where a hold begins, not that it was
needed; and the bench's host never leaves a write unacknowledged.

Layouts
-------

Synthesis gives 24,478 cells (24,600 before). The first trials of both outlines
ran the flow as committed:

======  ====================================================  ================================
Trial   Change                                                Result
======  ====================================================  ================================
e67     base on the mended RTL                                ECO stage check +0.190 ns
                                                              (11.765 ns); s69 on it: 349
                                                              cells added, 15 moved
c10     compact base on the mended RTL                        ECO stage stops: -1.198 ns at
                                                              13.333 ns
e68     decap freed beside new and resized cells              +0.184 ns (11.765 ns)
c11     the same                                              +1.318 ns (13.333 ns)
s70     saturating ECO on e68                                 345 cells added, 11 moved
cs10    saturating ECO on c11                                 357 cells added, 3 moved
m70     metal change on s70                                   pass at the first try, 47 spares
cm16    metal change on cs10                                  fails all four tries
m71     metal change with its copy check on s70               pass at the first try, 47 spares
cm17    the same on cs10                                      pass at the third try, 45 spares
======  ====================================================  ================================

Trial c10 stopped at the ECO stage's setup check on the path from
u_regfile.cfg_photon_threshold[2] to u_frontend.head_photon, 1.4 mm from the
register file to the front end, with 25 slew buffers in series::

  load_slew21457/X (buf_4)   0.004 pF  0.174 ns   8.467
  load_slew21469/X (buf_4)   0.003 pF  0.170 ns   8.638
  ...
  _35820_/Y (nand2_1)                            18.976 data arrival
                                                 -1.198 slack (VIOLATED)

Traced round by round, the net had seven buffers along its route after the
stage's first repair. Each slew round then added buffers that the legalizer
placed far from their nets, one 312 um east of both ends of the net that it
served and a resized buf_6 moved 290 um, because decap fills the rows there: a
200 um window at x 1,200 to 1,400 um held 37,214 of its 40,000 um2 in macros,
logic, decap and taps. The ECO stage now frees the decap within 5 um of every
new or resized cell before each legalization, as its last rounds already did
beside violating nets. The first legalization of c11 freed 853 decap cells
beside 551 cells.

The metal change of cm16 tapped bank 0's write-data bit for its clear from the
buffered copy nearest the spare NAND, the copy that feeds bit 4 of every
template word, which went from near its limit to 0.65 ns at ss. Each try then
passed over the spares on that net until no nand2_1 was left. A clear or
strobe input now leaves a copy that the tap would take over 0.43 ns, the flag
gates' test, and falls back to the nearest copy only if every copy fails it.

Checks on the trials
--------------------

* make checks, sat-checks and m1-checks on e68, s70 and m71: scan shift
  through the six chains (1,230 flops in four, 1,229 in two; chain 5 of the
  saturating revision 1,233 with the flags), the four-state reset run, the
  port traces of each final netlist against release 1.0's RTL, the layout
  targets, and metal revision 1's bench on its final netlist: all pass.
* Sign-off's slack, electrical and clocks checks on the base and saturating
  revision at both grades: all pass (setup +1.799 and +1.754 ns at 75 MHz,
  +0.231 and +0.186 ns at 85 MHz, hold +0.087 and +0.082 ns).
* make clocks: on e68 core_clk has 1,340 tree cells in 21 levels, 6.475 ns of
  insertion and 1.331 ns of skew at ss (release 1.4: 1,471 cells in 18
  levels, 5.995 and 1.242 ns); on c11 1,252 cells, 5.868 and 1.150 ns, so
  the derivative's skew target of 1.2 ns is met and its insertion target of
  5.8 ns is missed by 0.068 ns. Clock-path slew is within the limit at every
  pin of both. The rise of the released tree was not traced.
* CI on the first commit with the trials' record (.ci/run, fresh clone, empty
  HOME) failed make check-floorplan: 1,520 of 1,632 template-store flops
  (93.1%) lie north of the map SRAM against 95%. The other 112 are the words
  of template rows 12 to 15, placed west of the SRAM's north-west corner within
  80 um below its top edge, not round its south-west corner, which the target
  keeps them from. e68's placement reads the same. The miss stands in
  signoff/pending (template_store_side) and the check prints it as open; with
  the row removed it fails as before. CI then passed in 699 s.
* Sign-off's clocks check on e68 reads a port-register skew on core_clk of
  0.299 ns in functional mode and 0.338 ns in shift mode at ss, against
  release 1.3's target of 0.231 ns (release 1.4: 0.188 and 0.203 ns). It
  stands in signoff/pending (port_skew_recovery).

Neither miss was tried before the release: both were found after the release
run had started from these layouts (trials since then: run record r19).

make lanes on the mended RTL: the workload runs (also at TILE_Y 24 and with
2,400 photons) and the hazard run pass at 4, 8 and 12 lanes with
frame_cycles 4160, and so does the new run (hold_and_reset at 11.765 ns).
make handoff on the six trials wrote their views and read each back: VIEWS
CHECK PASS on all six.

Record
------

The layouts moved the recorded figures beyond the record check's 2%: the
base's wire length from 3.159 to 3.054 m, its setup at 75 MHz from +2.097 to
+1.799 ns, the compact saturating revision's from +1.655 to +0.997 ns, and the
saturating ECO's count (cells added and moved) from 391 to 356. The rows of all
nine configurations were renewed with ``--record`` by runs of the checks that
give them (bench, size, placement, routing, power, slack, exceptions,
constrained, frozen and goals) on the trials, before the release run.

Sign-off
--------

One ``make signoff THREADS=4`` from a fresh clone of commit 2b39b2c under the
project's parent folder, with ``build/`` linked to an empty cache folder,
rebuilt the released outline's three layouts in 14 minutes, each equal byte
for byte in its final DEF to its trial (e68, s70, m71; the metal change passed
at its first try), and made the release runs of the sign-off command on the
base and the saturating revision at both grades, each with the lock compared
and the record held (excerpts in runs/excerpts/r18_release_*.txt):

========================  ============  ======  ==========  ========  ========  =========
Configuration             Verdict       Checks  Setup (ns)  Hold      Power     IR drop
========================  ============  ======  ==========  ========  ========  =========
twine_lis                 SIGNOFF PASS  30      +1.799      +0.087    71.33     0.27%
twine_lis_85              SIGNOFF PASS  30      +0.231      +0.087    73.30     0.27%
twine_lis-sat             SIGNOFF PASS  31      +1.754      +0.082    71.41     0.27%
twine_lis_85-sat          SIGNOFF PASS  31      +0.186      +0.082    73.38     0.27%
twine_lis-sat-m1          SIGNOFF PASS  31      +1.742      +0.078    71.41     0.27%
twine_lis_85-sat-m1       SIGNOFF PASS  31      +0.174      +0.078    73.39     0.27%
========================  ============  ======  ==========  ========  ========  =========

The runs took 27 to 33 minutes each beside other work on the machine, and 20
minutes alone (metal revision 1's).
make signoff then stopped in check-cases with "xcheck passes a bad input": the
reset check's bad input removed the reset of the skid-buffer count, which the
mended front end no longer has, so its copy was the design itself. The case now
removes the reset of the first decision-queue entry's valid bit (XCHECK FAIL,
4,344 of 47,733 checks unknown). The clone was brought to that commit
(1788ef4), whose other changes since 2b39b2c are documents, pending rows and
the floorplan check, none of them an input of a layout or a release run, and
the rest of make signoff's steps for the released outline were run in it by
hand, in make signoff's order. Of those, equiv-final-case stopped too: the first
gate of its register's cone is now a full adder, for which the spoil script had
no swap; it now passes such gates (commit 245c1b2) and the steps went on from
there. Results of the steps:

* make checks, check-cases, sat-checks: SCAN, XCHECK, TRACES and TARGETS PASS
  on both layouts; CASES PASS.
* make proof and proof-case: PROOF PASS on both revisions, and the proof fails
  on its broken forward (CASE PASS); make counter-wrap: COUNTERS PASS.
* make spare-check-case and eco-setup-case: both cases pass (SPARE CHECK PASS,
  688 spares unchanged, and the setup check failing at 6.0 ns).
* make equiv-final on the three final netlists: EQUIVALENT; equiv-final-case:
  NOT-EQUIVALENT on the spoiled netlist (CASE PASS).
* make gds-compare: no layer differs outside mcon, met1 to met4 and via to
  via3; GDS CASE PASS.
* make clocks, sat-clocks and m1-clocks: the tree targets open as pending
  (base 6.475 ns, 1.331 ns, 1,340 cells; saturating and metal revision 1
  6.529 ns and 1.363 ns), register clock-pin slew 0.133 ns at tt and no
  clock-path pin over its limit; clocks-case passes.
* make m1-checks: SCAN, XCHECK, TRACES, TARGETS and metal revision 1's BENCH
  PASS.
* The release runs of metal revision 1 at 75 and 85 MHz: SIGNOFF PASS, 31
  checks each.
* make mtbf failed: the circuit fit of u_reg_reset_sync's first stage
  (reset release) on these layouts read tau 87.3 ps near the metastable
  offset and 124.6 ps further out on the captured side, which its test of one
  exponential refused. make budget-case, which follows it, did not run then.

The released outline's part ran 131 minutes to the stop in check-cases and 77
more for the steps by hand.

The flop fit
------------

The captured side of a reset release has Q high already while the flop
resolves, so its settling stops growing toward the offset and it does not
count. The fit told such a side by the two halves of its region (1e-16 to
1e-14 s), and on these layouts the reg_clk reset's RESET_B edge is the
slowest of the three (234 ps, 20% to 80%), which moves the knee into the
region. Sampled from 3.2e-19 to 1e-12 s, that side settles at 2.181 ns at the
offset itself, 2.123 ns at 1e-16 s and 1.343 ns at 1e-13 s, while the missed
side keeps growing (3.111 ns at 3.2e-19 s). The fit now judges a side at its
three offsets nearest the metastable one (3.2e-18 to 3.2e-17 s), where this
one grows by 9.9 ps a factor of e, and counts it only if it grows there by at
least half its region's tau (commit eb764df). A relative tolerance a
hundred times tighter (1e-8), or a time step ten times shorter (0.1 ps), moved
no settling time by more than 0.1 ps.

With that fit, make mtbf and make budget-case ran in the release clone at
commit f402668, on its layouts and release runs: BUDGET CASE PASS, and

.. code-block:: text

   u_reg_reset_sync.reset_release.sdfrtp_1 tau 148.20 ps, T0 50.75 ps (missed); captured:
     settling stops growing (9.9 ps nearest the offset, 87.3 and 124.6 ps in the region);
     missed: tau 145.5 and 151.1 ps in the two halves
   worst: u_fs_reset_sync on the saturating layout at 85 MHz, MTBF 1e16 years, 1e6 years
     with tau stretched

The figures are in the integration notes (Synchronizer MTBF).

The compact derivative
----------------------

make signoff's part for the compact derivative (make derivative-signoff with
OUTLINE=twine_lis_compact) ran in the same clone at commit 96cc947, in 67
minutes. It rebuilt the three layouts equal in every byte of their final DEFs
to trials c11, cs10 and cm17 (the metal change passed at its first try), and
made their release runs at 75 MHz (excerpts in
runs/excerpts/r18_release_compact_*.txt):

==========================  ============  ======  ==========  ========  ========  =========
Configuration               Verdict       Checks  Setup (ns)  Hold      Power     IR drop
==========================  ============  ======  ==========  ========  ========  =========
twine_lis_compact           SIGNOFF PASS  30      +1.516      +0.083    71.23     0.23%
twine_lis_compact-sat       SIGNOFF PASS  31      +0.997      +0.081    71.31     0.23%
twine_lis_compact-sat-m1    SIGNOFF PASS  31      +1.005      +0.079    71.32     0.23%
==========================  ============  ======  ==========  ========  ========  =========

The project's checks of that part passed: FLOORPLAN PASS on the compact
placement; SCAN, XCHECK, TRACES and TARGETS PASS on all three layouts and
metal revision 1's BENCH PASS; EQUIVALENT on the three final netlists; GDS
COMPARE PASS (no layer differs outside mcon, met1 to met4 and via to via3);
and make clocks on each, with skew 1.150, 1.167 and 1.184 ns against 1.2 ns,
1,252 tree cells and insertion 5.868, 5.903 and 5.923 ns open against 5.8 ns
(compact_clock_insertion in signoff/pending).

What was not run
----------------

* make handoff in the release clone: it ran on the six trials in the working
  tree, of which the release run rebuilt the released outline's three byte for
  byte.
* No attempt at the two targets that the rebuilt base misses (template store
  side, port-register skew) or at the deeper core_clk tree before the release;
  the trials made after it are in run record r19.
