Trials on the base's placement and clock misses
===============================================

Release 1.5's base (trial e68) misses three targets that release 1.4's met or
came closer to: 95% of the template store north of the map SRAM (93.1%),
port-register skew on core_clk of at most 0.231 ns at ss (0.299 ns in
functional mode, 0.338 ns in shift mode), and a tree no deeper than release
1.4's (21 levels against 18, 6.475 ns of insertion against 6.00 ns). This
record covers trials on each, made after release 1.5 was signed off, from the
flow of release 1.5 with one change each. None of them is in the released
flow, so no layout of release 1.5 changes. Every trial starts from a rebuild
of e68 that equals it in every byte of its final DEF. The figures are from
sign-off's placement, routing, slack and clocks checks at 85 MHz and from make
clocks, not from release runs.

Template store
--------------

The store's words run its full width, and its rows stack north to south.
Global placement by wire length alone puts the store at x 970 to 1,475 um,
every flop north of the map SRAM's top edge (y 674.9 um). Timing-driven global
placement then moves it east to x 1,046 to 1,865 um, so it straddles the gap
between the score SRAM (east edge 1,324 um) and the map SRAM (west edge
1,475 um). Rows 12 to 15 are the lowest band, lying on the SRAM's top edge,
and the gap is the only place where rows go on below that edge. 111 of the
112 flops that miss are there after global placement.

Timing does not pull them: the word-gate enables have 5.0 to 5.2 ns of slack
at global placement. The write data does. The data pins of rows 12 to 15 share
nets whose other pins average (1,467, 661) um, 551 of 892 of them west of the
SRAM, and 25 write-data buffers in the gap feed the 112 flops from the
register file below them. North of the SRAM the rows are 47% used, so room is
not the limit. Placed with the same flow, release 1.4's RTL leaves 4 flops
south and the mended RTL with the registered write enable put back leaves 36,
so the combinational enable accounts for most of the miss and the front end's
mend for the rest.

=====  =========================================================  ==============================================
Idea   Change                                                     Result at placement
=====  =========================================================  ==============================================
p1     region for the 1,632 flops north of the SRAM, at the       100% north, but the placer kept every other
       floorplan                                                  cell out of it: lanes and selector moved east,
                                                                  setup +1.635 ns (+1.835), overflow 7,364
p2     the same region, made just before detailed placement       9,254 of 9,474 other cells evicted, setup
                                                                  -4.372 ns, overflow 103,333
p3     flops below the edge set on the first row above it         legalization put many back: 96.0%
p4     flops below the edge moved north together by the depth     99.7%, setup +1.838 ns, overflow 1 track,
       of the lowest one (86.1 um), before legalization           wire 3.508 m (e68 3.517 m)
=====  =========================================================  ==============================================

Trial e69 is p4 to GDS:

==========================================  ==============  ==============
Figure                                      e68             e69
==========================================  ==============  ==============
store flops north of the map SRAM           1,520 (93.1%)   1,627 (99.7%)
setup at 85 MHz, ss                         +0.231 ns       +0.091 ns
hold                                        +0.087 ns       +0.089 ns
ECO stage's own setup check (11.765 ns)     +0.184 ns       +0.042 ns
core_clk insertion, skew at ss              6.475, 1.331    6.525, 1.369
tree cells, levels                          1,340, 21       1,297, 19
port-register skew, functional and shift    0.299, 0.338    0.114, 0.216
cell area                                   459,175 um2     460,231 um2
==========================================  ==============  ==============

Setup at placement is unchanged and the template read-bus flops moved 3.3 um
at most. The 0.14 ns are lost after the tree, on the template read bus into
the lanes (tmpl_rd_data[36] to lane 7), whose data path is 0.2 ns longer with
other buffers. Its saturating ECO (s71) closed with +0.039 ns at 85 MHz, and
its metal change (m72) stopped: "no way through the groups" on the way from
(1,399, 171) um toward (2,714, 1,567) um. Neither was traced further, so e69
is not a candidate as it stands.

Port-register skew
------------------

