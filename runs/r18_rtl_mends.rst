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

Neither miss was tried in this release: both were found after the release run
had started from these layouts.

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

To be written from the release run.

What was not run
----------------

To be written.
