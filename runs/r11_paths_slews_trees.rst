Worst paths, SRAM pin slew and clock trees
==========================================

Record r04 named one worst setup path, from u_regfile.access_pending to
u_regfile.access_wdata[24] at +0.685 ns, about 12.6 ns inside the register
block at a 13.333 ns period, and r05 and r06 named none. We read the ten worst
setup paths of each clock in each mode at ss_100C_1v60 and the ten worst hold
paths at ff_n40C_1v95 (``make paths``, flow/paths.tcl, on the final database
with the repair stage's extracted wires), first on the layout of r06 and then
on the layout that closes the base revision.

Causes on the layout of r06
---------------------------

* access_wdata, access_addr and access_we (core_clk). Six delay cells
  (sky130_fd_sc_hd__dlygate4sd3_1, 7.2 ns at ss) sat on each D path. They came
  from hold repair in shift mode, where the three clocks are one tester clock:
  the path from u_regport.bus_wdata (reg_clk, 0.3 ns of tree at ff) to the
  D pin of u_regfile.access_wdata (core_clk, 2.1 ns of tree) missed hold by the
  difference of the two trees. In shift mode scan_en selects every flop's scan
  input, so that D path carries nothing, and the Liberty D checks of the scan
  flops have no condition on SCE. The layout held 262 delay cells.
* rdata_hold (core_clk). The register read mux: a 10-bit address decode that
  fans out to a 20-way mux, 16 to 30 cells deep with decode nets of 12 to 25
  loads, gathering values from units across the logic region. Cause: logic
  depth and wire length.
* fs_out (fs_clk, +2.39 ns) and the reg_clk inputs (+17.9 ns): port budgets
  against the tree's insertion. No fix needed.
* Hold at ff (core_clk +0.10 ns, reg_clk +0.09 ns, fs_clk +0.13 ns):
  register-to-register transfers inside the tile and template stores and the
  bank pipelines, and input ports with zero external delay, each at its clock
  skew. No fix needed.

Fixes
-----

* The shift-mode SDC drops hold checks from reg_clk into core_clk D pins and
  from core_clk into reg_clk D pins. Functional mode still bounds these paths
  as crossings. The delay cells fell from 262 to 2 (trial run wt1 against
  r06).
* The read mux path was left as it is. Its registers are its only named cells,
  and a region holding them does not move the mux. The data-flow floorplan of
  r07 shortened it anyway.

SRAM pin slew
-------------

The SRAM views stop their slew tables at 0.04 ns and limit address and mask
pins to that. The kit's Liberty gives sky130_fd_sc_hd__buf_16 with only the
pin's 6.9 fF as load 0.0458 ns at ss and 0.0294 ns at tt (table interpolation
at 0.01 ns input slew, read for this record), so the limit is missed at ss by
the strongest buffer and could be met at tt only with a 16x buffer beside each
of the 218 address and mask pins. The SDC's 1.0 ns then stood at those pins.
OpenSTA takes a slew limit only on the design, on ports and on clocks, so the
SDC now holds the whole block to 0.5 ns, the views' own limit on their other
pins. Repair at placement found 555 slew violations and added 301 buffers,
against 218 and 230 at 1.0 ns (trial runs wt1 and wt2).

Worst slew at the SRAM input pins, final layout (``make clocks``,
excerpt in excerpts/r11_sram_pins.txt):

========  =========  =========  =========  =========  =========
Corner    addr0      addr1      din0       csb0       csb1
========  =========  =========  =========  =========  =========
ss        0.369 ns   0.420 ns   0.339 ns   0.369 ns   0.259 ns
tt        0.213 ns   0.246 ns   0.204 ns   0.214 ns   0.156 ns
ff        0.149 ns   0.168 ns   0.144 ns   0.150 ns   0.112 ns
========  =========  =========  =========  =========  =========

The same pins reached 0.831 ns at ss with the 1.0 ns limit (trial wt2). web0
and wmask0 are tied and read 0.001 ns.

Clock trees
-----------

The core_clk tree of r06 had 19 levels and 1,535 buffers, fs_clk 10 levels and
41 buffers for 139 sinks, and reg_clk 3 levels (tree step log). The core tree
rises from the pin at (1651, 0) to a branch point near (1679, 1398) in the
central channel and then runs back south to the logic under the field, and
the balanced tree pads every branch to the slowest, so its insertion is set by
the farthest sinks and the buffer pitch. The cts step held every clock path to
150 ps, which spaced the trunk repeaters about 355 um apart. Moving the pin
would not shorten a balanced tree whose farthest sinks lie about 3.7 mm away
either way, and the pins stay.

We moved the 150 ps limit to the register clock pins alone and left the trunk
to the libraries' pace. In trial runs from one placement (tree step only):

==========  ===================  ===================
Clock       every clock path     sinks only
==========  ===================  ===================
core_clk    19 levels, 1,535     18 levels, 1,468
            skew 231 ps          skew 132 ps
fs_clk      10 levels, 41        6 levels, 23
            2.96 to 3.01 ns      2.07 to 2.14 ns
reg_clk     3 levels, 17         2 levels, 9
==========  ===================  ===================

core_clk's insertion stayed at about 5 ns at ss; -no_tree_balance, a larger
buffer distance and a skew bound changed nothing. The final trees, from
``make clocks`` (insertion includes the 5% derates, so its spread holds their
difference; cells count buffers and clock gates):

=========  ======  ===========  ======  =====  ==============  ==========  ===============
Clock      Corner  Root         Levels  Cells  Insertion (ns)  Skew (ns)   Clock-pin slew
=========  ======  ===========  ======  =====  ==============  ==========  ===============
core_clk   ss      (1571, 57)   18      1297   4.614 to 5.625  1.011       245 ps
core_clk   tt                                  2.520 to 3.083  0.564       140 ps
core_clk   ff                                  1.673 to 2.046  0.373       98 ps
fs_clk     ss      (132, 1480)  5       22     1.930 to 2.209  0.279       151 ps
fs_clk     tt                                  1.078 to 1.242  0.163       94 ps
fs_clk     ff                                  0.716 to 0.828  0.112       69 ps
reg_clk    ss      (1415, 54)   3       7      0.810 to 0.999  0.189       146 ps
reg_clk    tt                                  0.452 to 0.565  0.114       94 ps
reg_clk    ff                                  0.306 to 0.387  0.081       71 ps
=========  ======  ===========  ======  =====  ==============  ==========  ===============

Sign-off's own reading of the worst register clock-pin slew at tt is 134.2 ps
against its 150 ps limit.

Before and after
----------------

The "after" layout adds the data-flow floorplan of r07 to the changes above.
Sign-off figures are from the whole run of the base revision on that layout
(SIGNOFF PASS, 28 checks passed), recorded in runs/signoff.csv.

=============================  ==============  ==============
Figure                         r06             closed base
=============================  ==============  ==============
setup slack, func ss           +0.853 ns       +1.397 ns
hold slack, func ff            +0.080 ns       +0.081 ns
worst path                     access_wdata    rdata_hold
delay cells                    262             2
worst SRAM pin slew, ss        not measured    0.420 ns
clock-pin slew, tt             122.5 ps        134.2 ps
port register skew             0.311 ns        0.229 ns
core_clk tree cells            1,535           1,297
power                          114.4 mW        113.9 mW
IR drop                        0.44%           0.44%
cells placed                   -               39,198
=============================  ==============  ==============

Not done: the register read mux was not restructured (the RTL is frozen and
the path meets timing by 1.2 ns). The slew at the trees' own pins is held only
by the block's 0.5 ns limit, and reaches 444 ps on the core_clk trunk at ss.