All 32 stk_data flops of the stack FIFO read 0.276 to 0.299 ns before the mean
arrival. They hang behind u_stack_fifo.u_data_gate (sdlclkp_4, level 17),
which sits under a trunk buffer and drives its three leaves over 238 um with no
branch buffer; in release 1.4's tree the same gate fed a clkbuf_16 branch. In
shift mode the readout's clear flops (clear_busy, acc_hold, clear_drain) read
0.338 ns early, behind a single-load clkbuf_4, and the read and bank 3 valid
flops 0.233 to 0.242 ns. All sit in the north-east of the logic, under one
trunk buffer, and the placement estimate at the tree stage shows them only
about 0.10 ns early, so the tree builder does not see the gap.

Trial e70 gives each leaf's group of these registers a clkbuf_4 of its own
after the tree and before timing repair (insert_buffer -load_pins at the
group's centre), from a list that the outline names; the compact outline's
list is empty and its layout stays equal to c11's. Seven buffers over 42 flops;
the ECO stage's leaf-slew rounds made the three stk_data buffers clkbuf_8.

==========================================  ==============  ==============
Figure                                      e68             e70
==========================================  ==============  ==============
port-register skew, functional and shift    0.299, 0.338    0.158, 0.222
port-register skew, functional, tt and ff   0.195, 0.136    0.089, 0.058
setup at 85 MHz and 75 MHz, ss              +0.231, +1.799  +0.340, +1.908
hold                                        +0.087 ns       +0.094 ns
power at 75 and 85 MHz                      71.33, 73.30    71.43, 73.41
ECO stage's own setup check                 +0.184 ns       +0.258 ns
core_clk insertion, skew at ss              6.475, 1.331    6.442, 1.295
tree cells, levels                          1,340, 21       1,347, 21
hold cells                                  135             122
worst clock-path slew (limit 0.45 ns)       0.396 ns        0.411 ns
==========================================  ==============  ==============

make checks and make equiv-final passed on e70. Shift mode's figure is now set
by the late side, the short-frame counter (cnt_short[25], +0.225 ns), with
9 ps to spare, and the list was measured on e68's tree, so a new netlist or
placement needs it measured again.

The saturating ECO on e70 (s72) added 338 cells and moved 16, and its layout
reads +1.905 ns at 75 MHz and +0.337 ns at 85 MHz (s70: +1.754 and +0.186),
hold +0.093 ns, power 71.50 mW, with sign-off's frozen check passing and make
checks and sat-checks passing. Its port-register skew is 0.153 ns in
functional mode but 0.395 ns in shift mode, set by u_bank3.saturated, a flag
that the ECO adds after the tree, as on s70 (0.388 ns), which the pending row
does not name. The metal change on s72 (m73) failed all three tries. On the
first it took the same spares as m71, and bank 2's clear NAND loaded
u_regfile.access_wdata[6] to 0.51 ns against the 0.50 ns limit. On the second
it passed over the decode group's NAND gates, and the write-data nets reached
0.65 to 0.95 ns. The third stopped with "no spare buf_8 left in decode_0
regfile_1 regport_0". On m71 the same net reads 0.495 ns, 5 ps inside the
limit, against 0.285 ns before the change, so release 1.5's metal change has
almost no margin there.

Both changes together
---------------------

Trial e72 carries both the store move of e69 and the port-register delays of
e70. Its base stopped at the ECO stage's setup check at 85 MHz (-0.263 ns); read
with the check at 13.333 ns instead, so that the layout itself is the same, it
gives:

==========================================  ==============  ==============
Figure                                      e68             e72
==========================================  ==============  ==============
store flops north of the map SRAM           93.1%           99.7%
setup at 85 MHz and 75 MHz, ss              +0.231, +1.799  -0.218, +1.350
hold                                        +0.087 ns       +0.091 ns
port-register skew, functional and shift    0.299, 0.338    0.126, 0.217
core_clk insertion, skew at ss              6.475, 1.331    6.543, 1.416
tree cells, levels                          1,340, 21       1,302, 19
power at 75 MHz                             71.33 mW        71.15 mW
==========================================  ==============  ==============

The failing path runs from u_template_store.tmpl_rd_data[85] to lane 9's
group sum, about 1.2 mm through a buf_12 driving 0.19 pF. Both flops stand
where they do in e69, with the same clock arrivals, and e69 reads +0.225 ns on
that endpoint, so the loss is in the buffering of that one net. With the store
moved, the listed port registers arrive 0.11 to 0.18 ns after the mean
(e69 alone: 0.06 to 0.08 ns before it), so the list does not fit that
placement, and e69 meets the skew target without it.

For e69's metal change, bank 3's clear had to run 2.7 mm from (1,399, 171) um
to the bank3_0 group. Its first try went through regfile_1 and extractor_0 and
broke the slew limit on its own runs (0.65 to 0.72 ns); on the second, every
group within 800 um of the start had no free buf_8 left, since regfile_1's were
passed over and decode_0's and control_1's carried clears 0 to 2. A replay of
the hop search from the spare list with the passed-over spares counted as free
finds a way through regfile_1, extractor_0 and channels 4, 6 and 7.

Tree depth
----------

The flow is not the cause: the installed tools rebuild release 1.4's tree from
release 1.4's sources (17 levels at the tree stage, 18 once routed, and 4.92
to 5.16 ns at the tree stage), and
release 1.5's flow on release 1.4's netlist gives the same placement and tree
byte for byte. The extra levels come with the mended netlist's placement. They
lie in the trunk above the gates, on almost every path, as single-load
repeaters and stacks of clkbuf_4 a few um apart: the builder pads. The branch
that sets the latency is the selector's peak-register gate,
u_selector.u_peak_gate, whose 34 flops lie in clusters about 650 um apart (y
about 250, 700 and 900 um). Its subtree is 4 levels and 1.70 ns deep (3 and
1.42 ns in release 1.4), it takes the earliest gate clock of the tree
(4.23 ns), and every other branch is padded to it. With the 7 southern
peak_pos flops disconnected, the tree at the tree stage drops from 20 to 18
levels and from 5.45 to 5.66 ns to 4.98 to 5.14 ns. Bank 2's write gates, the
latest sinks, are 21 ps after the latest register and add no levels.

