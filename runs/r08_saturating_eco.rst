Saturating accumulation as an ECO on the routed database
=========================================================

The saturating revision is built from the base revision's final database by
one ECO stage (``flow/saturate.tcl``), with the RTL change as ``eco/rtl.patch``
and the bench change as ``eco/tb.patch``. ``make -f Makefile -f eco/eco.mk
sat-gds`` patches copies of ``rtl/`` and ``tb/`` under
``build/twine_lis_sat/src``, synthesizes them with the base's script and
settings, runs the stage on ``build/twine_lis/6_final.odb``, fills, and merges
the GDS. Its sign-off configuration is ``signoff/twine_lis_sat.toml``.

RTL change
----------

Each bank gets a clamp behind its adder and a sticky flag, and the register
file reads the four flags in STATUS[7:4] and the new ID 0x544C0002. The
wrapped sum is a kept net (``sum_wrap``), so the adder ends at the same place
in both netlists and the stage has a fixed place to cut.

We first used the overflow test ``addend[31] & ~sum_wrap[31]``. It is exact
and small, but it waits for the top bit of the carry chain, and the flag and
the 32 clamp gates, which lie in front of the SRAM write data, wait for it.
With the same stage on the same base the flag of bank 3 missed setup by
0.178 ns. The revision therefore tests ``&addend[31:17] & ~sum_wrap[17]``,
which is exact for the same reason (the weight is below 2^17) and is ready
half-way along the chain. It costs 48 more cells.

=====================================  ==================  ==================
Flow figure at ss, base of r06         addend[31] test     addend[31:17] test
=====================================  ==================  ==================
accumulate loops, banks 0 to 3 (ns)    1.849 1.560 1.256   2.513 1.973 2.158
                                       2.077               2.624
