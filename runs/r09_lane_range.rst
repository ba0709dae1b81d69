Lane range on the RTL, and the counter carry
=============================================

The design is built at LANES = 12, and until now the testbench could only
instantiate it at that default. The rate at 4 and 8 lanes rested on the rate
budget of Twine-LIS specification (Frame timeline and rate budget) and on a run
of frame control with a stand-in correlator (Twine-LIS plan review, DR-14).
The bench now sets the design's LANES from the define TWINE_LANES. Sign-off
never defines it, so its own runs stay at 12 lanes. The workload and hazard
runs were made on the RTL at 4, 8 and 12 lanes with Verilator (bench of commit
65fdace, RTL unchanged since the freeze)::

    make -f Makefile -f tests/lanes.mk lanes

The target builds one bench for each lane count in build/lanes/, counts the lane
instances in each build (4, 8 and 12), and fails unless every run ends in BENCH
PASS.

What the workload measures
--------------------------

The workload stacks six frames at a readout interval of 8, every frame accepted.
It prints ``frame_cycles``, the mean number of cycles between the first pixels of
consecutive frames, and ``photons_per_frame``, PHOTON_COUNT over the six frames.
The driver offers a frame every 4,160 cycles, so frame_cycles reads 4,160.0
whenever pix_ready stays high, and any stall of the pixel stream raises it. The
figure shows that the rate holds, not by how much.

The specification states that 4, 8 and 12 lanes all sustain 2,048 photons a
frame at an interval of 8. The pass criteria (frame_cycles at most 4,160 and
2,048 photons a frame in PHOTON_COUNT) are therefore the same at every lane
count and were not changed. The requirements quote about 1,450 photons at 4
lanes, which is the plain bound of the specification's table (about 1,460). The
runs agree with the specification's figure.

The decision comes latest when TILE_Y = 24 (about cycle 6,650 at 4 lanes), so
the workload also ran at that tile row, with 2,048 photons and with 2,400. The
bench now takes the tile row and the photon count as plusargs (``+tile_y=24``,
``+photons=2400``). 2,400 photons is close to the most that the frame generator
places outside the 40x40 tile (2,496 pixels), so denser sparse frames were not
tried.

=====  =======================  ============  =================  ==============  ======
Lanes  Run                      Frame cycles  Photons per frame  pix_ready low   Result
=====  =======================  ============  =================  ==============  ======
4      workload, TILE_Y 12      4,160.0       2,048              0 cycles        pass
4      workload, TILE_Y 24      4,160.0       2,048              0 cycles        pass
4      workload, TILE_Y 24      4,160.0       2,400              0 cycles        pass
4      hazard                   -             -                  0 cycles        pass
8      workload, TILE_Y 12      4,160.0       2,048              0 cycles        pass
8      workload, TILE_Y 24      4,160.0       2,048              0 cycles        pass
8      workload, TILE_Y 24      4,160.0       2,400              0 cycles        pass
8      hazard                   -             -                  0 cycles        pass
12     workload, TILE_Y 12      4,160.0       2,048              0 cycles        pass
12     workload, TILE_Y 24      4,160.0       2,048              0 cycles        pass
12     workload, TILE_Y 24      4,160.0       2,400              0 cycles        pass
12     hazard                   -             -                  0 cycles        pass
=====  =======================  ============  =================  ==============  ======

A line of the target's output and the end of the 4-lane log::

    lanes 4 workload+tile_y=24 pass frame_cycles 4160.0 photons_per_frame 2048.0
    workload: 6 frame records, 8375 live and exact stack words checked, 280 decision polls,
      pix_ready low 0 cycles (0 on a first pixel)

The other six runs of the bench (resets, origin, reject, framing, dense,
readout) also passed at 4 and 8 lanes, made by hand with the same builds::

    make -f Makefile -f tests/lanes.mk lanes LANES_COUNTS="4 8" \
      LANES_RUNS="resets origin reject framing dense readout"

Counter carry and wrap
----------------------

The mutant check of sign-off leaves one survivor, bit 31 of the short-frame
counter stuck at 0 (19 of 20 control mutants caught, 95% against the bar of
70%). No run through the ports reaches that bit. The counter steps at most once a
cycle, so 2^31 short frames take at least 2.1 x 10^9 cycles, about 29 s at
75 MHz and many hours of simulation.

A counter run (``+test=counters``, built with the define TWINE_PRESET_COUNTERS)
deposits a value straight into the six counter registers of the design at a
quiet point, by hierarchical assignment from the bench. It then sends three
extra pixels, three short frames, one accepted and one rejected frame, and reads
every counter on the register port against the bench's expectation. The preset
is 0x7FFFFFFF for the carry into bit 31, then 0xFFFFFFFF for the wrap::

    make -f Makefile -f tests/lanes.mk counter-wrap

=================  ======  ================  ================
Counter            Events  After 0x7FFFFFFF  After 0xFFFFFFFF
=================  ======  ================  ================
FRAME_COUNT        2       0x80000001        0x00000001
ACCEPT_COUNT       1       0x80000000        0x00000000
REJECT_COUNT       1       0x80000000        0x00000000
SHORT_COUNT        3       0x80000002        0x00000002
EXTRA_PIXEL_COUNT  3       0x80000002        0x00000002
PHOTON_COUNT       71, 72  0x80000046        0x00000047
=================  ======  ================  ================

All six counters carry into bit 31 and wrap as Twine-LIS interface (Counters)
states. The run cannot be one of sign-off's, because sign-off rejects a bench
that reaches inside the design and simulates its mutants on a flattened design.
A trial with the run added to the bench's list failed both ways, and was not
kept::

    fail bench/inside: 6 places where the bench reaches inside the design:
      tb/twine_lis_tb.sv:2106 dut.u_frame_ctrl, ...
    error run: the bench does not build: %Error: tb/twine_lis_tb.sv:2106:9:
      Can't find definition of 'u_frame_ctrl' in dotted scope/variable: 'dut.u_frame_ctrl'

The gate-level runs would not build either. The survivor therefore stays in the
sign-off mutant check, within its bar, and the counter run stands in for it
outside sign-off.

Bad inputs
----------

``make -f Makefile -f tests/lanes.mk lanes-cases`` runs both targets on spoiled
copies of the RTL and passes only when each fails for the planted reason. With
the photon counter stepping by two, the 4-lane workload fails on PHOTON_COUNT.
With bit 31 of SHORT_COUNT read as 0, the counter run fails::

    BENCH FAIL [counters] cycle 11750: SHORT_COUNT past its preset:
      register 013 reads 00000002, expected 80000002

Sign-off on the changed bench (bench, mutants and coverage, at 12 lanes)
passed: every run ended in BENCH PASS in 14.2 s of simulation, 30 of 30 mutants
over all modules and 19 of 20 in control logic were caught, and coverage reached
99.9% of lines and 99.3% of branches.

Not checked
-----------

* The design was not synthesized, placed or timed at 4 or 8 lanes here. Record
  r01 has the 8-lane synthesis.
* The frame generator places photons at random outside the tile. The worst
  order for the extractor, with every early map word full, was not run.
* The workload ran only at a readout interval of 8.