Trial e71 moved those 7 flops onto a copy of their gate before the tree:

==========================================  ==============  ==============
Figure                                      e68             e71
==========================================  ==============  ==============
tree levels                                 21              17
core_clk insertion, skew at ss              6.475, 1.331    6.068, 1.337
tree cells                                  1,340           1,426
port-register skew, functional and shift    0.299, 0.338    0.123, 0.150
setup and hold at 85 MHz                    +0.231, +0.087  +0.643, +0.086
equivalence of the final netlist            EQUIVALENT      INCONCLUSIVE
==========================================  ==============  ==============

The equivalence job found no relation between the registers, so e71 cannot be
signed off as it stands, and it adds 86 tree cells. The equivalence tool reads
each clock gate as a latch register, and the copy is one with no partner in
the RTL ("registers without partner (clock gates): candidate
u_selector.u_peak_gate.u_cell_south"). Allowing cloned gates, reading gates as
enables, naming the copy as synthesis names its own, and settled mode all gave
the same answer, and a job with the resets named searched for 1,211 s and gave
none.

The flops split because their cones do. peak_pos[3..9] take their D from the
correlator's score position (x 720 to 800 um, y 222 to 238 um) and drive the
score SRAM's read address, both in the south; peak_pos[0..2] feed the high-word
read at y 700 um, peak_score sits with its compare at y 727 to 776 um, and
peak_dx and peak_dy with the border logic at y 885 to 915 um. Trials e73 and
e74 keep the gate's registers together instead: before legalization, the
registers of a named gate that lie farther than a set distance from their
median are put on the centre of the others, and the legalizer spreads them.
e73 (500 um) moved the 7 southern flops, e74 (300 um) 17:

==========================================  ==============  ==============  ==============
Figure                                      e68             e73             e74
==========================================  ==============  ==============  ==============
tree levels                                 21              17              18
core_clk insertion, skew at ss              6.475, 1.331    6.260, 1.399    6.293, 1.501
tree cells                                  1,340           1,399           1,310
port-register skew, functional and shift    0.299, 0.338    0.177, 0.198    0.242, 0.243
setup and hold at 85 MHz                    +0.231, +0.087  +0.360, +0.072  +0.367, +0.095
ECO stage's own setup check                 +0.184 ns       +0.288 ns       +0.229 ns
equivalence of the final netlist            EQUIVALENT      EQUIVALENT      EQUIVALENT
==========================================  ==============  ==============  ==============

The peak branch falls from four levels to two in e73 and to one leaf in e74,
and the latest sink is again an accumulator SRAM's write gate (6.260 and
6.293 ns). The earliest sinks come earlier too (5.373 and 5.297 ns against
5.686 ns), so skew rises. e73 meets the port-register target and is the one
carried further.