SRAM write data (ns)                   +0.324              +0.956
worst path of the design (ns)          -0.178              +0.335
cells added (the stage's count)        220                 268
=====================================  ==================  ==================

The stage
---------

The stage reads the patched netlist in Tcl and copies the fan-in cones of the
changed registers into the database: the 128 sum registers, the four new flag
flops and, for the read data, a join behind the base's read mux. The cones stop
at anchors that both designs hold: register and macro outputs by name, ports,
the kept wrapped sums (the nets on the D pins of the base's sum registers) and
the reset pins of unchanged registers. An anchor that the base has buffered
maps to the copy that takes the new load most cheaply.

* The loads of each wrapped sum move to the clamped sum: the sum register and
  the gate that masks the SRAM write data. Where the base computes a bit of
  the write data from its own copy of the adder's last gate, the mask gate is
  made anew from the patched netlist and the old one is swept.
* Copied whole, the cones of the six changed read data bits would take 617 to
  657 cells, so the new bits join behind the base's D logic instead, with 13
  cells: an ID read clears bit 0 and sets bit 1, and a STATUS read ORs the
  flags into bits 4 to 7.
* Each flag flop is the scan twin of its synthesized cell, clocked from the
  leaf net of its bank's sum registers, and goes into the nearest chain link
  between two core_clk flops of its bank on that leaf.
* Every start cell is locked while the new cells are legalized. The changed
  nets lose their wires and are routed incrementally, and slew and load are
  repaired on the extracted wires of the touched nets only, in up to three
  rounds (one on the r06 base, two on the r07 base).

Results
-------

The base of record r06 is the layout that ``build/twine_lis`` holds, and the
saturating revision in ``build/twine_lis_sat`` is built on it with the
constraints of that time (SRAM pin slew limit 1 ns). Because the floorplan and
the constraints have changed since (record r07, limit 0.5 ns), we also rebuilt
the base from the current checkout in a private folder and ran the stage on
that. Slacks are the flow's, on its own extraction at ss_100C_1v60, unless a
line says sign-off. Cell counts are sign-off's frozen check.

================================  ============  ============  ============  ============
Figure                            r06 base      r06 + ECO     r07 base      r07 + ECO
================================  ============  ============  ============  ============
loop, bank 0 (ns)                 3.567         2.513         4.139         3.359
loop, bank 1 (ns)                 3.519         1.973         3.610         2.743
loop, bank 2 (ns)                 2.961         2.158         3.521         1.854
loop, bank 3 (ns)                 3.727         2.624         3.880         2.408
SRAM write data (ns)              2.108         0.956         1.943         0.113
sign-off setup slack (ns)         +0.853        +0.548        -             +0.317
sign-off hold slack (ns)          +0.080        +0.080        -             +0.047
cells added                       -             268           -             334
cells moved                       -             0             -             8
cells removed                     -             2             -             14
cells resized                     -             2             -             17
nets routed again                 -             832           -             922
cell area (um2)                   403,653       405,453       447,687       449,914
================================  ============  ============  ============  ============

Lines from the stage's log on the r07 base::

    saturate: 5 write data gates made anew
    saturate: 220 cells made for the banks, 123 loads moved from the wrapped to the clamped sums
    saturate: read data joined behind the base mux with 13 cells; the whole cones of bits 0 1 4 5 6 7 would take 657
    saturate: chains of 1225 1225 1225 1225 1225 1228 flops
    saturate: 304 slew and load violations
    saturate: 0 slew and load violations
    saturate: cells added 334, moved 8, removed 14, resized 17

On both bases, sign-off's logic and frozen groups pass (equivalence with the
patched netlist, RTL against the layout, structure, crossings, and ports, pins,
pin order, outline and clock tree unchanged but for the four new sinks), as
does its timing group. On the r06 base the worst setup path of sign-off is the
flag of bank 3 (u_bank3.data_forward to u_bank3.saturated, +0.548 ns), and the
worst hold path is the base's own. On the r07 base the worst setup path is the
write data of bank 0 (u_bank0.data_forward to u_bank0.u_acc_n.u_macro/din0[0],
+0.317 ns). The worst hold path is bank 2's issue_weight[3] to data_weight[3]
at ff (+0.047 ns), whose capturing flop is on the clock leaf that the bank's
flag joins. The flow reads that path at 0.102 ns before the change and
0.069 ns after it; the base's own sign-off on this layout was not run.

The router ends with no violation and check_antennas with none, so no antenna
round ran. The stage takes about a minute: reading the base 3 s, the copy 3 s,
the first route 8 to 12 s, and each repair round 10 to 14 s. Synthesis takes
4 s, the fill 5 s and the GDS merge 8 s. On both bases the scan shift check
passes through all six chains, and the port traces of the final netlist match
the patched RTL on the workload (69,615 cycles) and hazard (60,132 cycles) runs
of the patched bench. Sign-off's design and bench groups pass on the patched
RTL and bench, the saturation run included.

The whole sign-off then ran on the r06 build, from a copy of the checkout with
the constraints of that time, in 30 minutes on eight cores::

    figures: ... cell_area_um2=4.0545e+05 wire_length_um=2.8707e+06 power_mw=114.52
      period_ns=13.333 setup_slack_ns=0.54838 hold_slack_ns=0.079853 ... eco_cells=268
    SIGNOFF FAIL twine_lis-sat (not signed off): 29 passed; failed: record;
      not applicable: lock, rebuilt, levels, faults

Every check of the design passed, DRC, LVS, antennas, IR drop, gate-level
simulation, coverage and mutants included. The record check failed because
runs/signoff.csv has no row for twine_lis-sat yet, and the lock check had no
locked files to compare in that copy.

What failed on the way
----------------------

* A repair on placement estimates at the start of the stage rebuilt buffers
  all over the base (1,035 removed, 990 inserted). Repair now waits for the
  first route and holds every net that the change did not touch.
* On the current base one write data bit lost its polarity, because the mask
  gate sat behind an inverter. The equivalence check failed on both macros of
  bank 1 (din0[28]) and the port traces on stk_data bit 28. The remade gate
  now takes the polarity of the path behind it.
* The netlist reader of sign-off refuses a cell and a net of one name, so the
  new nets are named apart from the new cells.

Open points
-----------

* The only chain that passes the banks is chain 5 (the next lies some 600 um
  away), so it takes all four flags and is 1,228 flops long against 1,225 for
  the others. The specification's balance within one flop holds for the base
  only.
* ``build/twine_lis`` still holds the r06 layout, which does not meet the
  current constraints. Under them the stage on that layout reads about 29,500
  slew and load violations of the base itself, and the repair of the touched
  nets took the added and moved cells to 398 in a trial. The saturating revision
  must be built again once the base is, and is then expected to match the r07
  column.
* The whole sign-off ran only on the r06 build under the constraints of that
  time. Its record row is not written, because the figures that it would hold
  must come from the base that the current constraints build. On the r07 base
  only the logic, frozen and timing groups, the scan shift and the port traces
  ran. The SRAM paths rest on typical-only views and are estimates.
