Twine-LIS plan review
=====================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. DR-1 to DR-16 are
their findings. A second review of the unit boundaries added R2-1 to R2-5. The
fixes are part of Twine-LIS specification and Twine-LIS interface. A read of
the signed-off base revision (specification, floorplan script, constraints,
run records and layout picture) added R3-1 to R3-11, which concern closure
rather than function. R4-1 to R4-7 record the faults found in the work of
release 1.1, which gates the SRAM port and register clocks to meet the power
goal of the specification. Release 1.2 adds spare cells, decap and a metal
revision, and makes one change in metal only. R5-1 to R5-8 are the findings of
the review of its plan, and R6-1 to R6-10 those of a reviewer who had no part
in the specification's sections for it and was given only the requirements
and those sections. R7-1 to R7-11 record the faults found while closing
release 1.2 (run record r14). Release 1.3 recovers area and power on the same
RTL. R8-1 to R8-7 are the findings of the review of its plan, and R9-1 to
R9-10 those of a reviewer who was given only the requirements, the
specification and the run records. R10-1 to R10-9 record the faults found
while closing release 1.3 (run record r15). Release 1.4 adds an 85 MHz speed
grade of the same three layouts. R11-1 to R11-4 are the findings of the review
of its plan, R12-1 to R12-11 those of a reviewer who was given only the
requirements and the specification's section Speed grades, and R13-1 to R13-8
record the faults found while closing it (run record r16). Release 1.5 adds a
compact derivative of the block. R14-1 to R14-6 are the findings of the review
of its plan, R15-1 to R15-11 those of a reviewer who was given only the
requirements and the specification's section Compact derivative, and R16-1
onwards record the faults found while closing it (run record r17).