e73 through all three layouts
-----------------------------

The saturating ECO on e73 (s73) added 346 cells and moved 8 (limit 400), and
the metal change (m74) passed at its second try with 50 spares and no cell
added, moved or resized. Its first try tapped a repair buffer's net with the
strobe's a21o and read 0.54 ns there, so those spares were passed over. On m74
u_regfile.access_wdata[6] reads 0.431 ns against 0.488 ns on m71 in the same
query of sign-off's ss extraction, against the 0.50 ns limit. Sign-off's
placement, routing, slack, clocks and power checks (and frozen on s73 and m74)
passed at both grades, and so did make checks, sat-checks and m1-checks, make
clocks' slew checks (worst 0.419 ns), and the equivalence of all three final
netlists. One electrical run on m74 at 85 MHz passed.

==========================================  ======================  ======================
Figure                                      e68, s70, m71           e73, s73, m74
==========================================  ======================  ======================
setup at 75 MHz                             +1.799, +1.754, +1.742  +1.928, +1.922, +1.913
setup at 85 MHz                             +0.231, +0.186, +0.174  +0.360, +0.354, +0.345
hold                                        +0.087, +0.082, +0.078  +0.072, +0.072, +0.068
power at 75 MHz                             71.33, 71.41, 71.41     71.50, 71.58, 71.59
port-register skew, functional              0.299, 0.306, 0.309     0.177, 0.184, 0.184
port-register skew, shift                   0.338, 0.388, 0.395     0.198, 0.202, 0.206
core_clk insertion at ss                    6.475, 6.529, -         6.260, 6.271, 6.291
core_clk skew at ss                         1.331, 1.363, -         1.399, 1.406, 1.417
tree cells, levels                          1,340, 21               1,399, 17
==========================================  ======================  ======================

e73's flow is the candidate for the next release: it meets the port-register
target on every layout and gains 0.13 ns of setup, for 15 to 10 ps of hold,
59 tree cells and 0.17 mW. None of these figures is from a release run.

The store move with the gathering
---------------------------------

Trial e75 gathers the peak register and then moves the store north, both
before legalization. Its base reads 99.7% of the store north, +1.885 and
+0.317 ns of setup at 75 and 85 MHz, hold +0.096 ns, 71.23 mW, port-register
skew 0.167 and 0.170 ns, insertion 6.117 ns, skew 1.325 ns and 1,413 tree cells
in 19 levels, and its saturating ECO (s75, 357 cells added, 8 moved) the same
setup and hold +0.094 ns, with checks and equivalence passing. Its metal change
(m76) failed. Bank 3's clear starts in the register file's groups, whose
buf_8 the first three clears had taken, and its run across the map SRAM to
extractor_0 (about 720 um, no group between) read 0.62 to 0.64 ns; its NAND's
tap on access_wdata[7] read 0.50 ns. The second try found no free buffer
within 800 um of the start. Barring hops inside the start's own group, which
gain no reach, left the metal change of s70 equal to m71 byte for byte but did
not save m76: the run across the SRAM read 0.68 to 0.70 ns, and a retry
rerouted the write-data nets to 0.63 to 0.86 ns. Why that crossing routes so
much worse than on m74 (807 um, passed) was not traced; the moved store rows
north of the SRAM are a guess.

Where the changes are
---------------------

The changes of e69, e70 and e73 stand on the branches trial-store-north,
trial-port-leaves and trial-peak-gather, each one commit on release 1.5's flow.
e71's gate copy, e74 and e75 with its metal-change variant were scratch
variants and were not kept.

What was not run
----------------

* Release runs on any of these trials: only sign-off's placement, routing,
  slack and clocks checks ran on the bases, not DRC, LVS, antennas, power, IR
  drop, gate-level simulation, mutants or the record.
* The 75 MHz configuration of e69, e71 and e74, and make checks on e74.
* The saturating ECO and metal change on e71 and e72, and metal revision 1 of
  e70 and e75, whose metal changes failed.
* The compact derivative with e73's flow: its outline names no gate, so its
  layouts should not change, but that was not built.
