First route and slew closure
============================

The first layout-only sign-off of the twelve-lane layout (checks of the logic,
timing, layout and deck groups) passed everything but two checks. Slack passed
in every mode at every corner (setup +1.08 ns, hold +0.089 ns), and routing, DRC
and LVS were clean::

    FAIL  electrical  slew/func/ss_100C_1v60: 15 pins over; worst antbuf7273/A 1.012 ns (at most 1)
    FAIL  clocks      slew/func/tt_025C_1v80: 179.16 ps (at most 150), u_tile_store.g_row[33].bits[3]$_DFF_P_/CLK; 233 of 7353 pins over

Clock slew. A stronger clock-gate cell (sdlclkp_4) alone made it no better
(173.5 ps, 290 pins over, now on template words), so the gated nets themselves
were not the cause. The tree builder's log showed that it aimed its leaves at
162.8 ps, above the 150 ps bar, and routed leaves loaded up to a fifth more than
estimated. The tree step now sets a 150 ps limit on clock paths for itself, and
the builder aims at 115.5 ps. The core_clk tree grew from 885 to 1,711 buffers,
and clock power rose by about 2.2 mW.

Data slew. The antenna buffers added after the repair at global route took a
few nets just over the SDC's 1.0 ns, and a second repair after antenna repair
was not enough: 54 pins were then over, worst 1.082 ns. On the routed layout
the extracted load of the longest nets spreads from 0.6 to over 2 times the
global-route estimate, so no margin at global route covers them. A new stage on
the routed database extracts every corner with the kit's rules, repairs slew
and load, legalizes only the new and resized cells and reroutes the touched
nets. It added 71 buffers and resized 108 cells.

Scan stitching by location had placed a lockup latch behind the first stage of
the request synchronizer in this layout (the earlier one passed by chance), and
the crossing check failed. The stitching now swaps each second stage into the
place right after its first stage and stops if any first stage is followed by
another flop.

================  ==================  ==================
Figure            before              after
================  ==================  ==================
data slew, ss     54 pins over        0 over, worst 0.870 ns
clock slew, tt    173.5 ps, 290 over  136.3 ps, 0 over
port skew, ss     0.174 ns            0.150 ns
setup / hold      1.083 / 0.089 ns    1.144 / 0.091 ns
================  ==================  ==================

Still open after this run: four nets into SRAM data pins break the antenna
rule on met4 (worst _01502_ at u_bank2.u_acc_s.u_macro/din0[23], ratio 3861
against 400). The router's own antenna check passes them, because it credits
one diode to both SRAM pins of each net. They were already present before the
slew stage and are listed as pending.