The runs named below are runs of the top-level testbench: the workload run,
the hazard run, the resets run, and edge-case runs. The accumulator pipeline
also carries two RTL assertions, one on issue-to-write latency (at most five
cycles) and one against a read and a write of the same word on one edge.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 29 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A readout hold on a photon already past the extractor stretched issue
       to write to six cycles (hold, read at edge 3, data at 4, sum at 5,
       write at 6), beyond the five-cycle bound.
     - serious
     - The write is latched at edge 4 straight from the adder output, and the
       sum register stays for the one-cycle loop. Issue to write is four
       cycles and one hold makes five. Readout reads are at least three
       cycles apart, so no photon is held twice.
     - Assertion in the photon stage that no photon is held twice (so issue
       to write is at most five cycles), active in every run, the workload run,
       and the readout run with the interval at 1 while stacking.
   * - DR-2
     - With the write at edge 5, a photon three behind on the same word, whose
       read had been suppressed, needed a sum that had already left the sum
       register, so an update was lost.
     - serious
     - Removed by DR-1. Only the one-ahead and two-ahead forwards remain, and
       both come from the sum register.
     - Hazard run with photons on one word 1 to 4 cycles apart, with and
       without a hold between, and the same-word assertion in the bank. A
       formal proof of the bank (make proof) checks every macro write, every
       zero write, write_hit and every readout word against a model that
       applies each accepted update in order, wrapping in the base revision
       and saturating, with the sticky flag, in the saturating one. It passes
       bounded to 10 cycles and by k-induction on both revisions, and fails
       with a counterexample on a distance-1 forward that ignores the macro
       select (make proof-case).
   * - DR-3
     - At TILE_Y = 0 and 12 lanes the decision came near cycle 3,450, before
       map words 113 to 127 were written. The extractor read the previous
       frame's words, could read a word on the edge it was written, and
       stacked a frame that an early pix_sof then dropped.
     - serious
     - A decision is taken only after its frame's last map word is written,
       and a frame dropped before then gets none.
     - Edge-case runs for TILE_Y 0 and 24 with sparse frames, and for a short
       frame after an early decision.
   * - DR-4
     - Only the read-add-write wrote the accumulators, so the first stack was
       undefined and no stack could restart from zero. A clear while photons
       flow could also be overwritten by a sum in flight.
     - serious
     - CLEAR_STACK holds the extractor and the readout, drains the bank
       pipelines, and writes zero to all eight macros in 512 cycles.
     - Every run clears before stacking. Edge-case run with a clear
       mid-stream.
   * - DR-5
     - A core reset during a register read let reg_ack rise 30 to 70 ns into
       the reset with cleared read data. A reg reset during a write let the
       core write reset values of the held address and data.
     - serious
     - The bundle registers have no reset. The first fix, clearing the
       handshake flops of both sides with either reset, was replaced by R2-1
       and R2-2.
     - Resets run: each reset alone in every cycle of a register transfer,
       the resets together, from a random start state, and an access in the
       first cycle after each reset.
   * - DR-6
     - A template reload (48 writes or more, about 800 core cycles) overlapped
       a correlation about half the time at 8 lanes, so a frame could be
       scored with a mixed template and stacked at a wrong shift. A TILE_Y
       change mid-frame built the tile from two origins.
     - serious
     - Template writes apply only while stopped, and otherwise set
       TEMPLATE_ERROR (tightened by R2-5). Frame settings are copied at
       pix_sof.
     - Edge-case run that writes the template and the tile origin while
       frames flow, checking the error bit and unchanged scores.
   * - DR-7
     - Word-by-word map release waited for the extractor to pass a rejected
       frame's words, which it never reads, so pix_ready stayed low for good.
       The same held after reset.
     - serious
     - A rejected frame releases its half at its decision, a dropped frame at
       the drop, and both halves are free after reset.
     - Edge-case run with every frame rejected at full rate, frame_cycles at
       4,160.
   * - DR-8
     - With dense frames (4,096 photons, TILE_Y = 0) the decision of frame
       N + 2 came while N was extracted and N + 1 waited, overwriting a single
       decision register.
     - serious
     - Two-entry decision queue. No correlation starts while it is full.
     - Edge-case run with dense frames at small TILE_Y, against the model.
   * - DR-9
     - The die was sized as a 1.6:1 core plus a ring margin, so its ratio came
       out at 1.577 to 1.589. A 1.6:1 die with the ring inside left no room
       for the planned channels and rows.
     - serious
     - The die is 1.6:1, the core is the die less the margin, and the vertical
       stack is derived inside the core.
     - Floorplan check in CI (outline ratio, utilization) and the sign-off
       die figures.
   * - DR-10
     - Seven of the nine read address bits of each macro lie on the east edge
       near the bottom or on the bottom edge, away from the read data, so the
       read ports could not face the central channel.
     - minor
     - The rows are oriented so that the bottom edges face the central
       channel, and the read data comes round through 80 um vertical
       channels.
     - First placement: congestion map, read-data and write slack, layout
       picture.
   * - DR-11
     - The readout's one-cycle wait on a same-word write could land on the
       next write to that word, and reissuing the read would hold a photon
       twice.
     - minor
     - The readout compares with the word written in its cycle before it
       registers its decision, and otherwise tries the next cycle. No read is
       reissued.
     - Hazard run with readout reads aimed at words being written.
   * - DR-12
     - At full readout rate the readout held the extractor every cycle, so a
       2,048-photon frame needed about 6,300 cycles.
     - minor
     - Readout reads are at least 8 cycles apart while frames are stacked and
       at least 3 otherwise.
     - Edge-case run with full-rate readout (interval 1) while stacking.
   * - DR-13
     - A saturated frame scores equally everywhere, peaks at the first
       position on the border, and was stacked 12 pixels off.
     - minor
     - A peak on the border of the search range rejects the frame.
     - Edge-case runs with a saturated frame and with a star at the edge of
       the search range.
   * - DR-14
     - The rate budget charged all 520 readout reads of a frame period to the
       extraction window and took the whole map half as due at once. It gave
       about 1,020 photons at 4 lanes against the required 1,450.
     - minor
     - The budget counts the extractor's cycles within 4,160 a frame and keeps
       it ahead of the front end, so 4 to 12 lanes all sustain 2,048 photons
       at interval 8.
     - Workload run at LANES = 12, the chosen value. Workload (TILE_Y 12 and
       24, 2,048 and 2,400 photons) and hazard runs on the RTL at LANES = 4, 8
       and 12 (make lanes, run record r09) give 4,160-cycle frames at every
       lane count with pix_ready never low.
   * - DR-15
     - An asynchronous core reset in a write's setup window could write a sum
       to a half-changed address.
     - minor
     - Macro address and data registers have no reset. Only the valid bits
       behind the select pins are reset, and the stack is undefined after a
       core reset until cleared.
     - Resets run with resets in mid-traffic, each followed by a clear.
   * - DR-16
     - The unit estimates give about 25,000 cells at 8 lanes and 29,500 at 12,
       so choosing LANES nearest to 37,000 always gives 12 lanes and enlarges
       the congested correlator region for no gain in rate.
     - minor
     - None. The requirements size the block at 37,000 cells and accept 4 to
       12 lanes, so the first synthesis count decides LANES and any remaining
       gap corrects the planned size. The correlator region got no density
       limit in the end: at 70% and 85% of its sites it lengthened the global
       route by 8.7% and 3.6% with no gain in slack (run record r07).
     - First synthesis count and the congestion map of the first placement.
   * - R2-1
     - A reset of one clock domain cleared live flops of the other. A reg
       reset in the middle of a threshold write could load half of the
       register.
     - serious
     - Every reset acts only in its own domain. The core sees a reg reset only
       as its synchronized request falling.
     - Resets run with a reg reset in every cycle of a write, checking that
       the register holds the old or the new value whole.
   * - R2-2
     - A core reset that dropped reg_ack in mid-handshake made the access
       repeat, and its acknowledge answered the next request.
     - serious
     - Only the reg reset clears the port side. A reg_ack already given stays
       until reg_req falls, and a request still waiting is carried out after
       the core reset. The request level falls when reg_ack rises, and the
       core reset lasts at least 12 core_clk cycles, so an acknowledged
       access is never repeated.
     - Resets run with a core reset in every cycle of a read and of a write,
       checking the read data and that no access is repeated.
   * - R2-3
     - A stack clear joined the tail of one readout pass and a new pass into
       one overlong packet.
     - serious
     - The pass in progress runs to its stk_last, a pass starts only after the
       previous stk_last is taken, and STACK_PASS names the first clean pass.
     - Edge-case runs with a clear mid-stream and a clear under
       back-pressure, checking stk_last every 4,096 words and STACK_PASS.
   * - R2-4
     - A clear during extraction left part of an old frame in the new stack.
     - serious
     - At a clear the frame being extracted and the queued decisions are
       discarded, and every frame whose pix_sof came before the clear is
       rejected.
     - Edge-case run with a clear mid-stream, against the model.
   * - R2-5
     - Clearing RUN allowed template writes while a frame was still being
       correlated.
     - serious
     - Clearing RUN drops a partly received frame and lets complete frames
       finish. STOPPED rises only when nothing is in flight, and template
       writes apply only while STOPPED.
     - Edge-case runs with RUN cleared during a correlation and with template
       writes while running.
   * - R3-1
     - The outline was derived from the synthesized area at each run, so a
       later netlist would have moved it away from the outline fixed at RTL
       freeze.
     - serious
     - The floorplan script sets the frozen die (3430.48 x 2144.05 um), and
       the specification's limits hold die_area_um2 to 7,354,000 to 7,356,000.
     - The die-area goal of every sign-off run.
   * - R3-2
     - The pending list held the cell count as a miss, though 74,000 cells is
       a ceiling.
     - minor
     - The row is removed, and the Size section states the ceiling and the
       corrected planned size.
     - The size check of every sign-off run.
   * - R3-3
     - The score and map SRAMs stood 150 um either side of the middle channel,
       so the placer gathered the logic around them, the front end sat about
       1.5 mm from the pixel pins and the density and room rules of the
       specification were not applied.
     - serious
     - Data-flow floorplan: map SRAM under the middle channel, score SRAM west
       of it, front end held beside the pixel pins, four free sites beside
       every sum register bit. The stores' density limit was tried and
       dropped.
     - Run record r07 and the floorplan check's rules on SRAM places, front
       end distance and room beside each bank.
   * - R3-4
     - The worst setup path (r04) was not analysed: six delay cells from
       shift-mode hold repair sat on every access_wdata bit.
     - serious
     - Shift-mode hold checks across clocks into D pins, which scan_en leaves
       unused, are dropped. The delay cells fell from 262 to 2.
     - Run record r11 (ten worst paths per clock and mode).
   * - R3-5
     - The SRAM pin exception said no cell drives 0.04 ns, which is met at tt,
       and left those pins at 1.0 ns.
     - minor
     - The block is held to 0.5 ns, and the exception gives the Liberty
       figures and the measured slews.
     - Run record r11 (SRAM pin slews at each corner).
   * - R3-6
     - Bit 31 of the short-frame counter stuck at 0 survives the mutants.
     - minor
     - A counter run presets all six counters through the bench and checks the
       carry into bit 31 and the wrap on the register port. It kills the
       mutant (make counter-wrap), but sign-off forbids a bench that reaches
       into the design, so the survivor stays in the sign-off count.
     - make counter-wrap and its bad input (make lanes-cases).
   * - R3-7
     - The bench could not set LANES, so 4 and 8 lanes were never run at the
       top level.
     - minor
     - A bench define sets LANES.
     - make lanes, run record r09.
   * - R3-8
     - DR-2's proof was not run.
     - minor
     - SBY proof of one bank against an in-order sum model, both revisions.
     - make proof and make proof-case.
   * - R3-9
     - The core_clk tree took 19 levels and fs_clk ten levels for 139 sinks.
     - minor
     - The 150 ps slew limit holds the register clock pins only, which
       spaces the trunk repeaters further. fs_clk has 5 levels, core_clk 18.
     - Run record r11 (trees at each corner) and the clocks check.
   * - R3-10
     - The README named bash .ci/run as the test command, which ran the
       README's test command.
     - minor
     - The README names make ci, which .ci/run calls after installing.
     - CI.
   * - R3-11
     - make signoff had never run as one command from a clean checkout.
     - minor
     - make signoff builds both revisions and runs a release run of the
       sign-off command on each, then the project's checks and proofs.
     - Run record r12: exit 0 in 74 minutes, SIGNOFF PASS on both.
   * - R4-1
     - Release 1.0 drew 113.9 mW on the workload (estimate, run record r12)
       against the specification's 75 mW, and the figure had no breakdown.
       By group the macros took 90.3 mW, 40.3 of it on clock edges of ports
       that were selected in at most 9.1% of cycles but clocked in every one.
     - serious
     - Power is reported by group, and SRAM port duty is measured on the
       workload. The clocks of the SRAM ports and of rarely loaded registers
       are gated (R4-2).
     - Run record r13 (power by group and port duty, with release 1.0 as the
       before column).
   * - R4-2
     - With port 0 of each SRAM gated on writes alone, a read of the
       last-written word, with no write between, was compared with the stale
       write latched by the macro and returned X. The hazard run failed (live
       stack words read 0) and the workload lost 22 of 12,288 photons.
     - serious
     - Port 0 is also clocked on every read, so each read edge latches the
       current write select, as in release 1.0. 50 register gates on 1,478
       flops open when their registers load and while the reset is asserted.
       The workload power is 70.6 mW (estimate), inside the 75 mW goal.
     - Testbench on the release 1.1 RTL. Port traces of the workload (69,615
       cycles) and hazard (60,132 cycles) runs equal those of release 1.0's
       RTL. Bank proof on the gated wrapper (make proof, make proof-case).
       Run record r13.
   * - R4-3
     - The core_clk tree misses the targets of release 1.1 at ss, with an
       insertion of 5.578 ns against 3.5 ns and a skew of 0.985 ns against
       0.5 ns (5.593 and 0.995 ns on the saturating layout). The read clock
       pins of the north-row SRAMs are about 3.8 mm of routed wire from the
       clock pin and need about 3.3 ns before their clock gate.
     - serious
     - None found. The tree builder's own settings, a trunk drawn from the
       floorplan, and hand-built leaves evened out by delay cells were
       tried. The flow keeps the builder's tree, with
       each SRAM port gate beside its macro pin and each row gate at its
       registers' centre. Both misses stand open in the sign-off pending list
       with their cause, and Twine-LIS integration notes (Clocks and resets)
       give the insertion to balance against.
     - make clocks and sat-clocks, run record r13. Cells (1,283), clock power
       (6.7 mW) and register clock-pin slew (125 ps) meet their targets.
   * - R4-4
     - On the gated base one bank's clock leaves lie up to 0.6 ns apart at
       ss, and a flag flop on the first sum register's leaf left the flag path
       of the saturating ECO 0.9 ns short.
     - serious
     - Each flag flop takes the leaf of its bank's sum register that the
       clock reaches last. Setup on the touched nets is repaired by sizing
       alone, which adds no cell and leaves the frozen tree. The ECO adds 336
       cells and moves 22 (limit 400).
     - Run record r13: ECO-stage slack at ss of 1.830 ns on the worst
       accumulate loop and 0.105 ns on the SRAM write data (estimate), hold
       +0.074 ns at ff, and the saturating revision's sign-off run.
   * - R4-5
     - Sign-off's RTL equivalence check left 94 of 22,771 compare points of
       the base (92 of the saturating revision) to random cycles in release
       1.0, and 94 of 22,791 and 89 of 22,803 in release 1.1: bits 6 to 16
       of the four banks' weight products (44 points, a 9 x 9 multiply) and
       bits 5 to 11 of the twelve lane accumulators (50 and 48 points, a
       five-operand 14-bit sum). Both are hard for SAT sweeping at its
       conflict limit.
     - minor
     - The project's equivalence job proves the whole final netlist of each
       revision equal to its RTL, about 8 s each on release 1.0's and on
       release 1.1's netlists.
     - make equiv-final and sat-equiv-final. make equiv-final-case shows a
       spoiled gate in a product cone failing.
   * - R4-6
     - The project's checks wrote their output outside the revision's build
       folder, and no case showed that a missing netlist or DEF fails a
       check.
     - minor
     - The checks write under each revision's build folder, and a missing
       netlist or DEF fails the check.
     - make check-cases (missing netlist, missing DEF, and a checkout without
       the release 1.0 commit for the trace comparison).
   * - R4-7
     - The integration notes had no test section. A test program had no chain
       list or shift setup, and nothing warned that a capture pulse common to
       core_clk and reg_clk is untimed across the two clocks, whose insertion
       differs by 4 to 5 ns at ss.
     - minor
     - The Test section of Twine-LIS integration notes gives the chains, the
       shift and capture steps, and the capture rule: one of core_clk and
       reg_clk is captured at a time, or the 77 flops that take data from the
       other clock are masked.
     - make scan-shift (shift through every chain of the final netlist) and
       shift-mode timing in sign-off. Capture is not simulated.
   * - R5-1
     - The kit's merged LEF gives decap_3 to decap_12 CLASS CORE, so the
       saturating ECO's filler removal keeps decap placed in the fill, and
       the free sites beside each bank's sum registers would be taken.
       Decap added after routing can also break spacing to wires.
     - serious
     - Decap is inserted before detailed routing, with blockages over a window
       40 um around each bank's sum registers. The saturating ECO removes any
       decap in that window by master name and fails if decap elsewhere
       changed.
     - The saturating ECO on the release 1.2 base places and routes all its
       cells (run record r14), and DRC at sign-off.
   * - R5-2
     - dont_touch on a spare flop stops the tree builder, while free spares
       are resized by repair, and ties without dont_touch are rebuilt one per
       load by tie repair.
     - serious
     - Spare gates, buffers, diodes and ties are dont_touch from creation,
       spare flops from the end of the tree stage. A check at every saved
       stage fails if a spare changed master, place or orientation, or is
       missing.
     - The spare check in every stage log, and make spare-check-case, which
       moves one spare in a copy of a routed database and sees the check fail.
   * - R5-3
     - A new net from the register file to bank 0 or 3 runs about 1 mm on
       met3, far beyond the antenna ratio of a gate input, and a metal change
       cannot add a diode.
     - serious
     - Stations at the ends of the vertical and central channels, every long
       run ends on a spare buffer input with a spare diode of that group, and
       the metal stage fails on any antenna violation.
     - The metal stage's antenna check and sign-off's antenna check on metal
       revision 1.
   * - R5-4
     - Spare flops on core_clk alone leave no usable flop for a change in the
       register port.
     - minor
     - The register port's group has its flops on reg_clk. The pass-through
       has none.
     - Spare table by region and clock in Twine-LIS specification (Spare
       cells).
   * - R5-5
     - A tie cell abutting o21ai_0 or and3_1 breaks npc.2, and fixed spare
       groups are not padded by the placer.
     - minor
     - A placement blockage of one site on each side of every spare tie cell.
     - DRC at sign-off on all three layouts.
   * - R5-6
     - Routing the touched nets again lets the router move neighbours, and the
       saturating revision has 0.04 ns of hold margin at ff with no way to add
       a hold cell.
     - minor
     - Every untouched net is dont_touch with a fixed wire type while the
       touched nets are routed, and a comparison of the two DEFs fails if any
       untouched net's wiring changed.
     - make m1-final (held-net comparison) and hold at ff of metal revision 1
       against the saturating revision in run record r14.
   * - R5-7
     - A clear placed behind the set term lengthens the saturating revision's
       worst path.
     - minor
     - The clear gates the flag where it enters its own next state.
     - Setup slack of the flag flops in run record r14.
   * - R5-8
     - "Metal revision 0 in release 1.2's layouts" contradicted metal revision
       1.
     - minor
     - The field is 0 in the base and saturating layouts and 1 in metal
       revision 1.
     - ID reads in the benches of all three revisions.
   * - R6-1
     - A flag flop on a gated clock leaf, or a flag held through a second
       feedback gate, would leave a clear unseen, and metal cannot fix either.
     - serious
     - The flag flops are on the sum registers' leaves, which no clock gate
       drives, and every gate of the flag's next state that reads the flag,
       also through repair buffers, is found by tracing the D cone and moved
       to the gated flag.
     - The sat_clear run clears a flag with the pipeline idle, the
       equivalence job of metal revision 1, and the stage log listing each
       moved load.
   * - R6-2
     - A write strobe that stayed high for several cycles would clear a flag
       set on its first edge, and a decode of fewer address bits than the RTL
       compares would alias.
     - serious
     - The strobe takes pending and write with the saturating revision's
       decode of all ten address bits, as the RTL compares them, and pending
       is high for exactly one core_clk cycle a write (Twine-LIS interface,
       Status).
     - The equivalence job of metal revision 1 and the sat_clear run.
   * - R6-3
     - "Metal only" and the frozen layers were not defined, so a check on the
       DEF alone could miss a change below met1.
     - serious
     - li1 and every layer below it, via4 and met5 must not differ; mcon,
       met1 to met4 and via to via3 may. A new connection lands on a li1 pin
       through a new mcon.
     - make gds-compare, with a case of one moved cell that fails, and the
       frozen base layers in sign-off.
   * - R6-4
     - The new nets cross channels that are already busy, and every other net
       is held.
     - serious
     - Tried on the routed saturating revision of every trial base. Its first
       form tapped weak nets 150 to 650 um from the nearest spare group and
       broke the slew limit; the read-back group and eight met4 tracks kept
       free through the channel between the score and map SRAMs (R7-1, R7-2)
       closed it, and metal revision 1 is signed off in release 1.2.
     - The metal stage's route, DRC and held-net comparison, and sign-off's
       electrical check of metal revision 1, in run record r14.
   * - R6-5
     - New wires couple to held neighbours and can take hold margin where no
       hold cell can be added.
     - serious
     - Every group has a delay buffer for a later hold fix, and hold of metal
       revision 1 is compared with the saturating revision's at ff.
     - Sign-off of metal revision 1 and the hold comparison in run record r14.
   * - R6-6
     - Spare flops with RESET_B tied low would sit in reset and break their
       chains.
     - serious
     - RESET_B and the OR-AND gates' B1 are tied high, all else low.
     - make scan-shift on all three final netlists.
   * - R6-7
     - The free site beside a spare tie cell was not held, and one tie drives
       up to 47 inputs.
     - minor
     - Placement blockages hold the sites. The SDC and the Liberty set no
       fanout limit, and a group spans about 60 um, so one tie a group is
       kept.
     - DRC and the electrical check at sign-off.
   * - R6-8
     - Stations were not placed where a vertical channel meets the central
       channel, and the register file's groups were too small for the
       change.
     - minor
     - Each vertical channel has a station at its south mouth and at the
       crossing, a decode group stands beside the access registers, and a
       clear hops through any group with a free buffer, at most 800 um a run.
     - The metal stage's route report, which lists each hop.
   * - R6-9
     - The STATUS text and the outcome table disagreed on reads, a register
       reset during a clearing write had no outcome, and REVISION was defined
       by netlists.
     - minor
     - The read rule is the outcome row alone, a row covers the register
       reset, and REVISION tells the base from the saturating revision.
     - The sat_clear run's resets case.
   * - R6-10
     - A spare removed by a repair would not be found by a check of the spares
       present, and the decap count after the saturating ECO was not checked.
     - minor
     - The spare check compares the list both ways, and the saturating ECO
       fails if decap outside the windows changed.
     - make spare-check-case and the saturating ECO log.
   * - R7-1
     - Metal revision 1's strobe and clears tapped weak nets 150 to 650 um from
       the nearest spare group (the saturating decode's outputs, a write data
       register), and broke the 0.5 ns slew limit at 45 pins, up to 1.49 ns.
     - serious
     - A read-back group stands beside the read data register, where the
       saturating revision decodes STATUS; the strobe is made there, and the
       clears beside the write data registers in the decode group.
     - Electrical check of metal revision 1's sign-off.
   * - R7-2
     - With every other net held, the channel between the score and map SRAMs
       had no free track: the new nets from the decode group north went round
       an SRAM, 2.2 to 2.7 mm for 0.5 to 0.7 mm, up to 1.2 ns of slew.
     - serious
     - The base keeps eight met4 tracks free through the channel under an
       obstruction, which its finish stage takes away; the saturating ECO
       keeps them too.
     - The routed lengths in the metal change's net report, and the
       electrical check of metal revision 1.
   * - R7-3
     - The route stage's setup repair took out about 120 of the SRAM data
       buffers, and a buffer left driving both macros' data pins broke the
       met4 antenna rule at sign-off (ratio 4,036, at most 400), where the
       flow's own check saw none.
     - serious
     - The data buffers are dont_touch in the base; the saturating ECO sizes
       them, and removes none.
     - Antenna check of the base's sign-off.
   * - R7-4
     - The saturating ECO's router took three template-store clock leaves of
       the frozen tree round an SRAM corner (268 ps at tt), and a flag flop
       placed at its bank's centre took a leaf from 0.12 to 0.28 ns at ss;
       the frozen tree cannot be repaired in that revision.
     - serious
     - Clock nets with unchanged pins keep their wires while the ECO routes,
       except beside changed cells, and each flag flop stands beside the sum
       register whose leaf it joins.
     - Clocks check of the saturating revision's sign-off.
   * - R7-5
     - A gated template-store word spreads its flops round the map SRAM's
       south-west corner, and a split by distance alone took sinks on both
       sides to one buffer (243 ps at tt at a register clock pin).
     - minor
     - The split takes the farther of two clusters by place, up to six rounds.
     - Clocks check of the base's sign-off.
   * - R7-6
     - The clock-leaf splits came after the setup sizing and launched the
       template store's registers later: +1.601 ns in the flow, +0.999 ns at
       sign-off.
     - minor
     - Setup is sized again after the clock-leaf rounds.
     - Slack check of the base's sign-off.
   * - R7-7
     - The flag gates of metal revision 1 tapped flag copies driven by buf_2
       cells 100 to 180 um away (0.67 ns), or stood 1 mm from the hold load
       (0.73 ns).
     - minor
     - Each flag gate takes the copy and group of least cost: tap length
       weighted by the driver's weakness, plus any hold load beyond 400 um.
     - Electrical check of metal revision 1's sign-off.
   * - R7-8
     - The saturating ECO's last slew round at a 20% margin, with every net
       free, took 75 nets and the ECO to 404 cells, past its limit of 400.
     - serious
     - Only the nets over a limit are free in those rounds (380 cells).
     - The eco_cells goal of the saturating revision's sign-off.
   * - R7-9
     - The saturating revision's worst path, bank 3's write data of bit 28
       (+0.233 ns at sign-off against release 1.1's +0.403 ns), took the
       clamped sum 385 um west and back: the mask gate behind the clamp was
       placed at the centre of its pins, halfway to the driver of the write
       mask 640 um away, which arrives 7.8 ns earlier than the sum, and two
       buf_12 slew buffers followed. A first reading blamed the SRAM data
       buffer on that path, which the ECO had turned from buf_2 into
       clkbuf_1; its delay was unchanged (0.255 against 0.271 ns). Found after
       the first release run.
     - minor
     - An input of a copied gate that arrives over 2 ns before the gate's
       latest input no longer pulls the gate's place (79 inputs). In trial s24
       the stage's write-data slack rose from +0.053 to +0.485 ns, and the ECO
       took 349 cells in place of 387; on the release layout (s26) sign-off
       reads +0.622 ns.
     - Slack check and eco_cells goal of the saturating revision's sign-off.
   * - R7-10
     - A clock-leaf split after routing put the new clkbuf_16 behind the one
       it relieved, and a split net was split again in the same round on
       timing from before the split: far template-store sinks stood behind up
       to four splits in series, and core_clk's latest arrival at ss rose from
       5.67 to 6.63 ns, its skew to 1.87 ns (27 splits; the run record
       first counted 54, the splits with their nets).
     - minor
     - Where a clock buffer drives the split leaf, the new buffer takes its
       input from that driver's net, beside the leaf, and adds no level; a net
       made in a round is split again only in a later round. Behind a clock
       gate, whose output cannot take more clkbuf_16 loads (1.35 ns of slew
       in trial e18), the split still follows the leaf. Trial e19: 11 splits,
       17 levels, insertion 6.24 ns and skew 1.49 ns at ss; the three clock
       targets stay open.
     - make clocks (insertion, skew, tree cells) and the clocks check of the
       base's sign-off.
   * - R7-11
     - On the saturating layout of trial s24, bank 3's flag gate stands in
       the bank's own group, and the clear's hops, taking the group nearest
       the goal within 600 um, turned back west at bank 2's group and ran out
       of hops: the metal stage stopped.
     - minor
     - A hop must bring the clear nearer its goal; where no group within
       600 um does, one within 800 um is taken.
     - The metal stage's route report and metal revision 1's sign-off.
   * - R8-1
     - A repair-buffer target of 11,700 with up to 1,000 hold cells leaves
       10,700 for slew and other buffers, one below release 1.1's 10,701,
       while release 1.3 keeps the spares, decap and rounds after routing to
       which release 1.2's slew growth (2,637 to 3,900) was ascribed.
     - serious
     - Slew buffers classified by the nets that they serve; the target
       restated as at most 12,500 (16,040 less the hold cells over 1,000 and
       the 475 other buffers then ascribed to the setup margins).
     - Repair buffers by class in run record r15, before and after.
   * - R8-2
     - The tree targets were release 1.1's figures, but on the release 1.2
       placement the tree read 5.67 ns before any leaf split, the split behind
       a template-store gate took the latest arrival to 6.244 ns, and the
       spare flops, spare groups and metal-fix tracks that add to the tree are
       kept.
     - serious
     - The template store's move round the map SRAM's corner traced to the
       spare flops' places in the chains before the timing-driven placement;
       they join the chains behind the tree. The cost of each kept item
       measured by one trial without it; targets are release 1.1's figures
       plus that cost, and below release 1.2's.
     - make clocks on the release 1.3 layouts; trials n1, n2 and n7 in run
       record r15.
   * - R8-3
     - With lower base margins ordinary paths end near +0.3 ns, and the
       saturating ECO sized every endpoint of the design under 0.4 ns on a
       flow that reads 0.14 ns below sign-off, so its rounds would resize
       and move base cells against 47 cells of headroom and a frozen tree.
     - serious
     - The ECO sizes to 0.4 ns only on its own endpoints; its endpoints keep
       in the base the slack that it consumes (Repair margins).
     - The ECO's cell count and the frozen check of the saturating
       revision's sign-off.
   * - R8-4
     - Hold was repaired with scan_en and test_mode free, padding paths that
       neither mode nor sign-off times; 137 data inputs cannot account for
       3,221 more hold cells.
     - serious
     - Hold repaired with the test pins held by mode. The trace found the
       freed pins worth six cells; 3,037 cells stood on shift links between
       leaves and 2,944 came from padding of ends that met the margin.
       Chains ordered by leaf, padding turned off.
     - Hold cells by class in run record r15; hold slack at sign-off in both
       modes.
   * - R8-5
     - Port-register skew was said to return with the tree, but trial e17
       had the worse tree and 0.168 ns, the release layout the better tree
       and 0.273 ns.
     - minor
     - Traced: the two figures are different items. 0.168 ns is the
       functional one, 0.273 ns the shift mode's, where every register reset
       from core_rst_n is a port register; e17 read 0.273 ns too. The scan
       chains' ends, port registers in both modes, move to ungated flops near
       the mean arrival.
     - Port skew at ss, tt and ff in run record r15.
   * - R8-6
     - The hold allowance named only the saturating ECO's routes, while it
       also adds four sinks to frozen leaves, resizes cells and frees clock
       nets, and has no hold repair.
     - minor
     - The allowance is the ECO's measured loss on every base end, which
       covers all of these (Repair margins).
     - Hold slack of the saturating revision at ff.
   * - R8-7
     - Chain order by clock leaf made before the leaf splits after routing
       is undone by a later split.
     - minor
     - Ordered behind the tree; the few links that a split cuts get hold
       cells in the ECO stage's repair, which follows the leaf rounds.
     - Shift hold at ff on the final layouts.
   * - R9-1
     - Every figure of the release 1.3 sections cited run record r15, which
       did not exist when they were read.
     - serious
     - Run record r15 written with the report lines of each figure.
     - Run record r15.
   * - R9-2
     - A hold margin of 0.07 ns from single samples left 0.002 ns of
       headroom; run record r08 had a 0.033 ns loss on a base end on a flag's
       leaf, which on metal revision 1 would end at -0.010 ns.
     - serious
     - Margin 0.10 ns from the worst figures seen (Repair margins); trial
       e26 at 0.07 ns read +0.025 ns at sign-off.
     - Hold slack of all three layouts at sign-off.
   * - R9-3
     - The saturating ECO left base paths alone above -0.14 ns, the largest
       flow-to-sign-off gap seen, where a path with a smaller gap signs off
       negative.
     - serious
     - The ECO sizes every path that reads under 0 in the flow.
     - Setup slack of the saturating revision at sign-off.
   * - R9-4
     - An ECO-stage setup margin of 0.1 ns lay under the 0.18 ns that the
       stage's last slew rounds took in trial e21.
     - serious
     - 0.2 ns.
     - Setup slack of the base at sign-off.
   * - R9-5
     - The endpoint margin leaves the saturating ECO short of its own 0.4 ns
       aim, so it still sizes; and it was not said whether the ECO loads the
       base's extra uncertainty.
     - minor
     - Only the base's repairs load it; the ECO sizing its own endpoints is
       its job within 400 cells.
     - The ECO's cell count.
   * - R9-6
     - No mode times capture; with one pulse on all three clock pins the
       register port's bundle races the request synchronizer.
     - minor
     - The specification states that capture pulses one clock at a time.
     - None; a test protocol for integration.
   * - R9-7
     - Eight spare flops lie by the banks, beside chain 5 alone, which can
       take about six while lengths stay within one flop.
     - minor
     - The spare that loses most by missing its nearest chain chooses first:
       six bank spares join chain 5, bank 0's two the chain passing bank 0.
     - The chain list of the base (trial e30).
   * - R9-8
     - The repair-buffer budget did not add up by kind.
     - minor
     - Measured: the setup margins of release 1.2 added no buffers (trial
       e21 at 0 ns kept 7,921 setup buffers against 7,905), only rebuilt
       logic; the target is met through hold and slew.
     - Repair buffers by kind in run record r15.
   * - R9-9
     - Nothing in the plan brought the port skew to 0.231 ns.
     - minor
     - See R8-5.
     - Port skew in run record r15.
   * - R9-10
     - Nothing checked that the template store stays north of the map SRAM.
     - minor
     - The floorplan check holds 95% of its flops north of the map SRAM; it
       fails the release 1.2 placement (181 of 1,632).
     - make check-floorplan in CI.
   * - R10-1
     - Row gates put at a macro's corner (trial e24) left the tree builder's
       first buffer at the sinks' centre, 1.0 ns of slew on the gate output
       and insertion 6.91 ns.
     - minor
     - Withdrawn; the template store moved north instead (R8-2).
     - make clocks of trial e24.
   * - R10-2
     - A slew margin of 10% at routing left slow nets that the setup repair
       buffered: 2,192 setup buffers in place of 335 (trial e23).
     - minor
     - 20% kept at routing, 10% on extracted wires.
     - Repair buffers of the base.
   * - R10-3
     - Running the tree stage again read the chain list that the last run
       had rewritten: the spare flops stood in it twice (trial e27).
     - minor
     - Stitching keeps a copy of its own list, which the reorder reads, and
       the reorder stops on a flop listed twice.
     - The reorder's own check.
   * - R10-4
     - A leaf split's clone on the net of a clkbuf_4 took 0.55 ns to the
       latest sink (trial e26).
     - minor
     - The feed buffer of a clone is made a clkbuf_16.
     - make clocks (trial e29: insertion 6.069 ns, skew 1.195 ns).
   * - R10-5
     - A chain end chosen behind a template-store gate on the built tree
       read 0.26 ns late at sign-off (trial e29).
     - minor
     - Chain ends are taken among ungated flops.
     - Port skew of the base at sign-off.
   * - R10-6
     - With the spare flops out of the first stitch, their scan inputs were
       left open until the chains were ordered again, and CI's flow check
       failed the placed netlist on 36 unconstrained endpoints.
     - serious
     - The spare flops' scan inputs are tied low in their groups until they
       join the chains.
     - CI's flow check (make ci-flow).
   * - R10-7
     - The ECO stage's last rounds held data pins to 0.475 ns, but sign-off's
       extraction loaded a 294 um net 13% more than the flow's: 0.506 ns at
       sign-off where the flow read 0.450 ns (trial e36).
     - serious
     - The last rounds hold data pins to 0.43 ns.
     - Electrical check of the base's sign-off.
   * - R10-8
     - On the new saturating layout metal revision 1's flag gate of bank 3
       tapped a buf_2 copy of the flag already at 0.34 ns of slew, which read
       0.509 ns at sign-off (trial m37).
     - serious
     - A copy is tapped only where its slew plus an estimate of the tap
       (1.1 ps per um for a drive of 2) stays under 0.43 ns.
     - Electrical check of metal revision 1's sign-off.
   * - R10-9
     - Going each time to the group nearest the goal, bank 1's clear reached
       a group from which no group within 800 um lay nearer the goal, though
       a way round through the channel stations existed (trial m39).
     - minor
     - The clears take the shortest way through the groups, in hops of 600
       um (800 um at twice the cost), at most eight.
     - The metal stage's route report (metal_eco.routes.txt).
   * - R11-1
     - The plan sized the gap from the base alone, but the saturating and
       metal revisions read -0.95 ns at 11.765 ns; the base must hold about
       1.44 ns on the accumulate groups, with the loop fixed at one cycle
       and the ECO 35 cells from its limit.
     - serious
     - Trace all three layouts first; each SRAM write gate on its bank's
       sum-register leaf (the net skew on the worst write data path from
       0.944 to 0.298 ns); repairs aimed at 11.765 ns; the change margins
       measured again (the ECO took up to 1.21 ns, inside the 1.45 ns kept).
     - Run record r16: the trace of release 1.3 at 11.765 ns, the ECO's
       consumption by group at sign-off, and the release runs of
       twine_lis_85 and twine_lis_85-sat.
   * - R11-2
     - An RTL change to the read path or the adders can remove the points
       where the saturating change joins the base, and copying the read
       cones whole took over 600 cells.
     - serious
     - The base RTL is unchanged in release 1.4; the saturating patch is
       release 1.3's. An overflow test on the top bits (two register bits in
       place of thirty) took the ECO from 402 to 350 cells on a trial base
       built from another synthesis, and went with it.
     - The saturating ECO's count in the release (frozen check and goals of
       twine_lis-sat and twine_lis_85-sat); the traces of the final netlists.
   * - R11-3
     - Metal revision 1 cannot size or buffer, and its clears had no slack on
       record; at 85 MHz a 1.5 ns bound at 75 MHz is -0.07 ns.
     - minor
     - Each clear and strobe path keeps 1.57 ns at 13.333 ns, by the choice of
       spares and hops.
     - metal_eco.nets.txt of metal revision 1: 3.15 ns and more at 11.765 ns
       (4.7 ns and more at 13.333 ns); release runs of both metal revision
       configurations.
   * - R11-4
     - The power goal of 78 mW sat below its own derivation, and the plan
       called the 75 mW goal the requirements'.
     - minor
     - Goal locked at 78.3 mW with its derivation; the specification calls the
       75 mW its own goal.
     - Sign-off power at both clocks (power check of all six release runs).
   * - R12-1
     - The section says the same layouts close at 85 MHz, but its fixes change
       the base; the saturating and metal revisions cannot close -0.95 ns
       under the ECO's rules.
     - serious
     - Release 1.4's layouts are new, built by the flow at 85 MHz; the
       saturating ECO and the metal change run again on them, and each layout
       is signed off at both grades. "The same layouts" means one set signed
       twice.
     - The six release runs; the ECO's count and the metal revision's frozen
       check in them.
   * - R12-2
     - The stack and pixel outputs were read against the whole insertion
       delay: 5.65 to 6.71 ns against 5.37 ns.
     - serious
     - None needed: the port budgets count from the tree's mean arrival at
       the port registers (Timing targets and crossings), so insertion
       cancels; the ports group reads +0.376 ns on release 1.3 and +1.114 ns
       on release 1.4's base at 11.765 ns.
     - The ports group of the trace (run record r16); slack check of the 85
       MHz release runs.
   * - R12-3
     - The register read path (-0.89 ns) and the lanes (-0.64 ns) had no
       budget and no fix.
     - serious
     - Traced part by part (run record r16); closed by the repairs aimed at
       11.765 ns without an RTL change: +1.037 and +0.529 ns on release 1.4's
       base.
     - Slack check of the 85 MHz release runs; make trace-groups.
   * - R12-4
     - The loop into the sum register and the flag had no budget row.
     - serious
     - The section gives the loops' and flags' slack on the saturating layout
       (+0.495 ns and more at 11.765 ns).
     - make trace-groups on the saturating release run at 85 MHz.
   * - R12-5
     - "About 0.9 ns a bit" did not fit 6.089 ns to bit 17; the table's slack
       and the revision's worst differed; the port budgets round to 6.06 and
       5.36 ns.
     - minor
     - The per-bit figure was the lanes' full-adder cells and is restated;
       -0.942 ns is bank 0's write data, -0.948 ns the revision's worst (the
       register read path). 6.065 and 5.365 ns are rounded half up, as the
       plan writes them.
     - Run record r16's path table.
   * - R12-6
     - The SRAM figures rest on a typical view with a 10% derate and were not
       marked as estimates; the SRAM read path had no figure.
     - minor
     - Marked as estimates in the section; the banks' read data groups read
       +0.732 ns and more at 11.765 ns on release 1.4.
     - make trace-groups; the note of sign-off's slack check.
   * - R12-7
     - Moving the write clock later takes hold margin at the macro pins.
     - serious
     - Hold is repaired and signed off with the new clocks at every corner;
       the base reads +0.065 ns of hold at sign-off.
     - Hold items of the slack check in all six release runs.
   * - R12-8
     - One SDC for both grades gives the integrator no constraints for a
       grade, and an unset period passes silently.
     - serious
     - The functional SDC stops with an error when CORE_CLK_PERIOD is unset;
       make handoff writes twine_lis.func_75mhz.sdc and
       twine_lis.func_85mhz.sdc with the period written out. The lockup
       latches' bound stays in the functional SDC, where their hop has no
       use but is still timed.
     - VIEWS CHECK of make handoff (each SDC read alone at every corner).
   * - R12-9
     - "A speed bin" implies a screen, and no at-speed capture mode exists.
     - minor
     - Every part meets both grades at ss; no binning and no at-speed test are
       planned. Capture-mode timing stays covered by the test protocol only
       (R9 rows).
     - None: no at-speed capture is defined.
   * - R12-10
     - The power basis at 85 MHz, IR drop at its activity, and the headroom
       were not checked.
     - minor
     - The 85 MHz configurations run the workload at 11.765 ns, and sign-off's
       IR drop uses that power.
     - Power and ir checks of the 85 MHz release runs.
   * - R12-11
     - The readout stall path, synchronizer MTBF at the new ratio, reset
       lengths, and the bench at 85 MHz were not addressed.
     - minor
     - The readout and stack stream group reads +1.51 ns at 11.765 ns. The
       reset lengths are in cycles of each domain's own clock and do not
       change. The workload runs at 11.765 ns for power and passes. MTBF was
       not computed.
     - make trace-groups; the power check's workload run. MTBF: not covered.
   * - R13-1
     - In the ECO stage's last slew rounds, three splits stood in series on a
       template-store gate's root net after the hold repair: hold -0.16 ns
       at sign-off (trial e40).
     - serious
     - A split of a gate's root net clones its buffer beside it; the last
       rounds judge clock nets at 0.45 ns; hold is repaired again when they
       change a clock net.
     - Hold and electrical checks of the base's release runs.
   * - R13-2
     - On a base from the 85 MHz synthesis the ECO took 402 cells (trial s42).
     - serious
     - That synthesis was not kept (R13-4); on release 1.3's netlist the ECO
       takes 391 cells with release 1.3's patch.
     - Goals of the saturating release runs.
   * - R13-3
     - Metal revision 1 on a layout with the template store south of the map
       SRAM kept shorts on met1 at spares of the register port's group, and
       the design-rule rounds rerouted neighbours with 2.3 ns of slew
       (trials m42 to m47).
     - serious
     - The template store stays north (R13-4). A try that leaves design-rule
       faults passes the spares in them over and runs again, at most four
       tries.
     - The metal stage's log and METAL CHANGE PASS; electrical check of the
       metal revision's release runs.
   * - R13-4
     - Built for 85 MHz, with or without the layout's figures, synthesis gave
       a netlist whose placement drew the template store south round the map
       SRAM's corner (287 to 1,265 of 1,632 flops north, trials e45 to e63),
       and regions that held the store or the register file in place
       overflowed the routing or left shorts beside the SRAM (e46, e51, e52,
       e55, e59, e64).
     - serious
     - Synthesis builds for 75 MHz and gives release 1.3's netlist; the layout
       flow closes 85 MHz on it.
     - make check-floorplan in CI and in the release.
   * - R13-5
     - With the change margins raised to a measured need, the ECO stage's last
       slew rounds built nine buffers in series on one net: -1.70 ns at
       sign-off (trial e44). The last rounds are not followed by a setup
       repair.
     - minor
     - Traced in release 1.5 on a rebuilt e44: the frame-control rows were
       full of decap, so each round put its new and larger cells up to 190 um
       from their nets, and the next round buffered those nets again. From the
       second round on, the decap within 5 um of each violating net's pins goes
       before the repair, and the stage stops on a setup miss at its own
       extraction (run record r17).
     - e44 rebuilt: -2.169 ns at the stage and -1.703 ns at sign-off become
       +0.341 and +0.443 ns; make eco-setup-case shows the stage's setup check
       failing at a 6 ns core_clk.
   * - R13-6
     - A trial synthesis failed the detailed placement's padding check where a
       spare group landed beside a padded cell (trials e41 and e58).
     - minor
     - Not traced on those trials. The same failure on compact trial c1 came
       from spares placed against padded tie cells, and spare placement now
       counts the padding (R16-1).
     - Trial c2; release 1.4's base unchanged.
   * - R13-7
     - The saturating ECO stopped on a base whose register read path cone had
       no counterpart for one of its pins (trial s44), and on one with 1,100
       antenna violations left by a route that did not close (s51).
     - minor
     - Not traced; both bases were dropped.
     - None.
   * - R13-8
     - make clocks names the final database as a prerequisite, so asking for
       clock reports on a trial folder rebuilt its stages once a flow input was
       newer.
     - minor
     - Trial folders are reported with make's -o on their databases.
     - None.
   * - R14-1
     - A first plan at 1.8:1 and 80% kept the map SRAM under the middle
       channel in a 566 um logic region, which left 0.48 mm2 of rows west of
       it against 1.02 mm2 in release 1.4; the stores' and lanes' registers
       alone would have filled 38% of their rows against 14%.
     - serious
     - The rows are budgeted unit by unit and strip by strip from release
       1.4's placed area and density, the map SRAM moves to channel 3 and the
       die is 85% (specification, Compact derivative, Row budget): 1.227 mm2
       of rows west of the map SRAM against 1.012 mm2.
     - make unit-budget at global placement, run record r17: stores and lanes
       562,527 um2 of room at 41.3% in trial c2 against 576,723 um2 at 40.0%
       (c1: 608,850 um2 at 37.7%), peak bins 56% against 54 to 57%; c2 misses
       the bound by 2.5% of room and 1.3 points.
   * - R14-2
     - Every region tried for the stores on record failed in global or
       detailed routing or in the ECO (run records r07 and r16), two of them
       after a clean global route.
     - serious
     - No store region. One trial of the planned floorplan went through
       detailed routing, the saturating ECO and the metal change before the
       outline was fixed.
     - Trial c2, cs2 and cm2 (run record r17): no routing fault after the
       last pass, 342 ECO cells, METAL CHANGE PASS, but sign-off's electrical
       check then failed on cm2 (R16-3). On the fixed floorplan, trials c9,
       cs9 (356 cells) and cm15 (METAL CHANGE PASS, 54 spares), each with a
       whole sign-off run passing.
   * - R14-3
     - At 1.6:1 and 80% the core is 3,008 um wide, short of the 3,132 um field,
       and the floorplan check held 42 to 48% utilization.
     - serious
     - 85% of the released die, the outer channels narrowed to 64.4 and
       65.3 um from their measured routes, and the check's aspect and
       utilization bounds read from the outline's variables (51 to 57%).
     - make check-floorplan on the derivative in CI (ci-compact) and in the
       release; die-area goal of the derivative's release runs.
   * - R14-4
     - Nine sign-off runs and six layouts in series take about 4.2 h, and a
       release run that once shared the machine lost a gate-level simulation
       to the time limit.
     - minor
     - In series unless one derivative run's time and peak memory show room
       for two streams; the whole within five hours.
     - Release run's wall time and the gate-level simulation times in its
       excerpts.
   * - R14-5
     - The saturating ECO took 391 of 400 cells in release 1.4 and has ranged
       from 342 to 402 on bases of this RTL; the derivative is denser.
     - minor
     - The count is measured on the derivative's first routed trial.
     - Trial cs2: 342 cells (335 added, 7 moved); goals check of
       twine_lis_compact-sat.
   * - R14-6
     - The latest core_clk sinks are template-store flops behind a trunk of
       about 4.6 ns, not the north row's read clock pins.
     - minor
     - The core_clk pin's place and the derivative's tree targets come from
       the distances to the field and the store (specification, Compact
       derivative, Clock tree).
     - make clocks on trials c2 and c3 and on the release layouts.
   * - R15-1
     - The section said that every figure of the requirements holds while the
       starting utilization rises from 45% to 54%.
     - serious
     - The section names the starting utilization as the one figure that the
       derivative departs from. The 75 mW power goal is the specification's.
     - None needed beyond the floorplan check's bounds.
   * - R15-2
     - The map SRAM moves 763 um east of the field's middle, which lengthens
       the readout's stall fan-out to bank 0, the photons' path to the banks
       and the front end's path to the map SRAM, and the RTL adds no stage.
     - serious
     - None in the plan; sign-off's slack on the derivative decides.
     - Sign-off's slack check on trial c2 (+1.574 ns at 75 MHz in every
       group, run record r17).
   * - R15-3
     - The channel widths counted only the vertical wires at the middle of
       each row, and channel 3 now carries the photons.
     - serious
     - The inner channels keep 80 um; the outer channels carry 16 nets.
     - make channel-routes on trial c2: channel 3 carries 55 nets on the south
       row against 35, with wires taking 32.2 of 80 um; no gcell edge without
       a free track in global routing and no routing fault (run record r17).
   * - R15-4
     - The release column of the channel table measured the outer channels
       from the die's edge (228.6 and 229.8 um), not the core's.
     - minor
     - make channel-routes measures from the rows' ends: 198.3 and 199.2 um.
     - make channel-routes on trial e65.
   * - R15-5
     - The insertion target rests on 0.6 ns per mm of trunk, while the
       template store's 4.6 ns trunk over 1.3 mm shows that balancing, not
       wire, sets the latest arrival.
     - serious
     - The targets stand as derived before the tree was built.
     - make clocks on trial c2: 5.829 ns and 1.201 ns, against 5.8 and 1.2 ns
       (5.82 ns as the distances gave); latest sinks the tile store's gated
       rows. Trial c3, with the pin at the sinks' mean, read 6.038 ns.
   * - R15-6
     - Release 1.0's tree targets were called the requirements', which set
       none.
     - serious
     - The section says that they are the specification's release 1.0 targets,
       open in signoff/pending for the released outline, and that the
       derivative's targets are its own.
     - make clocks against each outline's targets.
   * - R15-7
     - Release 1.4's core_clk pin (1,590 um) stood under the map SRAM, not the
       selector's gap, and the new pin window lies partly under the score
       SRAM's east end.
     - minor
     - Corrected in the section. The window stays under the middle of the
       field.
     - make clocks on trial c2.
   * - R15-8
     - The density column did not equal each unit's cell area over its room,
       and the photon stage and readout stood in no strip.
     - minor
     - The section defines density as every unit's cell area in the unit's
       bins and places both units.
     - make unit-budget on trials e65, c1 and c2.
   * - R15-9
     - The saturating ECO's room and the metal change's reach were asserted,
       not shown.
     - minor
     - Measured on the first trial.
     - make check-floorplan on trial c2 (23,169 to 34,036 free sites within
       50 um of each sum register); trials cs2 (342 cells) and cm2 (METAL
       CHANGE PASS).
   * - R15-10
     - Power and IR drop on the smaller grid were not estimated.
     - minor
     - Measured on the first trial.
     - Sign-off's power and IR checks on trial c2: 71.08 mW, 0.23% (4.22 mV).
   * - R15-11
     - The derivative's scan-shift and four-state simulations, hold at ff and
       CI coverage were not listed.
     - minor
     - make checks runs the scan shift and the four-state simulation on the
       derivative's layouts too; sign-off times hold at ff; CI runs the
       derivative's floorplan check and early run.
     - make signoff (derivative-signoff) and make ci (ci-compact).
   * - R16-1
     - The derivative's first detailed placement stopped on the placer's
       padding check: three spares stood against the metal revision's tie
       cells (trial c1).
     - minor
     - Spare placement counts each placed cell's padding as taken room.
     - Trial c2 and release 1.4's base, equal line for line to trial e65.
   * - R16-2
     - The metal change on the derivative stopped when a register-file spare's
       output had no access point after three rounds of releasing its
       neighbours (trial cm2).
     - minor
     - The stage writes such a spare down to be passed over, and the make
       rule's next try takes another.
     - Trial cm2's second try: METAL CHANGE PASS with 56 spares.
   * - R16-3
     - The metal change printed METAL CHANGE PASS on compact trial cm2 while
       its design-rule rounds had routed the score SRAM's port-1 address nets
       into 0.95 ns of slew, which only sign-off's electrical check saw.
     - serious
     - The stage checks slew and load on every net that it routed, routes a
       neighbour over a limit once more, and otherwise fails and passes the
       spares on those nets over, one by one; spares passed over no longer
       count as free for the clears' hops.
     - Trials cm3 to cm11; release 1.4's metal revision 1 unchanged (m67).
   * - R16-4
     - In the compact outline the register file's spare groups stood against
       the score SRAM's south-east corner beside its port-1 address pins, where
       the register port, read data and decode met, and metal revision 1 broke
       the slew limit at every try (trials cm3 to cm10).
     - serious
     - Spares keep 30 um from the score and map SRAMs, a gap of 200 um or more
       is not a channel for the spares, and the register port's pins stand
       under the east half of the gap.
     - Trial c7: 74 gcell edges over the adjusted capacity against 148 (c2);
       its metal change passed at its second try (cm11).
   * - R16-5
     - With the ECO stage's setup check, the compact base closed at 11.765 ns
       read -0.057 ns on a correlator lane at the stage (trial c7), a period
       at which the derivative is not signed off.
     - minor
     - The check judges the fastest grade that the outline is signed off at
       (SIGNOFF_CORE_CLK_PERIOD in the outline's figures). Closed at 75 MHz
       instead (trial c8), the derivative's metal revision 1 broke the slew
       limit at every try on taps of weak copies (cm12 to cm14), so its
       layouts are closed at 85 MHz like the released ones.
     - The ECO stage's setup check on the derivative's trials; their release
       runs at 75 MHz.
