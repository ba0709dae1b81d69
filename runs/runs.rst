Runs
====

One row a run that decided something, newest last. Slack is sign-off's where
the run reached it (r03 onwards), else the flow's report at ss_100C_1v60 for
setup and ff_n40C_1v95 for hold. Overflow is that of global route, DRC the
router's violations, area the cell area without taps and macros.

====  ====================  ============  ==========  ======  ==========  ========  ===  ===========  ================
Run   Change                Stage         WNS (ns)    TNS     Hold (ns)   Overflow  DRC  Area (um2)   Record
====  ====================  ============  ==========  ======  ==========  ========  ===  ===========  ================
r01   LANES = 8             placement     +3.420      0       +0.104      0         -    269,000      r01_first_placement
r02   LANES = 12            placement     +1.436      0       +0.140      0         -    358,387      r02_twelve_lanes
r02   LANES = 12            route         +1.083      0       +0.089      0         0    374,631      r02_twelve_lanes
r03   slew stage, scan fix  route, ECO    +1.144      0       +0.091      0         0    -            r03_slew_closure
r04   whole sign-off        GDS           +0.685      0       +0.078      0         0    402,144      r04_full_signoff
r05   data-pin buffers      GDS           +0.853      0       +0.080      0         0    403,653      r05_antenna_buffers
r06   pending row removed   GDS           +0.853      0       +0.080      0         0    403,653      r06_signoff
r07   data-flow floorplan   GDS           +1.397      0       +0.081      0         0    447,687      r07_floorplan
r08   saturating ECO, r06   ECO, GDS      +0.548      0       +0.080      -         0    405,453      r08_saturating_eco
r08   saturating ECO, r07   ECO, GDS      +0.317      0       +0.047      -         0    449,914      r08_saturating_eco
r09   LANES 4, 8, 12        RTL bench     -           -       -           -         -    -            r09_lane_range
r10   hand-off views        views         -           -       -           -         -    -            r10_handoff_views
r11   hold, slew, trees     GDS           +1.397      0       +0.081      0         0    447,687      r11_paths_slews_trees
r12   release, base         GDS           +1.397      0       +0.081      0         0    447,687      r12_release_signoff
r12   release, saturating   ECO, GDS      +0.317      0       +0.047      0         0    449,914      r12_release_signoff
r13   gated SRAM ports      placement     -           -       -           0         -    -            r13_power_and_clock_trees
r13   trunk, hand leaves    route         -           -       -           0         0    -            r13_power_and_clock_trees
r13   register gates, base  GDS           +1.504      0       +0.039      0         0    437,493      r13_power_and_clock_trees
r13   saturating ECO        ECO, GDS      +0.403      0       +0.040      0         0    439,894      r13_power_and_clock_trees
r14   spares, decap, ID     GDS           +1.605      0       +0.115      0         0    -            r14_metal_fix_readiness
r14   saturating ECO, 393   ECO, GDS      +0.160      0       +0.114      -         0    -            r14_metal_fix_readiness
r14   metal revision 1      metal ECO     +0.154      0       +0.114      -         0    -            r14_metal_fix_readiness
r14   release attempt       GDS           -           -       -           -         -    481,400      r14_metal_fix_readiness
r14   read-back group       GDS           +1.659      0       +0.110      0         0    485,783      r14_metal_fix_readiness
r14   saturating ECO, 380   ECO, GDS      +0.233      0       +0.110      -         0    488,721      r14_metal_fix_readiness
r14   metal revision 1      metal ECO     +0.235      0       +0.110      -         0    488,721      r14_metal_fix_readiness
r14   splits beside leaves  GDS           +1.645      0       +0.111      0         0    485,467      r14_metal_fix_readiness
r14   saturating ECO, 353   ECO, GDS      +0.622      0       +0.109      -         0    488,009      r14_metal_fix_readiness
r14   metal revision 1      metal ECO     +0.640      0       +0.109      -         0    488,009      r14_metal_fix_readiness
r15   margins by need, e22  GDS           +0.571      0       +0.083      -         -    -            r15_repairs_by_need
r15   spares behind tree    GDS           +1.082      0       +0.025      -         -    -            r15_repairs_by_need
r15   release base, e38     GDS           +0.675      0       +0.093      -         0    455,305      r15_repairs_by_need
r15   saturating ECO, 365   ECO, GDS      +0.620      0       +0.091      -         0    457,774      r15_repairs_by_need
r15   metal revision 1      metal ECO     +0.617      0       +0.092      -         0    457,774      r15_repairs_by_need
r16   1.3 at 85 MHz, base   GDS           -0.893      10.2    +0.093      -         0    455,305      r16_speed_grade
r16   1.3 at 85 MHz, sat    ECO, GDS      -0.948      78.4    +0.091      -         0    -            r16_speed_grade
r16   85 MHz synthesis      GDS           +0.218      0       +0.067      0         0    -            r16_speed_grade
r16   flow at 85 MHz        GDS           +0.529      0       +0.065      0         0    464,203      r16_speed_grade
r16   saturating ECO, 391   ECO, GDS      +0.380      0       +0.060      -         0    467,240      r16_speed_grade
r16   metal revision 1      metal ECO     +0.382      0       +0.060      -         0    467,240      r16_speed_grade
r16   release, base         GDS           +0.529      0       +0.065      0         0    464,203      r16_speed_grade
r16   release, saturating   ECO, GDS      +0.380      0       +0.060      -         0    467,240      r16_speed_grade
r16   release, metal rev 1  metal ECO     +0.382      0       +0.060      -         0    467,240      r16_speed_grade
r17   compact, first trial  GDS           +1.574      0       +0.083      0         0    461,157      r17_compact_derivative
r17   compact, saturating   ECO, GDS      +1.580      0       +0.082      -         0    463,418      r17_compact_derivative
r17   compact, base c9      GDS           +1.653      0       +0.090      0         0    458,280      r17_compact_derivative
r17   compact, sat. cs9     ECO, GDS      +1.655      0       +0.089      -         0    460,866      r17_compact_derivative
r17   compact, m1 cm15      metal ECO     +1.644      0       +0.091      -         0    460,866      r17_compact_derivative
r18   mended RTL, e67       ECO stage     +0.190      0       -           0         0    -            r18_rtl_mends
r18   compact, c10          ECO stage     -1.198      -       -           0         0    -            r18_rtl_mends
r18   decap beside cells    GDS           +0.231      0       +0.087      0         0    459,175      r18_rtl_mends
r18   compact, c11          GDS           +1.516      0       +0.083      0         0    459,830      r18_rtl_mends
r18   saturating ECO, s70   ECO, GDS      +0.186      0       +0.082      -         0    461,630      r18_rtl_mends
r18   compact, cs10         ECO, GDS      +0.997      0       +0.081      -         0    462,246      r18_rtl_mends
r18   compact, m1 cm16      metal ECO     -           -       -           -         -    -            r18_rtl_mends
r18   tap check, m1 m71     metal ECO     +0.174      0       +0.078      -         0    461,630      r18_rtl_mends
r18   compact, m1 cm17      metal ECO     +1.005      0       +0.079      -         0    462,246      r18_rtl_mends
r19   store north, e69      GDS           +0.091      0       +0.089      -         0    460,231      r19_base_misses
r19   port leaves, e70      GDS           +0.340      0       +0.094      -         0    460,465      r19_base_misses
r19   peak gate copy, e71   GDS           +0.643      0       +0.086      -         0    461,911      r19_base_misses
r19   both, e72             GDS           -0.218      -0.218  +0.091      -         0    459,581      r19_base_misses
r19   peak gathered, e73    GDS           +0.360      0       +0.072      -         0    459,675      r19_base_misses
r19   peak gathered, e74    GDS           +0.367      0       +0.095      -         0    460,709      r19_base_misses
r19   saturating ECO, s73   ECO, GDS      +0.354      0       +0.072      -         0    -            r19_base_misses
r19   gathered, m1 m74      metal ECO     +0.345      0       +0.068      -         0    -            r19_base_misses
r19   store and peak, e75   GDS           +0.317      0       +0.096      -         0    -            r19_base_misses
r19   store and peak, m76   metal ECO     -           -       -           -         -    -            r19_base_misses
====  ====================  ============  ==========  ======  ==========  ========  ===  ===========  ================

runs/signoff.csv is written by the sign-off command's ``--record`` option in the
run of r05, and the record check holds later runs to it.

r01's cell area is synthesis's; the others are after placement and repair.
The two r08 rows are the saturating revision, built by its ECO on the layout of
r06 and on a private rebuild of the base with the floorplan of r07 and the
constraints of that time.
From r16 the slack of a layout is read at 85 MHz (11.765 ns), the grade that
the flow closes; its 75 MHz figures are in the run record. The compact
derivative's rows (r17, r18) are read at 75 MHz, its one grade. In r18 the
ECO-stage rows give the stage's own setup check (e67 at 11.765 ns, c10 at
13.333 ns), and the other rows sign-off's runs of the slack checks on the
trials; the release run's figures are in the record. The r19 rows are trials
after release 1.5 on the released outline's base, none of them released.
Shift-mode hold before the clock tree (r01, r02) read -0.142 and -0.124 ns on
reset removal; both were met after the tree.
