Hand-off views of both revisions
================================

We wrote the integration views of the base revision from its final database
and GDS, the layout that record r06 signed off (6_final.odb, sha256 d6608272,
DEF fb45bc99), and read every view back in a tool that did not write it. The
commands were::

    make -f Makefile -f flow/views.mk views views-check views-check-cases THREADS=4 \
      SDC_FUNC=build/views_base/sdc/twine_lis_func.sdc SDC_SHIFT=build/views_base/sdc/twine_lis_shift.sdc

The two SDC copies are the constraints of commit 0c1892a, with which that
layout was built. Commit 56f738d has since lowered the block's slew limit to
0.5 ns, so the base layout will change when it is rebuilt, and its views must
then be written again. The run was made on build/twine_lis and on a copy of its
final database and GDS in build/views_base, with the same results. The views
land in build/twine_lis/views.

The saturating revision was then taken through the same targets with
BUILD=build/twine_lis_sat and the constraints of 56f738d, from the final
database that its ECO had written at that time (6_final.odb, sha256 aafb413c).
Its results follow the base's below.

Views
-----

========================  ====================================  =============  ========
View                      File                                  Read back by   Time
========================  ====================================  =============  ========
GDS                       twine_lis.gds                         Magic          8.0 s
LEF abstract              twine_lis.lef                         OpenROAD       11.1 s
netlist                   twine_lis.v                           OpenSTA        (same)
netlist with supplies     twine_lis.pwr.v                       OpenROAD       (same)
SPEF, three corners       twine_lis.CORNER.spef                 OpenSTA        (same)
Liberty, ss_100C_1v60     twine_lis.ss_100C_1v60.lib            OpenROAD       3.1 s
Liberty, tt_025C_1v80     twine_lis.tt_025C_1v80.lib            OpenROAD       4.0 s
Liberty, ff_n40C_1v95     twine_lis.ff_n40C_1v95.lib            OpenROAD       4.1 s
SDC, func                 twine_lis.func.sdc                    OpenSTA        3.6 s
SDC, shift                twine_lis.shift.sdc                   OpenSTA        3.6 s
========================  ====================================  =============  ========

The abstract, both netlists and the three SPEF files come from one session of
11.1 s, of which each corner's extraction took 2.5 to 2.9 s. The checks took
52 s for the GDS in Magic, 39 s for the netlist with supplies, 0.3 s for each
model around its wrapper and 12 to 18 s for each of the six timing sessions.
The whole of views-check ran in 54 s with make -j4.

How the views are made
----------------------

- The abstract has the 287 signal pins and both supplies. The supply pins
  carry every met4 and met5 shape of the grid as a second port (vccd1 306 on
  met4 and 119 on met5, vssd1 307 and 116), since the top connects on met5.
  Blockages cover the whole die on met1 to met4 only, so met5 stays free for
  the top's straps between the block's own.
- The supplies keep the design's names, vccd1 and vssd1, as in the netlist
  with supplies and in the SRAM macros.
- Each timing model was written in a session with only its corner's
  libraries and SPEF loaded, from the functional SDC without its
  set_driving_cell lines. The models differ as they should (block check at
  zero port delay: hold 0.493 ns at ss, 0.234 at tt, 0.138 at ff).
- The SDC of each mode was written out of a session with all three corners
  and their SPEF loaded, after the project's SDC had been read, so that every
  port budget counts from the register nearest the mean clock arrival at all
  corners (565 port delays in func, 568 in shift, each with its reference
  pin). The writer names the slow library in every set_driving_cell line,
  which would tie the file to one corner, so that name is taken out. The file
  is refused if it still sources anything.
- The timing netlist leaves out the fill and tap cells (5.3 MB against
  29.8 MB), which have no Liberty view. The netlist with supplies keeps all
  558,655 instances for LVS, and the check finds every one of their
  2,122,306 supply pins on the supply of its type.

The merged GDS is not handed on unchanged. Its signal pins stand on the pin
datatype only, and the drawn metal of the routed wires does not fill them:
130 met2 pins had 4.9 um2 and 157 met3 pins 21.6 um2 of pin area with no
drawn metal, so a top wire that ends at the block's edge would meet nothing.
The view copies each pin shape of the top cell onto the drawing datatype of
its layer (685 shapes, the supply stubs on met4 and met5 included). The
undrawn area is then zero on every layer.

Timing read back
----------------

The timer linked the timing netlist against the kit's Liberty and the SRAM
views, read each corner's SPEF (517 drivers without parasitics, none of them
with a load: unused macro outputs and the free side of tie cells) and each
standalone SDC, with check_setup clean. Slack in ns, against the sign-off run
of r06:

=====  ============  ===============  ===============  ==============  ==============
Mode   Corner        Setup (views)    Setup (r06)      Hold (views)    Hold (r06)
=====  ============  ===============  ===============  ==============  ==============
func   ss_100C_1v60  +0.688           +0.853           +0.444          +0.428
func   tt_025C_1v80  +3.740           +3.731           +0.181          +0.172
func   ff_n40C_1v95  +4.095           +4.087           +0.085          +0.080
shift  ss_100C_1v60  +17.640          +17.579          +0.294          +0.283
shift  tt_025C_1v80  +20.481          +20.427          +0.181          +0.172
shift  ff_n40C_1v95  +21.610          +21.572          +0.085          +0.080
=====  ============  ===============  ===============  ==============  ==============

All agree within 61 ps but functional setup at the slow corner. Both worst
paths end at u_regfile.access_wdata[24] behind six hold delay cells. The views'
path starts at u_regfile.access_pending (0.688 ns), and sign-off's at
u_regfile.ack_level (0.853 ns), which leaves the other start above that. The
views' SPEF is the flow's extraction, while sign-off extracts its own, and we
did not trace the 165 ps further. Integration that times the block from these
views sees it the more pessimistic way.

Saturating revision
-------------------

Every check passed on the views of the saturating revision as well. The ports,
abstract and grid are those of the base (287 signal pins, 685 pin shapes drawn
in the GDS), and the netlist with supplies has 124 more instances (558,779).
Its timing is within 3 ps of the base's but for functional setup at the slow
corner:

=====  ============  ===============  ==============
Mode   Corner        Setup (ns)       Hold (ns)
=====  ============  ===============  ==============
func   ss_100C_1v60  +0.268           +0.444
func   tt_025C_1v80  +3.739           +0.181
func   ff_n40C_1v95  +4.095           +0.085
shift  ss_100C_1v60  +17.637          +0.294
shift  tt_025C_1v80  +20.479          +0.181
shift  ff_n40C_1v95  +21.609          +0.085
=====  ============  ===============  ==============

The worst path ends at u_regfile.rdata_hold[25], in the read data of the
register file. We did not trace why it lost 0.42 ns against the base. These
figures are the views' own and are no sign-off of the revision, which had not
been run on this database.

Bad inputs
----------

views-check-cases runs the check on two spoiled copies of the views, made by
tests/cases/drop_lef_pin.sh and tests/cases/truncate_liberty.sh. Both fail::

    VIEWS FAIL: LEF lacks 1 ports of the netlist: pix_valid
    [ERROR STA-0164] .../cases/model/twine_lis.ff_n40C_1v95.lib line 9013, syntax error
    VIEWS CASES PASS: views-check fails on both bad inputs

Not done
--------

- The saturating revision was still being built. Its views stand for the
  database named above only, and views-check-cases ran on the base alone.
- The model writer leaves out path exceptions with -through or -to, which
  here are the max-delay bounds and hold exclusions between reg_clk and
  core_clk. The models are tighter than the block on those crossings.
- DRC and LVS were not run on the hand-off GDS, whose pin shapes are now
  drawn. The added metal lies inside pin shapes that the router already
  treated as metal.
- Only OpenROAD read the abstract. Magic and KLayout did not.
- The SRAM macros have a typical view only, so every SRAM arc of the three
  models, and the SRAM paths in the table above, are estimates.

Views of the released layouts
-----------------------------

``make handoff THREADS=4`` wrote and read back the views of both revisions
again on the closed base layout (r07, r11) and on its saturating ECO (r08),
the layouts that run record r12 signs off. Every read-back passed on both
(7 min 35 s for the two). The flat timing of the final netlist with the
standalone SDC and the flow's SPEF, and the block's own timing models in a
wrapper, read (ns):

======================  =================  =================
Timing                  base               saturating
======================  =================  =================
func setup, ss          +1.208             +0.098
func hold, ff           +0.094             +0.069
shift setup, ss         +18.333            +18.332
model setup, ss         +6.367             +6.307
model hold, ss          +0.646             +0.646
======================  =================  =================

The flat readings use the flow's own extraction and lie 0.19 to 0.22 ns below
sign-off's on the core clock (+1.397 and +0.317 ns). The models' figures are
those of the wrapper's own paths to and from the block's ports.
