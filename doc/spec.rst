Twine-LIS specification
=======================

Twine-LIS picks the sharp frames out of the stream of an EMCCD camera and
stacks their photons. A frame is a 64x64 window of 16-bit pixels around the
target. The block turns every pixel into a photon bit, measures how sharp the
frame is by correlating a 40x40 tile of photon bits around the reference star
with a 16x16 template, and adds the photons of every accepted frame, shifted by
the measured offset to 1/256 pixel, into a 64x64 array of 32-bit accumulators.
The host reads that array on a stream while stacking goes on and sets the block
up through a register port.

The block is closed on sky130 (sky130_fd_sc_hd and the sky130 SRAM macros) as
one flat design named ``twine_lis``, with a 75 MHz core clock and an 85 MHz
speed grade of the same layouts (Speed grades). Its ports,
registers, and the outcome wherever two requests meet, are given in Twine-LIS
interface. The findings of the plan review, and the runs that cover
them, are in Twine-LIS plan review.

Photons flow through these units, all on core_clk:

* The front end counts pixels and frames, thresholds each pixel, packs the
  photon bits into the map SRAM and sends completed tile rows to the tile store.
* The correlator scores 625 shifts of the template against the tile with LANES
  lanes and writes the scores to the score SRAM.
* The selector finds the peak, refines the shift, decides whether the frame is
  accepted, and keeps the score histogram.
* Frame control gates each decision until its frame is complete, queues the
  accepted ones, and decides when map words and tile rows may be reused.
* The extractor reads an accepted map and issues one photon a cycle.
* The photon stage shifts each photon and computes its four bilinear weights.
* Four bank pipelines add the weights into the accumulator SRAMs.
* The readout reads the accumulators for the host, paced so that stacking
  keeps its rate, and clears the stack on command.

LANES is the one sizing parameter of the top (4 to 12). It is set after the
first synthesis, so the figures below are given for 4, 8 and 12 lanes.


Clocks, resets and modes
------------------------

The three clocks are asynchronous to each other.

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 18 12 56

   * - Clock
     - Period
     - Pin side
     - Drives
   * - core_clk
     - 13.333 ns (75 MHz); 11.765 ns (85 MHz) in the speed grade
     - south
     - every unit except the two below
   * - fs_clk
     - 10.0 ns (100 MHz)
     - west
     - the two pass-through stages only
   * - reg_clk
     - 40.0 ns (25 MHz)
     - south
     - the port side of the register handshake

Resets
~~~~~~

Each domain has its own active-low reset pin (core_rst_n, fs_rst_n,
reg_rst_n). A reset is asserted asynchronously and released through a
two-flop synchronizer of its own clock. A reset pin and its synchronized copy
are used only inside their own domain, so no flop is ever cleared by the reset
of another clock. The synchronized reset rises at the second rising edge of its
clock after the pin rises, and the flops behind it run from the third edge (one
edge later if the pin rises inside the recovery window of that first edge).

Memory contents and datapath registers are never reset. This covers the ten
SRAM macros, the tile and template stores, the registers that drive macro
address and data pins, and the bundled address, data and read-data registers of
the register handshake. Only the valid bits behind each macro's select pins are
reset, so a write latched on the edge before a reset completes with a stable
address and data. The template keeps its contents through a core reset and is
undefined after power-up until it is written. The maps are undefined after
power-up. What the stack holds after power-up and across a core reset is given
in Twine-LIS interface (Stack stream).

.. list-table:: What each reset clears
   :header-rows: 1
   :widths: 14 56 30

   * - Reset
     - Clears
     - Minimum length
   * - core_rst_n
     - Every core_clk flop with a reset: configuration and status registers,
       frame control with both map halves free, the decision queue, the
       extractor, the photon and bank pipeline valid bits, the readout, the
       stack FIFO, STACK_PASS, counters, histogram, and the core side of the
       register handshake (its request synchronizer and acknowledge level).
     - 12 core_clk cycles (160 ns)
   * - reg_rst_n
     - The port side of the register handshake: its state, reg_ack, the
       request level and the acknowledge synchronizer.
     - 3 reg_clk cycles (120 ns)
   * - fs_rst_n
     - Both pass-through stages, so fs_out is 0.
     - 3 fs_clk cycles (30 ns)

A core reset alone returns the core to its power-up state apart from the
memories and stops the pixel and stack streams. A reg reset alone returns the
port side of the register handshake to idle, and the core side follows by
itself when it sees the request fall. An fs reset alone clears the pass-through
and touches nothing else. What each port shows during and after each reset, and
the outcome of a register access that meets a reset, are given in Twine-LIS
interface (Resets at the ports).

The resets may be asserted and released together, in any order. Each domain
then behaves as it does under its own reset, and the handshake returns to idle
without carrying out any access twice.

The minimum lengths follow from what each reset must clear:

* Assertion is asynchronous, so clearing needs no clock edge. We still hold
  every reset for at least three cycles of its own clock. The pulse then
  contains at least two rising edges at any phase, so every macro latches a
  deselect during the reset and the release starts from a settled
  synchronizer.
* The core reset needs more because of the handshake. The core may raise its
  acknowledge just before the reset. The port side can still catch that pulse
  at an edge before the reset began and raise reg_ack, dropping its request, up
  to three reg_clk cycles (120 ns) after the reset began (two synchronizer
  stages and the state machine's own edge). The core side must not sample the
  request before then, or it would carry out the acknowledged access again. It
  samples the request first at the third core_clk edge after the pin rises, at
  least L + 26.7 ns after a reset of length L began. L + 26.7 ns must exceed
  120 ns, so L must exceed 93.3 ns. We set 12 core_clk cycles (160 ns, four
  reg_clk cycles), which leaves three core_clk periods of margin.
* The reg reset needs nothing beyond the three cycles. It drops the request at
  once. The core side sees the fall within three core_clk edges, so it can
  carry out an access on the old bundle no later than 40 ns after the reset
  began, and withdraws its acknowledge by 53.3 ns. The port side takes no new
  request before its third edge after the release, at least 80 ns after the
  reset began, so the bundle is stable throughout and no stale acknowledge is
  sampled.
* The fs reset clears two register stages and has no handshake.

Modes
~~~~~

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 10 12 66

   * - Mode
     - scan_en
     - test_mode
     - Clocks and effects
   * - func
     - 0
     - 0
     - The three clocks at their functional rates, asynchronous.
   * - shift
     - 1
     - 1
     - All three clock pins carry the tester's 20 MHz scan clock (50 ns), so
       the three clocks are timed together in this mode only. scan_en opens
       every clock gate through its test enable and deselects every SRAM
       macro. test_mode makes every reset synchronizer output follow its pin.


Front end
---------

The front end takes one pixel a cycle from the pixel stream. Pixel i of a frame
(i = 0 at pix_sof) lies at x = i mod 64, y = i div 64. Its photon bit is 1 when
pix_data is at least the frame's PHOTON_THRESHOLD, compared as unsigned 16-bit
numbers.

Each pixel is judged two edges after the edge that takes it, under the RUN
value of that edge, which reaches the judge stage through two flops of its
own. pix_ready is registered, so it is set for the pixel after those already
taken, from the judge stage's position plus the pixels between it and the port.
A pixel that is let in therefore never waits behind a hold, and STOPPED waits
until no pixel is between the port and the judge stage.

Photon bits are packed into the map SRAM, which holds one frame in each of two
128-word halves. Pixel (x, y) of the frame in half h goes to::

    word w   = 2*y + (x >> 5)
    bit      = x & 31
    address  = 128*h + w

A word is written once its last pixel (x = 31 or 63) is accepted and the word is
free (Map release).

The tile is the 40x40 block of photon bits whose corner is the frame's tile
origin (TILE_X, TILE_Y, each 0 to 24)::

    P[r][c] = photon bit of pixel (TILE_X + c, TILE_Y + r),   r, c = 0..39

The front end assembles each tile row and writes it whole into the tile store
when the row's last pixel (c = 39) is accepted. The tile store holds one tile in
flops, 40 rows of 40 bits, with a clock gate on each row.

Frame control
-------------

A frame starts at a pixel accepted with pix_sof = 1 while RUN = 1 and is open
until its 4,096th pixel. Frames take the two map halves in turn, half 0 first
after reset, one half for every frame started. The rules for early and late
pix_sof, for pixels outside a frame and for RUN are given with the pixel stream
in Twine-LIS interface.

At its pix_sof a frame copies PHOTON_THRESHOLD, ACCEPT_THRESHOLD, TILE_ORIGIN,
HIST_SHIFT and READOUT_INTERVAL and uses only its copy. The readout uses the
READOUT_INTERVAL copy of the newest frame (8 after reset).

A frame ends in one of four ways:

* Dropped. An early pix_sof or the fall of RUN ends it before its 4,096th
  pixel. Its half is released at once, and any decision that its correlation
  still produces is discarded.
* Rejected. Its decision is a reject. Its half is released when the decision is
  taken.
* Accepted. Its decision enters the decision queue, and its half is released
  word by word as the extractor reads it.
* Stale. A stack clear came after its pix_sof, so its decision is taken as a
  reject whatever the selector found (see Stack clear).

STOPPED is 1 when RUN = 0, no frame is open, and no correlation is requested,
running or waiting for its decision to be taken. Accepted frames that are still
being stacked do not hold STOPPED at 0. STOPPED gates template writes
(Twine-LIS interface, Register map).

Correlator
----------

A position (dx, dy), with dx and dy from 0 to 24, stands for the shift
(dx - 12, dy - 12) of the frame against the reference. Its index is
p = 25*dy + dx and its score is::

    S(dx, dy) = sum over r, c = 0..15 of  T[r][c] * P[dy + r][dx + c]

T[r][c] is the unsigned 6-bit template coefficient of row r, column c. The
largest score is 256 * 63 = 16,128, so a score has 14 bits.

Each lane computes one position, one template row a cycle, so a position takes
16 cycles. The lanes run in lockstep on LANES consecutive positions, a round. A
round of at most 12 positions spans at most two values of dy. The tile store
therefore drives two 40-bit row buses (rows dy + r and dy + 1 + r), the template
store one 96-bit row bus (row r), and each lane selects its bus and its 16-bit
window at dx. The lane datapath (window select, 16 products of a bit and a 6-bit
coefficient, adder tree, 14-bit accumulate) is pipelined over three stages.

Scores are written two to a word of the score SRAM, 313 words a frame::

    word     = p >> 1
    bits     = [15:0] for even p, [31:16] for odd p
               (the upper two bits of each half are 0)

A correlation starts when three conditions hold: its frame's tile is complete,
the selector is idle, and the decision queue has a free entry. Only one frame
is in correlation or in the selector at a time.

.. list-table:: Correlation time
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - LANES = 4
     - LANES = 8
     - LANES = 12
   * - rounds, ceil(625 / LANES)
     - 157
     - 79
     - 53
   * - cycles, 16 x rounds
     - 2,512
     - 1,264
     - 848

Tile reuse
~~~~~~~~~~

There is one tile in flops, so the next frame may overwrite row r only when the
correlator no longer needs it. Positions with dy from r - 15 to r read row r.
The pixel that would complete row r of a new tile is held (pix_ready = 0) while
the current correlation has an unfinished position that reads row r, and while
a complete tile waits for its correlation to start. At the sustained rate this
never stalls. The closest case is row 24 at 4 lanes, which is freed about 660
cycles before the next frame needs it, less the lane pipeline latency.

Selector
--------

The selector follows the scores as they are written. A score replaces the
running peak only when it is strictly larger, so the peak is the first position
in raster order with the largest score. The peak score is the frame's sharpness
score.

When the peak lies inside the search range (1 <= dx <= 23 and 1 <= dy <= 23),
the selector reads its four neighbours back from the score SRAM and fits a
parabola in x and in y. In x::

    nx     = S(dx+1, dy) - S(dx-1, dy)
    dnx    = 2*S(dx, dy) - S(dx-1, dy) - S(dx+1, dy)
    off_x  = 0                                           when dnx = 0
           = sign(nx) * floor((256*abs(nx) + dnx) / (2*dnx))   otherwise
    shift_x = 256*(dx - 12) + off_x

y is alike with S(dx, dy-1) and S(dx, dy+1). The offset is the parabola's
vertex in 1/256 pixel, rounded half away from zero, and it moves the shift
toward the larger neighbour. Because S(dx, dy) is the maximum, dnx >= abs(nx),
so the offset lies in -128..128 and the quotient needs 8 bits. A sequential
divider forms the two quotients. For example, neighbours 100 and 150 around a
peak of 200 give nx = 50, dnx = 150 and off_x = floor(12,950 / 300) = 43. When
the peak lies on the border, both offsets are 0.

The shifts are signed 16-bit numbers in 1/256 pixel. Refinement takes about 40
cycles after the last score (six score reads and two divisions).

A frame is accepted when the peak score is at least its ACCEPT_THRESHOLD and the
peak is not on the border of the search range. A border peak means that the star
has left the range. A saturated frame, whose scores are all equal, peaks at
position 0 and is rejected for the same reason.

The histogram has 32 bins of 16 bits that saturate at 65,535. Every frame whose
decision is taken and not discarded (accepted or rejected, neither dropped nor
stale) adds one to::

    bin = min(peak_score >> HIST_SHIFT, 31)

using the frame's copy of HIST_SHIFT. The same frames update LAST_SCORE and
LAST_SHIFT.

Decision gate and queue
-----------------------

A decision carries the shift, the accept bit and the map half. Frame control
takes a decision from the selector only when one of these holds:

* the frame's last map word was written on an earlier edge, so an early
  decision at a small TILE_Y never reads unwritten words,
* the frame was dropped or is stale, in which case the decision is discarded or
  taken as a reject.

An accepted decision is taken only when the two-entry decision queue has a free
entry. The extractor takes the oldest entry.

Map release
-----------

Both halves are free after a core reset. A frame may write word w of its half
only when that word is free. Word w is free when either of these holds:

* the previous frame in that half released the whole half (it was rejected,
  dropped, stale, or discarded by a stack clear),
* the extractor has read word w of the previous frame in that half, its read
  having been latched on an earlier edge.

A complete word that is not yet free waits in the front end's write register,
and the pixel that would complete the next word waits (pix_ready = 0) until
that word is written. A slow extraction therefore stalls the pixel stream and
never corrupts a map. A discarded decision releases nothing, since its half was
already released at the drop.

Extractor and photon stage
--------------------------

The extractor reads the accepted frame's half word by word (w = 0 to 127), with
the next word prefetched, and issues the set bits in order of bit number, one
photon a cycle. Photons therefore leave in raster order of (y, x). A word
without photons costs one cycle.

The photon stage subtracts the frame's shift (sx, sy) from the photon at map
pixel (x, y) and splits the result into an output pixel and a fraction::

    X  = 256*x - sx              Y  = 256*y - sy        (signed)
    u0 = X >>> 8                 v0 = Y >>> 8           (floor)
    a  = X & 255                 b  = Y & 255

The photon adds to four output pixels:

.. list-table:: Footprint
   :header-rows: 1
   :widths: 30 40

   * - Output pixel
     - Weight
   * - (u0, v0)
     - (256 - a) * (256 - b)
   * - (u0 + 1, v0)
     - a * (256 - b)
   * - (u0, v0 + 1)
     - (256 - a) * b
   * - (u0 + 1, v0 + 1)
     - a * b

The weights sum to 65,536 and fit in 17 bits. A footprint pixel with u or v
outside 0..63 is dropped. Every other footprint pixel is updated, a weight of 0
included. In the base revision the accumulator wraps::

    acc[u][v] = (acc[u][v] + weight) mod 2^32

Output pixel (u, v) lives in a bank and a bank word::

    bank  = 2*(v & 1) + (u & 1)
    word  = 32*(v >> 1) + (u >> 1)            (0..1023)
    macro = north (u_acc_n) for word < 512, else south (u_acc_s)
    macro address = word & 511

The four pixels of a footprint differ in the parity of u or v, so a photon
touches exactly one word in each bank.

Accumulator banks
-----------------

Each bank has two 512x32 macros and one read-add-write pipeline. The pipeline
reads on the macro's read port (port 1) and writes the sum through its
read-write port (port 0). A macro latches a write on a rising edge and updates
the array in the cycle that follows, so a read latched one edge later sees the
new value. A read and a write of the same word latched on the same edge give an
undefined result, so the design never does that.

Edges are counted from the edge at which the extractor registers a photon
(edge 0). Cycle t is the cycle that ends with edge t.

.. list-table:: Accumulate pipeline
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Registered at that edge
   * - 0
     - extractor output: photon valid, x, y and the frame's shift
   * - 1
     - photon stage: bank word address and macro select per bank, fractions
       a and b, a valid bit per bank for footprint pixels inside the grid
   * - 2
     - read address latched by the macro (addr1), weights and forward
       selects registered
   * - 3
     - read data captured from dout1, or from the sum register
   * - 4
     - sum registered, and the same adder output latched by the macro as the
       write (addr0, din0)

Two earlier photons can be in flight for the same word. Let e be the edge at
which a photon's read is latched, or would be. The rules below are stated by
edges, so they hold across holds and bubbles, and they compare only valid bank
entries.

* When a write of the same word is latched at e, the read is not issued. At
  e + 1 the read-data register takes the sum register, which holds the value
  written at e.
* When a write of the same word is latched at e + 1, the adder takes the sum
  register in place of the read-data register. This is the one-cycle loop of
  sum register, 2:1 select, 32-bit add and sum register.
* When both apply, the write at e + 1 is the younger and wins.

A photon three or more cycles behind a write of its word reads the written
value from the macro.

Issue to write is four cycles. A readout hold can add one cycle, and no photon
is held twice because readout reads are at least three cycles apart. The bound
is therefore five cycles. The RTL carries two assertions on every bank:

* the write of every photon is latched at most five edges after edge 0,
* no macro latches a read and a write of the same address on one edge.

Readout
-------

The readout reads the stack for the host in passes of 4,096 words, whose order
and framing on the stack stream are given in Twine-LIS interface (Stack
stream). A pass starts with the read of its word 0.

Reads are paced by an interval counter that restarts at each read. The
effective interval is the READOUT_INTERVAL copy of the newest frame with a
floor:

.. list-table:: Readout interval
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Effective interval
   * - stacking (an accepted frame is queued or being extracted)
     - max(READOUT_INTERVAL, 8)
   * - otherwise
     - max(READOUT_INTERVAL, 3)

A read is issued only when the stack FIFO (8 words) has room for every read in
flight, so back-pressure on the stack stream stops the reads and loses nothing.

The readout takes a bank's read port in cycle t by a decision registered at
edge t - 1. The decision looks at the FIFO space, the pacing counter, and the
word whose write is latched at edge t. When that word is the one to be read,
the readout does not take the port and tries again in the next cycle, so a read
is never issued and then taken back. The registered decision holds the
extractor, the photon stage and the read issue of all four banks in cycle t,
across the macro field, and puts the readout address onto the owning bank's
addr1. Stages behind the read issue go on, so a hold leaves a bubble. A readout
read latched at edge t returns the word with every write latched up to edge
t - 1.

At an interval of 8, a frame period holds 520 reads and a pass takes 32,768
cycles (437 us, about 7.9 frame periods). At an interval of 3, a pass takes
12,288 cycles (164 us).

Stack clear
-----------

CLEAR_STACK is the only way to start a stack, so the host clears before
stacking. At the edge at which the command is carried out:

* CLEAR_BUSY rises, and the extractor and the readout are held.
* The frame being extracted and every queued decision are discarded and their
  halves released. They stay counted in ACCEPT_COUNT.
* Every frame whose pix_sof came before the clear becomes stale. Such a frame
  is still received and correlated.
* No photon is issued until the clear ends.

Photons issued before the command finish their writes, and the zero writes
start when all four bank pipelines are empty. Zero is written through port 0 of
all eight accumulator macros at once, one address a cycle, for 512 cycles.
CLEAR_BUSY
falls after the last zero write, STACK_PASS[31:16] is set to the index of the
next pass to start (STACK_PASS[15:0] + 1), and the extractor and readout go on.
The clear takes about 517 cycles (6.9 us). Its effect on a pass in progress and
on a second clear is given in Twine-LIS interface (Requests that meet).

Register block
--------------

The register port follows a four-phase request and acknowledge handshake on
reg_clk, with one access outstanding. Its port behaviour is given in Twine-LIS
interface. Inside, the port side (reg_clk, reset by reg_rst_n only) and the core
side (core_clk, reset by core_rst_n only) exchange a request level and an
acknowledge level, each through a two-flop synchronizer in the receiving
domain.

.. list-table:: Port side states
   :header-rows: 1
   :widths: 12 88

   * - State
     - Action
   * - IDLE
     - reg_ack = 0. When reg_req = 1 and the synchronized acknowledge is 0,
       load the bundle (reg_we, reg_addr, reg_wdata), raise the request level
       and go to WAIT.
   * - WAIT
     - When the synchronized acknowledge is 1, load reg_rdata from the core's
       read-data bundle, raise reg_ack, lower the request level and go to DONE.
   * - DONE
     - When reg_req = 0, lower reg_ack and go to IDLE.

The core side carries out the access in the one cycle in which it sees the
synchronized request at 1 with its acknowledge at 0. A write updates a
register or issues a command, and a read loads the read-data bundle from the
read mux. It then raises its acknowledge, and lowers it when it sees the
request at 0. The request level falls as soon as the port side sees the
acknowledge, so an access that has been acknowledged is never carried out
again after a core reset. IDLE waits for the synchronized acknowledge to fall
before it takes the next request, so an old acknowledge never answers a new
one. The bundles have no reset and are stable whenever the other side samples
them.


Frame timeline and rate budget
------------------------------

A frame is 4,096 pixels at one a cycle, and the sustained period is 4,160
cycles. The tables count cycles from a frame's first pixel.

.. list-table:: Timeline of one frame
   :header-rows: 1
   :widths: 40 20 20 20

   * - Event
     - LANES = 4
     - LANES = 8
     - LANES = 12
   * - tile complete, TILE_Y = 24: 64 x (24 + 40)
     - 4,096
     - 4,096
     - 4,096
   * - correlation done, TILE_Y = 24
     - 6,608
     - 5,360
     - 4,944
   * - decision, TILE_Y = 24
     - about 6,650
     - about 5,400
     - about 4,985
   * - tile complete, TILE_Y = 0: 64 x 40
     - 2,560
     - 2,560
     - 2,560
   * - correlation done, TILE_Y = 0
     - 5,072
     - 3,824
     - 3,408
   * - decision taken, TILE_Y = 0 (gated by the last map word)
     - about 5,110
     - about 4,100
     - about 4,100

Frame N + 2 reuses this frame's half and needs word w at about 8,320 + 32w. The
rate holds when, over each frame period, the extractor's cycles fit in 4,160
and the extractor stays ahead of that front end:

* The extractor spends one cycle a photon, one for each map word without a
  photon, and one for each readout read that falls while it runs. At an
  interval of 8 it keeps 7 of every 8 cycles. A frame of 2,048 photons has at
  most 64 empty words, so it needs at most (2,048 + 64) x 8/7 = 2,414 cycles.
* A word of 32 photons costs the extractor about 36.6 cycles against the front
  end's 32. When every word is full the extractor stays ahead if its decision
  comes by about cycle 7,730. With at most 2,048 photons the limit is about
  8,000.

Every lane count decides by about 6,650, so 4, 8 and 12 lanes all sustain
2,048 photons a frame at a readout interval of 8. A plain bound that takes the
whole half as due at 8,320 gives these windows:

.. list-table:: Plain extraction bound, TILE_Y = 24, readout interval 8
   :header-rows: 1
   :widths: 40 20 20 20

   * - 
     - LANES = 4
     - LANES = 8
     - LANES = 12
   * - window from decision to 8,320
     - 1,670
     - 2,920
     - 3,335
   * - readout reads in the window
     - 209
     - 365
     - 417
   * - photon and empty-word cycles left
     - 1,461
     - 2,555
     - 2,918
   * - spare at 2,048 photons and 128 empty words
     - none
     - 379
     - 742

The 4-lane figure of about 1,460 photons agrees with the 1,450 that the
requirements quote for that lane count (Twine-LIS requirements, Function).
Dense frames (4,096 photons) need about 4,680 extractor cycles and stall the
pixel stream, which is allowed.

The testbench's workload run streams frames at the full rate with 2,048 photons
each, every frame accepted, and the readout interval at 8. It prints
``FIGURE frame_cycles N``, the mean number of cycles between the first pixels
of consecutive frames, and ``FIGURE photons_per_frame N``, the mean number of
photons accumulated per frame. The limits hold bench_frame_cycles to at most
4,160 and bench_photons_per_frame to at least 2,048.


Size
----

The requirements estimate the block at about 37,000 cells, and LANES is set
within 4 to 12 to come nearest to that. The first synthesis gave 22,937 cells at
LANES = 8 and 25,288 cells at LANES = 12 (run records r01 and r02), so LANES is
12 and the planned size of the block is corrected to about 25,300 cells. A lane
came out at about 465 cells against the estimate of 1,100, and the stores,
banks and readout are smaller than estimated too. No logic is added to reach a
size. The plan's estimates are kept below for comparison.

The cell limit of the specification is a ceiling of 74,000 cells, twice the
estimate, because synthesis settings alone move the count by about half. The
sign-off size check holds the synthesized cells to at most 1.5 times that
ceiling. The frozen RTL synthesizes to 25,378 cells, well inside it.

.. list-table:: Cell estimates
   :header-rows: 1
   :widths: 25 55 20

   * - Unit
     - Contents
     - Cells
   * - front end
     - pixel and frame counters, threshold, map word packer, tile writes,
       release checks
     - 700
   * - tile store
     - 40x40 bits in flops, row clock gates, two row buses
     - 2,900
   * - template store
     - 16x16x6 bits in flops, word clock gates, one row bus
     - 2,300
   * - correlator
     - sequencer, score packing, and LANES lanes
     - 500 + 1,100 a lane
   * - selector
     - running peak, refinement, divider, accept test, histogram
     - 1,800
   * - extractor
     - map reads, photon issue
     - 500
   * - photon stage
     - shifted position, bank addresses, weights
     - 2,000
   * - accumulator banks
     - four read-add-write pipelines
     - 4 x 700
   * - readout
     - pacing, hold decision, clear, stack FIFO, stream
     - 700
   * - register block
     - port side, handshake, registers
     - 1,500
   * - pass-through
     - two 68-bit stages
     - 250
   * - wrappers
     - SRAMs, clock gates, synchronizers
     - 300

The sum is 16,250 + 1,100 x LANES, that is 20,650 at 4 lanes, 25,050 at 8 and
29,450 at 12.


Memories
--------

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 34 8 22 18 18

   * - Macro (size)
     - Count
     - Use
     - Port 0 (read-write)
     - Port 1 (read)
   * - sky130_sram_1kbyte_1rw1r_32x256_8 (479.8 x 397.5 um)
     - 1
     - photon map, two halves of 128 words
     - front end writes
     - extractor reads
   * - sky130_sram_2kbyte_1rw1r_32x512_8 (683.1 x 416.5 um)
     - 1
     - scores, two a word, 313 words a frame
     - correlator writes
     - selector reads
   * - sky130_sram_2kbyte_1rw1r_32x512_8
     - 8
     - accumulators, two a bank (north and south)
     - bank writes, clear
     - bank reads, readout reads

Every macro sits behind a wrapper (twine_sram_word for the score and
accumulator macros, twine_sram_map for the map) that deselects both ports while
scan_en is 1. From release 1.1 (commit f57688d) the wrapper also clocks each
port through a clock gate of its own. Port 1 is clocked in a cycle with a read
(rd_en). Port 0 is clocked in a cycle with a write or a read (wr_en or rd_en),
because the macro compares every read with the write latched on port 0 (see
SRAM port clocks in Clocking and constraints).

Port 0 is used only for writes with all four byte masks set. Read data appears
after the falling edge of the cycle after the address is latched and is
registered at the next rising edge, in the central channel behind nothing but
the 2:1 forward select. The macros have typical timing views only, so sign-off
derates them by 10%, and every figure that rests on their timing or power is an
estimate.
Their 0.04 ns slew limit on address and mask pins, the last point of their
tables, is missed at the slow corner even by a 16x buffer beside the pin, so
every pin of the block, those pins included, is held to 0.5 ns, the views' own
limit on their other pins. Timing through the SRAM pins thus extrapolates the
views' tables and is an estimate.

Each macro has pins on all four edges. On the unrotated macro the bottom edge
carries port 0's data and mask pins and two of its address bits, with its other
address bits, selects and clock on the west edge near the bottom. Port 1's read
data, two address bits and clock are on the top edge, five address bits near
the bottom of the east edge, two on the bottom edge, and its select near the
top of the east edge. The bottom edge thus carries everything but the read
data, and the floorplan turns the bottom edges toward the logic.


RTL freeze
----------

The RTL is frozen at commit f74f76e, with LANES = 12 and 25,378 cells after
synthesis. The outline that 45% utilization gives on a 1.6:1 die is then fixed
at 3430.5 x 2144.1 um (core 3370.5 x 2084.1 um). A later change of the RTL needs
a reason from a report, a review finding or a failing test.

Release 1.1 changes the RTL for power: the SRAM port clocks and the register
clock gates (Clocking and constraints). Its port traces on the workload and
hazard runs equal those of the frozen RTL cycle for cycle, which make takes
from the history, and it synthesizes to 24,298 cells in the same outline.


Floorplan
---------

The outline is the die, a rectangle of 1.6:1 from west to east. The core is the
die less a margin of 30 um on each side for the power ring. The core area gives
45% utilization counting cells, taps and macros. The die below is derived from
the placed design of run record r02 (LANES = 12), whose cell area includes the
scan flops and the buffers of timing repair.

.. list-table:: Die derivation
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - SRAM area, 479.8 x 397.5 + 9 x 683.1 x 416.5
     - 2.752 mm2
   * - cell area after placement and repair
     - 0.358 mm2
   * - tap cells
     - 0.070 mm2
   * - core area, (2.752 + 0.358 + 0.070) / 0.453
     - 7.019 mm2
   * - die, W = 1.6 H and (W - 60)(H - 60) = core area
     - 3,430.2 x 2,143.9 um
   * - core
     - 3,370.2 x 2,083.9 um

Taps are placed in a checkerboard, one every 28 um in each row, which keeps
every cell within 15 um of a tap. Their area counts against the rows outside
the macros.

The accumulator macros form a field across the north of the core, two rows of
four, with bank b in column b. The north row (u_acc_n) is unrotated (R0) and
the south row (u_acc_s) is mirrored (MX). The bottom edges of all eight macros,
with the write ports and most read address pins, thus face a central channel
that runs the full width of the core. The vertical stack fills the core height:

.. list-table:: Vertical stack, north to south
   :header-rows: 1
   :widths: 60 40

   * - Band
     - Height
   * - north channel
     - 40 um
   * - north macro row
     - 416.5 um
   * - central channel
     - 250 um
   * - south macro row
     - 416.5 um
   * - south channel
     - 60 um
   * - logic region
     - 901 um
   * - core height
     - 2,084 um

The central channel holds the four bank pipelines (each between its two
macros), the photon stage at the middle, the readout's port arbitration, and
the pass-through bus. Read data leaves each macro on its far edge and returns to
the central channel through vertical channels of 80 um, one on each side of
every column. The field is 4 x 683.1 + 5 x 80 = 3,132 um wide and is centred in
the core, leaving about 119 um on each side. Read data has the half cycle after
the falling edge to reach the central channel, while the add loop and the write
stay local.

The logic region follows the data flow east from the pixel pins:

* The front end's registers are held in a region at the west edge, 250 um wide
  and 500 um high, level with the pixel pins.
* The tile and template stores and the lanes fill the rows from there to the
  score SRAM, whose write port (bottom and west edges) faces them.
* The score SRAM stands 150 um west of the map SRAM. The selector and the
  register block fill that gap, and the histogram and frame control sit north
  of it, beside the extractor.
* The map SRAM is centred under the vertical channel between columns 1 and 2.
  Its read port faces north, so the extractor sits at the mouth of that channel
  and feeds the photon stage through it.

The register port sits at the south end of that gap, toward its pins, and the
stack FIFO sits in the central channel beside the readout. Nothing in the data
flow lies east of the map SRAM, so the east third of the logic region holds no
logic.

No unit has a placement density limit of its own. A limit of 70% or 85% of the
sites over the stores and lanes lowered their density at placement but
lengthened the global route by 4 to 9%, with no gain in slack or congestion
(run record r07). Each bank's sum register keeps four free sites on each side
of every bit during placement, so that the saturating change finds room beside
it.

The floorplan check holds the placed layout to these rules, besides the outline,
macros, pins and keep-outs above:

* the centre of the map SRAM lies within 10 um of the centre of the middle
  vertical channel, and the score SRAM ends at least 100 um west of it,
* the mean place of the front end's cells lies within 400 um of the pixel pins,
* within 50 um of each bank's sum register at least 2,000 sites are free and
  at most 40% of the row area is used.

The pass-through bus crosses the core in the central channel. Its two stages
sit near x = W/3 and x = 2W/3, so each of the three segments is about 1.13 mm.

.. list-table:: Pins
   :header-rows: 1
   :widths: 50 50

   * - Ports
     - Edge
   * - pixel stream
     - west, at the height of the front end
   * - fs_in, fs_clk, fs_rst_n
     - west, at the height of the central channel
   * - fs_out
     - east, at the height of the central channel
   * - stack stream, register port, core and register clocks and resets, test
     - south

Signals route on met1 to met4. The power grid uses met1 rails, met4 vertical
straps and met5 horizontal straps. met5 crosses the macros and joins their met4
rings, and the block is fed at its edge pins. Static IR drop is at most 3% of
the supply on each rail, with 5 mW for each SRAM.


Clocking and constraints
------------------------

core_clk enters on the south edge and drives the largest tree, including every
clock gate of the block. fs_clk enters on the west edge and reaches only the
two pass-through stages. reg_clk enters on the south edge and reaches the port
side of the register block.

Clock gates
~~~~~~~~~~~

Each clock gate is a sky130_fd_sc_hd__sdlclkp behind the twine_clock_gate
wrapper, with its test enable on scan_en. The gates of release 1.0 and the SRAM
port gates come in these groups:

.. list-table:: Clock gates of the stores, lanes, histogram and SRAM ports
   :header-rows: 1
   :widths: 20 38 14 28

   * - Group
     - Instances
     - Gates
     - Clock enabled on
   * - tile store rows
     - u_tile_store.g_row[r].u_gate
     - 40
     - a write of row r
   * - tile store read
     - u_tile_store.u_read_gate
     - 1
     - a read of the two row buses
   * - template store words
     - u_template_store.g_row[r].g_word[w].u_gate
     - 48
     - a register write of word w of row r (16 rows of three words)
   * - template store read
     - u_template_store.u_read_gate
     - 1
     - a row read for the lanes
   * - correlator lanes
     - u_correlator.g_lane[l].u_lane.u_gate
     - LANES
     - a template row in one of the lane's three stages
   * - score serializer
     - u_correlator.u_hold_gate
     - 1
     - a capture or shift of the finished scores
   * - histogram bins
     - u_histogram.g_bin[b].u_gate
     - 32
     - a clear, or an increment of bin b
   * - SRAM ports
     - u_write_gate and u_read_gate in each of the ten SRAM wrappers
     - 20
     - port 1 on a read, port 0 on a write or a read

Release 1.1 (commit eef0911) also gates the clocks of 1,478 flops that load
rarely, with 50 gates. Each gate is open in a cycle in which its registers
load. Where the registers have an asynchronous reset, the gate is also open
while the core reset is asserted. A simulator that starts the reset low at time
zero sees no falling edge on it, so such a register takes its reset value only
at a clock edge during the reset, and a closed gate would give it none.

.. list-table:: Register clock gates
   :header-rows: 1
   :widths: 18 8 8 66

   * - Module
     - Gates
     - Flops
     - Registers
   * - stack FIFO
     - 9
     - 296
     - eight entries (8 gates of 33 bits) and stk_data (32)
   * - frame control
     - 8
     - 245
     - frame settings (19), the two decision queue entries (33 each), the
       five event counters (32 each)
   * - extractor
     - 8
     - 189
     - decision copy (33), map read address (8), read word (8), word0, word1
       and word2 (32 each), photon x and y (12), photon counter (32)
   * - selector with divider
     - 10
     - 299
     - thresholds (18), peak (34), score read address (12), neighbour scores
       (56), parabola terms (31), offsets (18), decision (33), last-frame
       registers (57), divider remainder and bits (24), divisor (16)
   * - readout
     - 5
     - 85
     - stack pass (16), position (12), push data (32), clean pass (16), zero
       address (9)
   * - front end
     - 5
     - 141
     - threshold (16), frame half and interval (9), tile origin and frame
       settings (29), tile write row and data (46), map write address and
       data (41)
   * - photon stage
     - 1
     - 76
     - stage outputs
   * - correlator
     - 4
     - 147
     - lane windows (72, one gate), score position (20), pending score (14),
       score write address and data (41)

Four groups loaded every cycle in release 1.0 and now load only when their
value is used: the readout's push data, the correlator's score write address
and data, the selector's score read address and tags, and the photon stage
outputs (161 bits). Nothing reads them in between, so the ports and their
traces are unchanged.

Release 1.0 has 123 + LANES gates, 135 at LANES = 12. We counted them in its
RTL (commit f74f76e) and as sdlclkp cells in its final netlist (run record
r12). Release 1.1 adds 20 SRAM port gates and 50 register gates, which brings
the count to 193 + LANES, 205 at LANES = 12. The final netlist of run record
r13 has 205 sdlclkp cells.

SRAM port clocks
~~~~~~~~~~~~~~~~

The macro model, which the testbench and sign-off both use, latches csb, web,
address and data on each rising edge of a port's clock and acts at the falling
edge. A read compares its latched address with the write latched on port 0 and
returns X when they match. A gated edge leaves the values of the last clocked
edge in place. With port 0 gated on writes alone, a later read of the
last-written word, with no write between, was compared against that stale
write and returned X. On the RTL the hazard run failed (live stack words read
0) and the workload run lost 22 of 12,288 photons.

We therefore clock port 0 on every read as well. Each read edge then latches
the current write select, as in release 1.0, where both ports were clocked in
every cycle. An edge with csb high latches the deselect and does nothing, and
the macro acts only on an edge of its own port clock.

The gate's latch is transparent while CLK is low, takes GATE or SCE, and passes
CLK while the latched value is high. The enables are registered core_clk
signals behind a few gates. They change only after a rising edge, while the
latch is closed, and must settle before the gate's clock rises, which leaves a
full period less the gate's insertion. The timer checks this as the gate's
setup, within sign-off's slack check.

In scan shift, scan_en drives SCE and opens every gate, so both ports are
clocked while the wrapper holds csb high and the arrays keep their contents, as
in release 1.0. test_mode does not reach the gates, since it only bypasses the
reset synchronizers. In capture (scan_en at 0) the gates follow enables from
scan-loaded registers, as csb did in release 1.0.

From release 1.4 the write gate of each accumulator SRAM (port 0) takes its
clock from the leaf of its bank's sum registers, which launch the write data
through the forward select, and the branch that the tree builder had built to
the gate alone is removed. Balanced as a sink of its own beside the macro, the
gate had clocked the macro about 1.06 ns before those registers at ss, which
the write data lost at 85 MHz (Speed grades). Hold at the macro's port 0 pins
is repaired with the new clock and signed off at every corner. The read
gates (port 1) stay where the builder balances them.

Clock trees
~~~~~~~~~~~

Each clock has one balanced tree rooted beside its pin. The tree builder holds
the register clock pins to 150 ps at tt, sign-off's limit, aiming at four
fifths of it, and leaves the trunk to the libraries' pace. The flow places each
SRAM port's gate beside the macro clock pin that it drives, and each register
gate at the centre of its registers. The tree builder makes the rest. Left to
placement, the map SRAM's gates went into the front end's region, 1.2 mm from
their pins.

The template store's flops stand north of the map SRAM, one row of flops for
each gated word, as in release 1.1. In release 1.2 the spare flops were stitched
into the scan chains before the timing-driven placement, and their links pulled
the template store round the map SRAM's south-west corner: each gated word then
spread its flops west and south of the corner, the builder made 1,287 buffers
where release 1.1's placement took 1,107, and the latest sink sat behind a
template-store gate whose branch ran 987 um round the corner (run record r15).
From release 1.3 the spare flops join the chains only once the tree is built
(Scan and test), and stay among the tree's sinks.

Routing can take a leaf round an SRAM corner. After
routing, a register clock leaf over 130 ps at tt gets the next larger clock
buffer, and a clkbuf_16 that is still too weak gives the farther of two
clusters of its sinks (by place) a clkbuf_16 of its own; up to six rounds, so
that a split net can be split again in a later round (release 1.2). Where a
clock buffer drives the leaf, the new buffer takes its input from that
buffer's net and stands beside the leaf in the tree, so that it adds no level;
behind a clock gate, whose output is too weak for more clkbuf_16 loads, it
follows the leaf.

core_clk's insertion is set by its farthest sinks. The read clock pins of the
north-row accumulator SRAMs lie on the far edge of the field, about 3.8 mm of
routed wire from the clock pin on the south edge. A clkbuf_16 stage takes about
0.45 to 0.55 ns per 800 um at ss, so those sinks alone need about 3.3 ns before
their clock gate. The balanced tree pads every branch to the slowest, and the
5% derates alone spread a 5 ns tree by 0.5 ns.

The trees of the release 1.3 base layout follow (make clocks on the final
layout in the release run, run record r15), with release 1.2's core_clk
figures (run record r14) in brackets. Insertion includes the 5% derates, skew
runs from the earliest early-derated arrival to the latest late-derated one,
and cells count buffers and clock gates.

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 12 14 8 8 15 15 15 13

   * - Clock
     - Root (um)
     - Levels
     - Cells
     - Insertion at ss (ns)
     - Insertion at tt (ns)
     - Insertion at ff (ns)
     - Skew at ss (ns)
   * - core_clk
     - (1687, 30)
     - 18 (17)
     - 1,457 (1,475)
     - 4.792 to 6.110 (4.751 to 6.244)
     - 2.595 to 3.330 (2.596 to 3.444)
     - 1.716 to 2.190 (1.715 to 2.267)
     - 1.318 (1.493)
   * - fs_clk
     - (220, 1477)
     - 6
     - 19
     - 2.228 to 2.527
     - 1.242 to 1.410
     - 0.829 to 0.940
     - 0.299
   * - reg_clk
     - (1411, 46)
     - 2
     - 7
     - 0.634 to 0.717
     - 0.360 to 0.407
     - 0.247 to 0.278
     - 0.083

core_clk's skew is 0.735 ns at tt and 0.475 ns at ff. Its register clock pins
read 135 ps at tt at sign-off. The tree builder made 1,231 core_clk buffers in
18 levels on the release 1.3 placement (1,254 in release 1.2, 1,075 in release
1.1), and the repair after routing adds twelve leaf splits beside their
leaves. The latest sink is a template-store flop behind a trunk of 4.61 ns,
its gate, one branch buffer and a leaf; release 1.1's trunk to its latest sink
took 4.34 ns (run record r15). The saturating layout keeps the tree. The
core_clk pin has not moved since release 1.0; the tree builder put the root at
(1687, 30), against (1567, 35) in release 1.2.

Clock-path slew
~~~~~~~~~~~~~~~

The constraints of both modes limit the slew on clock paths to 0.45 ns
(set_max_transition 0.45 -clock_path [all_clocks]). The figure follows from the
tree as built:

* The register clock pins, held to 150 ps at tt (Clock trees), reach about
  0.21 to 0.25 ns at ss.
* The trunk's clkbuf_16 stages reach about 0.30 to 0.35 ns at ss.
* The repair steps keep a fifth of a limit in hand. At 0.45 ns they leave a
  trunk stage of up to 0.36 ns as it is.

A limit at the sinks' own 0.25 ns made the repair steps buffer the trunk again
and broke its balance (trials of run record r13).

make clocks reads the limit from each mode's constraints and measures the slew
at every pin of every tree, at each corner in both modes. That covers the
buffers and the clock pins of gates, registers and macros. A gate's enable pins
are data pins and stay under the 0.5 ns data limit. The worst pin reads
0.320 ns at ss, and none is over (run record r13).

Tree targets
~~~~~~~~~~~~

Release 1.1 set targets for the core_clk tree. The insertion and skew targets
are missed on both layouts. They stand open in the sign-off pending list with
their figures and cause.

.. list-table:: Tree targets of release 1.1 (run record r13)
   :header-rows: 1
   :widths: 36 20 28 16

   * - Target
     - Limit
     - Base layout
     - Result
   * - core_clk insertion at ss
     - at most 3.5 ns
     - 5.578 ns (saturating 5.593 ns)
     - missed
   * - core_clk skew at ss
     - at most 0.5 ns
     - 0.985 ns (saturating 0.995 ns)
     - missed
   * - core_clk tree cells
     - fewer than 1,297
     - 1,283
     - met
   * - clock network power on the workload
     - below 8.7 mW
     - 6.7 mW (estimate)
     - met
   * - register clock-pin slew at tt
     - at most 150 ps
     - 125 ps
     - met

The cause of both misses is the insertion of the north-row read clock pins
(Clock trees). We tried the tree builder's own settings, a trunk drawn from the
floorplan over the builder's leaves, and a trunk with hand-built leaves evened
out by delay cells (run record r13). None reached 3.5 ns, so the flow keeps the
builder's tree with the gate places given above. Integration
balances against the insertion as built (Twine-LIS integration notes, Clocks
and resets).

Release 1.3 sets its own tree targets: release 1.1's figures plus the measured
cost of what release 1.3 keeps, and below release 1.2's. One trial without
each kept item, on one flow, gave the cost: 23 tree cells for the 36 spare
flops as sinks, 17 for the spare groups, none for the metal-fix tracks, and no
cost above the spread between runs (up to 0.32 ns) on insertion or skew (run
record r15).

.. list-table:: Tree targets of release 1.3 (run record r15)
   :header-rows: 1
   :widths: 30 26 28 16

   * - Target
     - Limit
     - Base layout
     - Result
   * - core_clk tree cells
     - at most 1,323, below 1,475
     - 1,457
     - missed, below 1.2
   * - core_clk insertion at ss
     - at most 5.578 ns, below 6.244 ns
     - 6.110 ns
     - missed, below 1.2
   * - core_clk skew at ss
     - at most 0.985 ns, below 1.493 ns
     - 1.318 ns
     - missed, below 1.2
   * - port-register skew on core_clk at ss
     - at most 0.231 ns
     - 0.177 ns (0.071 ns at tt, 0.058 ns at ff)
     - met

The three tree targets stand open in the sign-off pending list (tree_recovery)
with the three structures tried. The port-register skew is the shift mode's
figure, in which every register reset from core_rst_n is a port register; the
functional figure is 0.151 ns.

Timing targets and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Timing targets
   :header-rows: 1
   :widths: 30 23 23 24

   * - 
     - core_clk
     - fs_clk
     - reg_clk
   * - setup uncertainty
     - 0.40 ns
     - 0.30 ns
     - 1.2 ns
   * - hold uncertainty
     - 50 ps
     - 50 ps
     - 50 ps
   * - port budget, input and output
     - pixel 5.3 ns, stack 6.0 ns
     - 4.5 ns
     - 18 ns

Port budgets count from the mean clock arrival at the port registers. Setup is
met at ss, 1.60 V, 100 C with on-chip variation, and hold also at ff. The SDC
picks the register of that mean arrival when it is read, so the flow reads it
again behind the tree once wires are estimated or extracted, and its repairs
then time the ports as sign-off does. The margins of the repairs follow (Repair
margins). Every output port is driven from a register (pix_ready, stk_valid,
stk_last, stk_data, reg_ack, reg_rdata, fs_out).

.. list-table:: Clock domain crossings
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Direction
     - Scheme
   * - request level
     - reg_clk to core_clk
     - two-flop synchronizer
   * - bus_we, bus_addr, bus_wdata
     - reg_clk to core_clk
     - bundled with the request, stable while it is high, delay at most one
       core_clk period
   * - acknowledge level
     - core_clk to reg_clk
     - two-flop synchronizer
   * - read-data bundle
     - core_clk to reg_clk
     - bundled with the acknowledge, stable while it is high, delay at most
       one reg_clk period
   * - each reset
     - pin to its own domain
     - reset synchronizer, asynchronous assertion

The pass-through has no crossing. Nothing else crosses between clocks.


Repair margins
~~~~~~~~~~~~~~

From release 1.3 every repair is sized to what a path, or a later stage,
needs. Release 1.2 repaired setup to 1.5 ns and sized to 1.6 ns on every path,
and repaired hold to 0.12 ns with the test pins free. Its base ended with
16,040 repair buffers, 3,601 of them hold cells (run record r14).

The flow times setup at ss and hold at ff in the func and shift scenes
together, with scan_en and test_mode held as each mode holds them. The test
pins are freed only for the slew and load repairs, so that their own nets get
buffers. Neither mode times scan_en into the capture cycle. The tester changes
it between clock pulses, at least half a 50 ns shift period from any edge, so
no constraint of its own is needed. Freed, the hold repair of release 1.2 had
put only six cells on scan_en branches (run record r15).

Hold is repaired to a margin of 0.10 ns at the tree, routing and ECO stages.
The repair pads only the ends under the margin. By default it also pads ends
that meet it narrowly, which gave 2,944 cells for 113 ends in the ECO stage of
release 1.2.

.. list-table:: Hold margin
   :header-rows: 1
   :widths: 60 20 20

   * - Part
     - Measured
     - Allowed
   * - flow's extraction above sign-off's at ff
     - 0.029 ns, 0.045 ns
     - 0.05 ns
   * - loss on a base end from the saturating ECO at ff
     - 0.021 ns, 0.033 ns
     - 0.03 ns
   * - loss on a saturating end from metal revision 1 at ff
     - 0.018 ns
     - 0.02 ns
   * - margin
     -
     - 0.10 ns

The first figures were read on the release 1.2 layouts with sign-off's own
extraction loaded in the flow's timer, which then reproduces sign-off's printed
slacks within 0.3 ps: the worst 200 ends of each mode for the flow's
extraction, and every end for the two revisions (run record r15). The second
figures are the worst seen elsewhere: trial e26 repaired to 0.07 ns and read
0.025 ns at sign-off, and the first saturating ECO took 0.033 ns from a base
end on a flag's leaf (run record r08). The saturating ECO has no hold repair,
so its share covers its routes, its four flag flops on frozen leaves, its
resized cells and its freed clock nets. Metal revision 1 can add no hold cell.
The target at sign-off is a hold slack of at least 0 on all three layouts.

Setup margins are set by stage and by endpoint. A stage's margin on every path
covers what the next stage's estimate can take from it. The endpoints that the
saturating ECO changes keep the slack that it consumes on top. The ECO's margin
is set as extra setup uncertainty on the capture clock pins of those endpoints,
in the flow's repairs only; sign-off reads the SDC as written.

.. list-table:: Setup margins
   :header-rows: 1
   :widths: 22 22 18 38

   * - Stage
     - Wires
     - Every path
     - Endpoints of the saturating change
   * - placement
     - placed
     - 0
     - none
   * - clock tree
     - placed, propagated tree
     - 0.3 ns
     - 1.45 ns more (sums, SRAM write port), 0.2 ns more (read data)
   * - routing
     - global routes
     - 0.2 ns
     - as above
   * - ECO, sizing only
     - extracted
     - 0.2 ns
     - as above

* The routing stage repairs setup by sizing, pin swaps and rebuilt logic
  only. Allowed to buffer, it added 730 buffers after sizing had already met
  the margin (trial e30).
* On the built tree of trial e22 the estimate of a placed path read up to
  2.1 ns above sign-off's slack on the final layout (mean 0.49 ns over the 300
  worst ends), on the read data register and the tile store's row registers
  and on stack outputs. The later stages repair again on better wires, so
  the early margins only bound the work left to the ECO stage's sizing.
* With every margin at 0 the base missed setup by 0.18 ns at sign-off (trial
  e21): the ECO stage's last slew rounds slowed a net from the photon stage to
  bank 3 after its sizing. The ECO stage's 0.2 ns covers that loss.
* In release 1.2 the saturating ECO took 1.30 ns of setup slack on the write
  data of bank 0 and 1.16 ns on the accumulate loop of bank 1, and 0.05 ns on
  the STATUS read (sign-off slack of the base against the saturating layout).
  The flow reads 0.14 ns below sign-off on the saturating layout. So the sum
  registers and the accumulator SRAMs' write clock pins keep 1.30 + 0.14 =
  1.44 ns, rounded to 1.45 ns, and the read data register 0.05 + 0.14 ns,
  rounded to 0.2 ns.
* From release 1.4 the repairs aim at the 85 MHz grade, 11.765 ns, and the
  margins above stay in ns. Measured again at that period on release 1.4's
  layouts (sign-off, base against saturating revision), the ECO took up to
  1.21 ns on the loops (bank 1), 1.19 ns on the write data (bank 2) and
  0.14 ns on the register read path, and the flow read the saturating
  layout's write data 0.04 ns below sign-off. The need is 1.25, 1.23 and
  0.18 ns, inside the 1.45 and 0.2 ns kept, so no margin was added. Raised to
  the larger needs of a trial with another synthesis (1.95 and 1.7 ns, trial
  e44), the margins changed the tree stage's repairs and nothing that the ECO
  uses (run record r16).
* Metal revision 1 changed no setup slack of the saturating layout by more than
  0.02 ns in release 1.2, and its clear paths read over 1.5 ns, so it needs no
  margin of its own. At 85 MHz its clear and strobe paths read 3.15 ns and more
  at 11.765 ns in the flow (4.7 ns and more at 13.333 ns), and it changed no
  group's worst slack by more than 0.02 ns at sign-off.

Only the base's repair steps load these extra uncertainties. The saturating ECO
sizes to 0.4 ns on its own endpoints (the sum registers, the accumulator SRAMs'
write ports, the flags and the read data register), and sizes any other path
only where the change has taken it under 0 in the flow. The base leaves every
path at least 0.2 ns on the flow's extraction, so the ECO touches a base path
only where its own cells or nets slow it.

Slew and load are repaired with a margin of 20% on placed wires and on global
routes, and of 10% on extracted wires. A lower margin at routing left slow
nets that the setup repair then buffered (trial e23: at 10% the routing stage
inserted 774 fewer slew buffers, and its setup repair 2,192 buffers instead of
335). The ECO stage repairs on each new extraction while a
pin is over its limit, and its last rounds hold data pins to 0.43 ns, 14%
under the limit: sign-off's extraction loaded a 294 um net 13% more than the
flow's, and read 0.506 ns of slew where the flow read 0.450 ns (trial e36).
From the second of those rounds on, the decap within 5 um of each violating
net's pins goes first, and in every round of the stage the decap within 5 um of
each new or resized cell goes before the cell is legalized, so that the new and
larger cells stand beside their nets (run records r17 and r18). The stage stops
if setup misses at its own extraction, since no setup repair follows the
rounds.

Scan and test
-------------

Full scan uses six chains whose lengths differ by at most one flop in the base
revision. The saturating revision's ECO puts its four flag flops into chain 5,
the only chain that passes the four banks, which is then three flops longer
than the others. Flops are swapped to scan flops after the floorplan, and the
chains are stitched by location after the first global placement, so the scan ports are placeholders
in the RTL (Twine-LIS interface, Scan). A chain that passes from the flops of
one clock to those of another does so through a lockup latch. No chain ends on
the first stage of a synchronizer. Shift runs at 20 MHz in the shift mode (see
Modes).

The chains are stitched before the clock tree exists, so most shift links
joined flops on two different leaves, and every hold cell on a shift link of
release 1.2 stood on such a link. After the tree is built each chain is
ordered again. It keeps its flops, its two ends and its runs of one clock, and
within a run its flops are taken leaf by leaf, the nearest leaf next and the
nearest flop of a leaf next. A synchronizer's second stage stays right after
its first. The lockup latches are made again where the clock changes. Leaf
splits after routing (Clock trees) can still divide a leaf, and the hold
repair of the ECO stage covers the links that they cut.

The 36 spare flops join the chains at the same step, each next to its nearest
flop of its own clock in a chain that is short of the common length, so that
the lengths still differ by at most one. The spare that loses most by missing
its nearest chain chooses first, since eight bank spares lie beside chain 5
alone. Stitched with the other flops before the timing-driven placement,
their links moved the template store (Clock trees). Until they join, their
scan inputs are tied low in their groups, so that no scan input is left
unconstrained.

The first and last flops of each chain are port registers of the scan ports,
and sign-off's port skew counts their clock arrival from the mean. At the same
step each chain's ends move to the core_clk flops nearest the mean arrival on
the built tree, within 200 um of the old ends. Synchronizer stages stay inside
the chains.

In capture the tester pulses one clock pin at a time, so that no path between
two clocks is captured in the same pulse. scan_en changes only between pulses.

After the three resets at power-up, no control output of the block (pix_ready,
stk_valid, stk_last, reg_ack) is unknown in a four-state simulation.


Saturating accumulation
-----------------------

After netlist freeze, one change on the routed database makes the accumulators
saturate. A sum that would pass 2^32 - 1 is held at 2^32 - 1 and sets a sticky
flag for its bank. The sum register, and so every forwarded value, carries the
clamped sum. The flags read in STATUS[7:4], bit 4 + b for bank b. Every zero
write of a stack clear clears them, so they read 0 once CLEAR_BUSY falls after
CLEAR_STACK, and so does a core reset. ID reads 0x544C0002 in that revision.
The weight is below 2^17, so an update passes full scale exactly when the
addend's bit 31 is 1 and the sum's bit 31 is 0, which costs a select and one
gate a bank in place of a carry chain.

The change touches only the add stage of each bank (the carry out, the clamp and
one flag flop) and the register read path, about 140 gates and four flops in
all. The base revision reserves the four flag bits, which read 0, and keeps the
adder in its own block with its carry visible. The macros, the pass-through
stages and the clock tree stay in place. At most 400 cells are added or moved,
and the new flops go on existing clock leaves and scan chains. Both revisions
ship because the choice between clamping and wrapping is still open.

The bank and register file RTL (twine_acc_bank, twine_regfile) did not change
in release 1.1, so the saturating patch applies to it as it is. Two steps of
the ECO stage changed for the release 1.1 base:

* Each flag flop is clocked from the leaf net of its bank's sum register that
  the clock reaches last. One bank's leaves lie up to 0.6 ns apart at ss, and
  the leaf of the first sum register left the flag path 0.9 ns short.
* Setup on the nets that the ECO touches is repaired by sizing alone. Sizing
  adds no cell and leaves the frozen tree in place.

.. list-table:: ECO on the release 1.1 base (run record r13)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - cells added and moved (limit 400)
     - 336 and 22
   * - cells removed and resized
     - 18 and 56
   * - setup slack at ss, accumulate loops of banks 0, 1, 2, 3
     - 2.180, 1.830, 2.293, 2.579 ns
   * - setup slack at ss, SRAM write data
     - 0.105 ns (estimate)
   * - hold slack at ff
     - +0.074 ns

These are the ECO stage's own figures. The sign-off figures of both revisions
are in run record r13.

For release 1.2 the ECO stage changed again, on a base with spares and decap:

* It removes the decap in the banks' central-channel columns by master name
  before it places its cells (Decoupling capacitance).
* Each flag flop stands beside the sum register whose clock leaf it joins, so
  that the leaf gains a short stub; placed at the bank's centre, a flag took a
  leaf from 0.12 to 0.28 ns of slew at ss.
* While it routes, every clock net whose pins are unchanged keeps its wires,
  held with a fixed wire type, except where its pins span a new, moved or
  resized cell; the frozen tree cannot be repaired after a reroute.
* Any pin left over its slew or load limit is repaired in up to three
  rounds over the whole design, at margins of 0, 10 and 20%.
* It keeps the metal-fix tracks (Metal revision 1) free while it routes.


Metal-fix readiness
-------------------

A block that integration already holds must take a late fix in the metal masks
alone. Release 1.2 therefore places spare cells, puts decoupling capacitance
into the fill and makes the metal revision a field of ID. The saturating
revision then takes one functional change in metal only (Metal revision 1).

Spare cells
~~~~~~~~~~~

The spare plan is sized from three changes that a metal fix must be able to
absorb, each placed where the specification's late changes land.

.. list-table:: Changes the spares must absorb
   :header-rows: 1
   :widths: 34 33 33

   * - Change
     - Cells
     - Where
   * - a few gates on a decode or a status bit (a write-one-to-clear of one
       register: a zero test of eight address bits, two bits, the write
       strobe and one gate a bit)
     - about 10 two-input gates and an inverter
     - register file
   * - a register bit with its write and read path
     - a scan flop with reset, a MUX2 for the load, an AND-OR into the read
       multiplexer, an inverter
     - register file, frame control and selector, extractor, banks
   * - a net across the macro field between the register file and the banks
     - a buffer at each end of a run of at most about 1 mm and a diode where
       the run ends on a gate
     - along the vertical channels and the central channel

Two kinds of group are placed. A full group holds the cells of the first two
changes once over. A channel station holds buffers and diodes for four nets
side by side, which a write-one-to-clear of the four banks' flags needs, and a
few gates.

.. list-table:: Contents of a spare group
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Full group
     - Channel station
   * - sdfrtp_1 (scan flop with reset)
     - 2
     - 0
   * - nand2_1
     - 4
     - 1
   * - nor2_1
     - 4
     - 1
   * - inv_2
     - 2
     - 1
   * - mux2_1
     - 2
     - 0
   * - a21o_1 (AND-OR, B1 tied low: an AND2)
     - 2
     - 0
   * - o21a_1 (OR-AND, B1 tied high: an OR2)
     - 2
     - 0
   * - xor2_1, xnor2_1
     - 1, 1
     - 0
   * - buf_8
     - 2
     - 4
   * - dlygate4sd3_1 (delay buffer for a hold fix)
     - 1
     - 1
   * - diode_2
     - 4
     - 4
   * - conb_1 (tie)
     - 1
     - 1
   * - cells
     - 28
     - 13

A decode group stands beside the register file's access registers. It holds a
whole register decode and the start of four nets across the field: 8 NAND2,
8 NOR2, 4 inverters, 4 AND-OR gates and 4 buffers, with the rest as in a full
group but no flop, 40 cells in all. It is placed after detailed placement,
because the first placement left the access registers about 250 um from the
register port where they end up, and a decode that far away loaded their
outputs past the slew limit in a trial of the metal change. A buf_8 drives about 2 mm of met3 at ss within the
clock-path slew limit of 0.45 ns, so it can carry a net from one station to
the next. The a21o and
o21a are tied so that they serve as AND2 and OR2 without a change to their
third input.

A read-back group, with the same cells as the decode group, stands beside the
read data register, at the centre of the bits that the saturating revision's
ID and STATUS reads join (0, 1 and 4 to 7). That is where the saturating
revision decodes the STATUS address, so a change to the STATUS register taps
that decode within a few microns. It is placed with the decode group, after
detailed placement, in sites that the logic left free.

Change to the spare plan after the metal change was mapped: the read-back
group was added in release 1.2, before any layout was released. Without it,
metal revision 1 took its write strobe from groups 150 to 650 um from the
decode and the write data registers, and the new wires on their weak outputs
broke the 0.5 ns slew limit at 45 pins at sign-off (run record r14).

.. list-table:: Spare groups by region
   :header-rows: 1
   :widths: 40 15 15 30

   * - Region
     - Groups
     - Stations
     - Clock of the spare flops
   * - register file
     - 2
     - 0
     - core_clk
   * - register file access registers (decode group)
     - 1
     - 0
     - none
   * - read data register (read-back group)
     - 1
     - 0
     - none
   * - register port
     - 1
     - 0
     - reg_clk
   * - frame control and selector
     - 2
     - 0
     - core_clk
   * - extractor
     - 1
     - 0
     - core_clk
   * - bank pipelines, central channel
     - 4
     - 0
     - core_clk
   * - front end
     - 2
     - 0
     - core_clk
   * - correlator and template store
     - 2
     - 0
     - core_clk
   * - tile store
     - 1
     - 0
     - core_clk
   * - histogram
     - 1
     - 0
     - core_clk
   * - readout and stack FIFO
     - 1
     - 0
     - core_clk
   * - photon stage
     - 1
     - 0
     - core_clk
   * - central channel ends, vertical channel mouths
     - 0
     - 8
     - none
   * - total
     - 20 (584 cells)
     - 8 (104 cells)
     - 36 flops

The 688 spare cells are 1.8% of the 37,199 placed cells of release 1.1, tap,
decap and fill cells left out. The pass-through gets no spare flop, since its two
stages are fixed by the neighbouring blocks.

Each full group stands at the centre of its region's registers, found by
query from the register names after the first global placement, and moved to
the nearest free rows. No group of the first placement stands in the channel
between the score and map SRAMs: the register file, selector and frame control
crowd it, and groups placed there tripled its overflow at global route in a
trial layout. The decode and read-back groups come after detailed placement
and take only sites that the logic left free, in the channel too. A bank's group stands beside its sum registers, outside
the window that the saturating ECO needs. The stations stand at both ends of
the central channel and at both ends of each vertical channel, so that no run
between a group and the next is longer than about 1 mm. A vertical channel's
stations stand at its south mouth and where it meets the central channel. A
net from the register file to bank 0 or bank 3 then passes two stations and
ends on the buffers of the bank's own group.

The spares are placed by script after the first global placement, legalized
in free rows, fixed and named spare_*. Every input is tied to the group's
tie cell, which has a free site on each side held by a placement blockage
(npc.2). Inputs are tied low, except that the OR-AND gates' B1 and the flops'
RESET_B are tied high, so no spare flop is held in reset. Outputs are open.
The flops take D from the tie cell, scan_en on SCE, and their clock
from the clock root of their region (core_clk, or reg_clk in the register
port), so the tree builder puts each on an ungated leaf and a metal change
that uses one adds no sink. From release 1.3 the flops join the chains once
the tree is built (Scan and test).

Spare gates, buffers, diodes and ties are dont_touch from their creation, so
no repair step resizes, removes or rebuilds them. Spare flops become
dont_touch once the clock tree is built, since a dont_touch flop would stop the
tree builder. After each stage a flow check compares every spare_* cell's
master, place and orientation with the list written when they were made, and
stops the flow on any change.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Decap cells are inserted after global routing and before detailed routing,
where the power grid analysis finds the largest drops, and filler cells fill
the rest after routing. The kit's merged LEF gives the decap cells CLASS CORE,
so an ECO's removal of fillers keeps them. The free sites around each bank's
sum registers are kept free of decap, in a window 40 um beyond the registers'
bounding box, because the saturating ECO places its clamp and flag cells
there. The saturating ECO stage removes decap by master name inside that
window if it still finds any, and fills again before its detailed route. A
metal change leaves every decap and filler cell in place.

Metal revision field
~~~~~~~~~~~~~~~~~~~~

ID[15:8] is the metal revision (Twine-LIS interface, Identification). Each bit
comes from its own tie cell in the register file, instantiated in the RTL
behind a wrapper. The RTL selects the tie cell's HI or LO output, synthesis
keeps the cell, and the layout holds it dont_touch from the floorplan on. A
metal change moves a bit's load from one output of its tie cell to the other.
The field is 0 in the base and saturating layouts and 1 in metal revision 1.

Metal revision 1
~~~~~~~~~~~~~~~~

The saturating revision's flags become write-one-to-clear (Twine-LIS
interface, Status). The change is an RTL patch on top of the saturating patch
and a bench patch with its tests. In the netlist it is:

* the write strobe of STATUS, made from the pending and write registers and
  the saturating revision's own decode of address 0x003 (all ten address
  bits, as the RTL compares them), which it already has for the read of the
  flags. The pending bit is high for exactly one core_clk cycle a write, so
  the strobe clears once,
* for each bank b, a NAND of that strobe and access data bit 4 + b, which is
  the clear of flag b, active low,
* for each bank b, an AND of flag b and its active-low clear, which replaces
  the flag's own output at the gate of the flag's next state that holds the
  flag.

The clear so acts on the hold path of the flag. The set term, the saturating
revision's worst path, keeps its gates, and a set on the edge of the clear
wins. The strobe is made in the read-back group, beside the saturating
revision's decode, and a spare buffer carries it to the decode group, where
the four clear NANDs take the write data bits beside their registers. Each
clear leaves on a spare buffer of the decode group, crosses the channel
between the score and map SRAMs in the metal-fix tracks, and runs to its bank
through the groups and stations of the vertical and central channels, by the
shortest way through groups with a free buffer and diode, in hops of at most
600 um (800 um at twice the cost). Taking at each hop the group nearest the
flag gate left a clear with no group to go on to (trial m39, run record r15).

The channel between the score and map SRAMs is full once every other net is
held: in trials, new nets from the decode group north went round an SRAM, 2.2
to 2.7 mm for 0.5 to 0.7 mm, and broke the slew limit at the outputs of spare
buffers. So the base's routing stage keeps eight met4 tracks free under an
obstruction 8 um wide, from the decode group north through the channel; the
base and the saturating ECO route round it, the finish stage takes it away
before the final database and GDS are written, and a metal change routes its
nets there.

The change is made by a stage script on the saturating revision's final routed
database. It builds the logic from spare cells only, reconnects their tied
inputs, moves the tie connection of ID bit 8 from LO to HI, and routes the
touched nets again. Every other net is held dont_touch with a fixed wire type,
so the router routes around it and moves none of its wire. Where the router
cannot then close the design rules beside a rewired spare, the neighbouring
nets named in the violations are routed again with the change, and the run
record lists them. A long run is protected by ending it on a spare buffer
input with a spare diode of the group where it ends, since no diode can be
added, and a net that still breaks the antenna rule takes the nearest free
spare diode. Each gate takes its inputs from the copy of the signal (through
repair buffers) nearest to it, so that a register output gains no long wire.
A flag gate taps a copy only where the copy's slew at ss, plus an estimate of
the tap's load (1.1 ps per um for a drive of 2), stays under 0.43 ns: a 97 um
tap on a buf_2 copy read 0.509 ns at sign-off (trial m37, run record r15).
The stage adds, removes, moves and resizes no cell, fails on an antenna or
design-rule violation, and the two DEFs are then compared to show that every
net outside the change kept its wiring.

In the first trials of release 1.2 the strobe tapped weak nets 150 to 650 um
from the nearest spare group and broke the slew limit at 45 pins (run record
r14). The read-back group and the metal-fix tracks are the fix.

The saturating revision had 0.04 ns of hold margin at ff in release 1.1 and
has 0.091 ns in release 1.3, and no hold buffer can be added. The new nets are long and start at registers of the register
file, so hold on them is not at risk. Other wires do not move, but the new
wires couple to their neighbours, so hold is compared endpoint by endpoint
between the saturating revision and metal revision 1 at ff. Should a later
change need a hold fix, each group has a delay buffer.


Power
-----

The specification limits the power of the block on the sustained workload to
75 mW. Sign-off's power check measures it at tt with the activity of the
workload run. The SRAMs have typical views only, so every figure in this
section is an estimate.

In release 1.0 the macros took 90.3 of the 113.9 mW. Of that, 50 mW is the
5 mW per SRAM that the specification states, and 40.3 mW is the views' energy
on every clock edge of both ports, which the macros draw whether a port is
selected or not. Release 1.1 clocks each SRAM port only in the cycles that need
it and gates the rarely loaded registers (Clocking and constraints). The base
revision then draws 70.6 mW, and the goal is met. Release 1.2 adds spare
cells, decap and more repair buffers, and draws 71.5 mW. Its groups come from
the sign-off command's power of each instance by flow/power_groups.py, which
takes the clock network by the trees' instance names; the repair buffers that
use clock-buffer cells count as logic there.

.. list-table:: Workload power of the base revision (mW, tt)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.0 (run record r12)
     - Release 1.1 (run record r13)
     - Release 1.2 (run record r14)
   * - macros
     - 90.3
     - 53.7
     - 53.7
   * - clock network
     - 8.7
     - 6.7
     - 6.9
   * - registers
     - 9.0
     - 4.5
     - 4.5
   * - logic
     - 5.9
     - 5.7
     - 6.3
   * - spare cells
     -
     -
     - 0.1
   * - total
     - 113.9
     - 70.6
     - 71.5
   * - leakage, within the groups
     - 0.17
     - 0.17
     - 0.17

Release 1.4 signs the same layouts off at two periods. The 85 MHz
configurations run the workload at 11.765 ns, so power rises with the clock
but for the SRAMs' fixed 5 mW each; the goal at 85 MHz is 78.3 mW (Speed
grades).

.. list-table:: Workload power of the base revision in release 1.4 (mW, tt)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.3, 75 MHz (r15)
     - Release 1.4, 75 MHz (r16)
     - Release 1.4, 85 MHz (r16)
   * - macros
     - 53.68
     - 53.68
     - 54.15
   * - clock network
     - 7.17
     - 6.94
     - 7.75
   * - registers
     - 4.54
     - 4.53
     - 5.00
   * - logic
     - 6.04
     - 6.03
     - 6.22
   * - spare cells
     - 0.12
     - 0.12
     - 0.14
   * - total
     - 71.55
     - 71.31
     - 73.25

The share of workload cycles in which each port is selected (csb low) is the
same in both releases, and the accumulator figures are the mean over the eight
macros. In release 1.0 every port was clocked in every cycle.
In release 1.1 port 0 is clocked on reads as well as writes (SRAM port
clocks), so port 0 of the accumulator and map SRAMs is clocked in more cycles
than it is selected.

.. list-table:: SRAM port duty on the workload (run record r13)
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM port
     - Selected
     - Clocked, release 1.0
     - Clocked, release 1.1
   * - accumulator, port 0
     - 8.7%
     - 100%
     - 11.5%
   * - accumulator, port 1
     - 9.1%
     - 100%
     - 9.1%
   * - score, port 0
     - 2.7%
     - 100%
     - 2.7%
   * - score, port 1
     - 0.03%
     - 100%
     - 0.03%
   * - map, port 0
     - 1.1%
     - 100%
     - 2.2%
   * - map, port 1
     - 1.1%
     - 100%
     - 1.1%


Speed grades
------------

From release 1.4 one set of layouts (base, saturating revision, metal
revision 1) is closed at an 85 MHz core clock, and each layout is signed off
twice: against the requirements at 75 MHz, and against the 85 MHz speed
grade. A part runs at either clock, and every part meets both at ss; no
target of the requirements is relaxed at either clock.

.. list-table:: The two grades
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - 75 MHz (requirements)
     - 85 MHz (speed grade)
   * - core_clk period in func, ss 1.60 V 100 C with OCV
     - 13.333 ns
     - 11.765 ns
   * - frames a second at 4,160 cycles a frame
     - 18,029
     - 20,433
   * - limits (locked)
     - signoff/twine_lis.limits.toml
     - signoff/twine_lis_85.limits.toml
   * - sign-off configurations
     - twine_lis, twine_lis-sat, twine_lis-sat-m1
     - twine_lis_85, twine_lis_85-sat, twine_lis_85-sat-m1
   * - workload power goal (at the SDC's period)
     - at most 75 mW
     - at most 78.3 mW
   * - pixel stream inside the block, after uncertainty
     - 7.63 ns
     - 6.07 ns
   * - stack stream inside the block, after uncertainty
     - 6.93 ns
     - 5.37 ns

One SDC serves each mode at both grades. The functional SDC takes the core_clk
period from the variable CORE_CLK_PERIOD, which each sign-off configuration
sets in its functional mode and which the layout flow sets to 11.765 ns
(synthesis reads it at 13.333 ns; Where the grade binds); the bounds of
one core_clk period on the resets, the register handshake and the lockup
latches follow it. Everything else is the same at both grades: setup
uncertainty 0.40 ns on core_clk and hold uncertainty 50 ps; fs_clk at 100 MHz
and reg_clk at 25 MHz; the port budgets in ns (the neighbours' delays do not
scale with our clock, so the time left inside the block on the pixel and stack
streams shrinks by 1.568 ns: 11.765 - 5.3 - 0.40 = 6.07 ns and 11.765 - 6.0 -
0.40 = 5.37 ns); scan shift at 20 MHz; IR drop of 3% a rail; signals on met1 to
met4; the outline, pins, macro places, pass-through stages, spare plan and the
metal change. Hold, the shift mode, the clock-path slew limit and the port
register skew do not depend on the functional period: they are measured once
a layout and reported under both grades.

The 78.3 mW is release 1.1's 75 mW goal with the part beside the SRAMs scaled
to the faster clock. Sign-off adds the limits' 5 mW for each of the ten SRAMs
whatever the period, so 50 + 25 x 85/75 = 78.3 mW. Release 1.3's base would
read about 50 + 21.55 x 85/75 = 74.4 mW before any cell that the grade adds.

Where the grade binds
~~~~~~~~~~~~~~~~~~~~~

At 11.765 ns the release 1.3 layouts read -0.89 ns (base), -0.95 ns (saturating
revision) and -0.95 ns (metal revision 1) at ss. The saturating and metal
revisions set the gap, not the base: the saturating change lengthens the
accumulate write data and loop of every bank by its clamp, and the base must
hold that time on those endpoints. The register read path, which carries the
saturating change's STATUS read behind the base's read mux, and the
correlator lanes also miss (run record r16).

The accumulate write data runs from the read-data register or the sum register
(the forward select) through the 32-bit add of the 17-bit weight, the
saturating clamp, the stack-clear gate and the SRAM data buffers to din0 of the
macro that the word's bank half selects, clocked by the port 0 write clock. The
loop is the same path into the sum register, and the flag the overflow test
into the flag flop. The requirements fix the loop at one cycle and issue to
write at five cycles, so no stage can be added. The table gives the write data
of the saturating revision at 11.765 ns part by part: release 1.3's worst path
(bank 0, din0[14] of the north macro), the budget that this plan set before
design work, and release 1.4's worst path (bank 0, din0[13] of the south
macro), all from sign-off's timer (run record r16). Paths through the SRAMs
rest on their typical-only views and are estimates.

.. list-table:: Accumulate write data at 11.765 ns, ss (ns)
   :header-rows: 1
   :widths: 46 20 14 20

   * - Part
     - Release 1.3
     - Budget
     - Release 1.4
   * - period less setup uncertainty
     - 11.365
     - 11.365
     - 11.365
   * - macro setup at din0 (typical view, 10% derate)
     - 0.103
     - 0.10
     - 0.103
   * - launch latency less capture latency, less pessimism removed
     - 5.901 - 4.839 - 0.118 = 0.944
     - 0.0
     - 5.770 - 5.343 - 0.129 = 0.298
   * - clock to output of the forward select
     - 0.806
     - 0.8
     - 0.833
   * - select: the forward select's fan-out to 32 bits and the 2:1 choice
     - 1.453
     - 1.2
     - 1.275
   * - 32-bit add, up to the wrapped sum's bit 17
     - 6.089
     - 5.0
     - 6.166
   * - saturating clamp: the overflow test on bit 17 and its OR into each bit
     - 1.680
     - 1.5
     - 1.313
   * - stack-clear gate, SRAM data buffers and the wire to din0
     - 1.230
     - 1.2
     - 0.996
   * - slack
     - -0.942
     - 1.56
     - +0.380

The loop into the sum register has the register's setup (0.44 ns at ss) in
place of the macro's, no stack-clear gate or SRAM data buffer, and its launch
and capture registers on one leaf. The flag flop takes the overflow test and
the flag's own hold term. On the saturating layout of release 1.4 the loops
and flags of the four banks read +0.512, +0.624, +0.971 and +0.495 ns at
11.765 ns (the worst of each bank, a flag in banks 0 and 3).

* Launch and capture. The accumulator SRAMs' write gates stand beside the
  macros, where the tree is shallow, and the tree builder balanced each as a
  sink of its own: the write clock reached the macro 1.06 ns before the bank
  register that launched the data. From release 1.4 each write gate takes its
  clock from the leaf of its bank's sum registers, so that the write clock
  follows the registers through the gate's own delay (Clock trees). The net
  skew on the worst path fell from 0.944 to 0.298 ns.
* The add. The budget asked for a carry network that gains 1 ns. Synthesis
  builds for the requirements' 75 MHz, as in release 1.3, so the add is the
  same ripple of two full-adder cells and nand2 stages to bit 17. Built for 85
  MHz, with or without the block's wire and tree figures, the netlist drew the
  template store south round the map SRAM's corner in placement, and regions
  that held it north overflowed the routing beside the SRAM (run record r16).
  The layout flow aims its repairs at 11.765 ns and closes the grade on the
  netlist of 75 MHz.
* The clamp. The overflow test waits for the wrapped sum's bit 17, half way
  along the ripple, and drives the OR on all 32 bits; the saturating ECO sizes
  its own cells to 0.4 ns, which took the clamp from 1.680 to 1.313 ns. The
  ECO adds 339 cells and moves 52, within its 400.
* The base holds what the saturating revision needs (Repair margins): the ECO
  took up to 1.21 ns on the loops and 1.19 ns on the write data at sign-off,
  and 0.14 ns on the register read path.

The read path of the register file runs from the access address register
through the address decode, the read mux across the template store, histogram,
counters and configuration registers, to the read data register. In release
1.3 it read -0.89 ns on the base at 11.765 ns: the address fans out across the
logic region through ten repair buffers (1.9 ns), the decode takes 1.4 ns and
the decoded select again runs through six buffers (2.6 ns), against 0.23 ns of
net skew. With the repairs aimed at 11.765 ns it reads +1.037 ns on release
1.4's base, with no change to the RTL. The correlator lanes read -0.64 ns in
release 1.3, with 0.75 ns of net skew (the template store's read gate against
a lane's gate) and a ripple of full-adder cells in the lane's adder tree, and
+0.529 ns in release 1.4.

Compact derivative
------------------

The compact derivative (twine_lis_compact) is the same block for chips with less
room: the RTL, its synthesis and netlist, the clocks, modes, constraints,
corners, pin edges, routing layers, grid, macros, spare plan and decap goal are
those of the released design, and so are its saturating revision and metal
revision 1. Only the outline and what follows from it change, and the one
figure of the requirements that the derivative departs from is the starting
utilization of 45%, which the smaller outline raises to about 54%. The released
design stays as it is. Both outlines are laid out by one flow, and each takes
its die, field, logic region, pins, spare keep-out, tree targets and closing
period from its own set of outline variables, which the floorplan check reads
too. The derivative is signed off at 75 MHz only. Its layouts are closed at
the released ones' 85 MHz all the same, which leaves its metal revision
stronger drivers to tap, and the ECO stage's setup check judges it at 75 MHz.

Outline
~~~~~~~

The field of accumulators sets the width of the core. Four macros and three
inner channels of 80 um take 2,972.4 um, and with outer channels of at least
60 um the core must be 3,092 um wide, which at 1.6:1 gives a die of 84.5% of
the released area. We use 85%, the most that the locked die-area goal allows,
so the outer channels get about 65 um.

.. list-table:: Outlines
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Released
     - Compact derivative
   * - die
     - 3,430.48 x 2,144.05 um
     - 3,162.72 x 1,976.70 um
   * - die area
     - 7,355,121 um2
     - 6,251,749 um2 (85.0%)
   * - core
     - 3,369.76 x 2,083.52 um
     - 3,101.78 x 1,914.88 um
   * - utilization (cells, taps and macros over the core) at release 1.4's
       placed cells
     - 45.9%
     - 54.3%
   * - floorplan check: aspect, utilization
     - 1.6:1, 42 to 48%
     - 1.6:1, 51 to 57%
   * - limits (locked)
     - signoff/twine_lis.limits.toml
     - signoff/twine_lis_compact.limits.toml (die area at most 6,251,852 um2)

Field
~~~~~

The vertical stack of the field is kept: north channel 40 um, north row
416.5 um, central channel 252.6 um, south row 416.5 um and south channel 60 um.
The logic region below it is 728.8 um high, against 897.4 um.

The vertical channels carry read data from the far edges of the macros back to
the central channel, the read addresses of port 1 (east edges) and the controls
of port 0 (west edges), and the extractor's photons up the channel above the
map SRAM. Much of the read data crosses the macros on met4 between their
obstructions. We set each channel's width from the routes that it carries in
release 1.4's base layout (make channel-routes on trial e65, the release
layout): the vertical wires on met2 and met4 that cross the middle of each
macro row inside the channel, and the width those wires take at one track
pitch (0.46 um on met2, 0.92 um on met4), whichever layer needs more.

.. list-table:: Channel routes in release 1.4 and the derivative's widths
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Channel
     - Width in release 1.4
     - Nets crossing, north / south row
     - Read-data nets, north / south
     - Width the wires take, busier row
     - Width in the derivative
   * - 0 (west edge)
     - 198.3 um
     - 15 / 17
     - 8 / 12
     - 13.8 um
     - 64.4 um
   * - 1
     - 79.6 um
     - 39 / 39
     - 27 / 28
     - 27.6 um
     - 79.6 um
   * - 2
     - 80.0 um
     - 43 / 126
     - 30 / 33
     - 50.6 um
     - 80.0 um
   * - 3
     - 80.0 um
     - 37 / 35
     - 24 / 24
     - 26.7 um
     - 80.0 um
   * - 4 (east edge)
     - 199.2 um
     - 17 / 17
     - 9 / 9
     - 14.7 um
     - 65.3 um

Channel 2, between columns 1 and 2, is the busiest: above the map SRAM of
release 1.4 it carries the photons north as well, and its wires take 63% of its
width. The inner channels keep their 80 um, which their pin access on both
sides needs as well. The outer channels carry 15 to 17 nets, whose wires take
at most 23% of 65 um, so they give up the width the smaller core does not have.
The five channels share 369.3 um.

Row budget
~~~~~~~~~~

We budget the rows of the logic region along the data flow, from release 1.4's
placed cell area and density by unit (make unit-budget on trial e65 at detailed
placement). A unit's room is the row area of the 50 um bins in which it holds
more cell area than any other unit, and its density is the cell area of every
unit in those bins over that room, so that it is the density that the unit's
cells stand in.

.. list-table:: Release 1.4's units in the logic region
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cell area
     - Room
     - Density
     - Place in release 1.4
   * - front end
     - 12,628 um2
     - 65,982 um2
     - 19.5%
     - west fence, map SRAM wrapper beside the map SRAM
   * - tile store
     - 71,233 um2
     - 156,483 um2
     - 44.6%
     - west of the score SRAM
   * - correlator lanes
     - 87,944 um2
     - 234,331 um2
     - 38.1%
     - round the score SRAM
   * - template store
     - 70,733 um2
     - 176,807 um2
     - 42.7%
     - north of the map SRAM
   * - selector
     - 15,908 um2
     - 55,188 um2
     - 27.1%
     - between the score and map SRAMs
   * - histogram, frame control, extractor, photon stage, register file and
       port, readout, stack FIFO (in release 1.4 all but the readout north of and
       beside the map SRAM, the readout along the south edge)
     - 88,092 um2
     - 280,933 um2
     - 31.4%
     - north of and beside the map SRAM

The stores and lanes together hold 229,910 um2 of cells in 567,621 um2 of room
(40.5%). In the derivative every unit stays on its side of the map SRAM, and the
rows west of it grow, because the map SRAM moves one channel east, to the mouth
of channel 3, and the score SRAM moves east with it.

.. list-table:: Rows of the logic region by strip, west to east
   :header-rows: 1
   :widths: 40 20 20 20

   * - Strip
     - Release 1.4
     - Derivative
     - Units planned there
   * - west of the score SRAM
     - 0.548 mm2
     - 0.634 mm2
     - front end fence, tile store, lanes
   * - above and below the score SRAM
     - 0.329 mm2
     - 0.213 mm2
     - lanes
   * - between the score and map SRAMs
     - 0.135 mm2
     - 0.379 mm2
     - selector, register block, template store
   * - above and below the map SRAM
     - 0.240 mm2
     - 0.159 mm2
     - extractor, photon stage feed, histogram, frame control
   * - east of the map SRAM
     - 1.297 mm2
     - 0.400 mm2
     - stack FIFO edge, readout's south end, spares, decap
   * - west of the map SRAM in all
     - 1.012 mm2
     - 1.227 mm2
     -

The first two strips hold the tile store and lanes, 390,814 um2 of room at
release 1.4's density, in 0.722 mm2 of rows once the front end's fence is taken
out (0.752 mm2 in release 1.4). The template store moves from north of the map
SRAM into the gap beside the lanes, whose 0.379 mm2 also hold the selector and
the register block (258,000 um2 of room together). The gap is 520 um wide, so
the score SRAM stands at x = 900.7 um. The front end's fence keeps its 250 x
500 um. No store region is planned: the placement must hold the stores where
the budget puts them, which the floorplan check tests (at least 95% of the
template store's flops between the score and map SRAMs) and the first trial
measures (density of the stores and lanes in 50 um bins at global placement).

Macros and pins
~~~~~~~~~~~~~~~

.. list-table:: Macro places in the derivative (lower left corner)
   :header-rows: 1
   :widths: 40 30 30

   * - Macros
     - x
     - y
   * - accumulator columns 0 to 3
     - 94.76, 857.44, 1,620.58, 2,383.72 um
     - 818.72 um (south row, MX), 1,487.84 um (north row, R0)
   * - score SRAM (R0)
     - 900.68 um
     - 184.96 um
   * - map SRAM (R0), centred under channel 3
     - 2,104.04 um
     - 193.12 um

The pins keep their edges: the pixel stream on the west at the front end's
height, the pass-through bus on the west and east at the central channel's
height, and all else on the south edge. The pass-through stages stand at a third
and two thirds of the core's width, as before.

The register port's pins (reg_*) are held on the south edge between x = 1,850
and 2,050 um, under the east half of the gap. Left to the pin placer they
stood under the score SRAM's south-east corner, where the register port, the
read data register, the decode and the score SRAM's port-1 address pins then
met; the first trials' metal change could not route its register decode there
within the slew limit (run record r17).

The core_clk pin is placed on the south edge between x = 1,560 and 1,600 um,
under the middle of the field (1,581 um) and the score SRAM's east end, which
puts the field's two far corners at the same distance from it. In release 1.4
the placer put it at 1,590 um, under the map SRAM.

Clock tree
~~~~~~~~~~

The tree builder balances every branch to its farthest sink, and the latest
sinks of release 1.4 are template-store flops behind a trunk of about 4.6 ns.
We derive the derivative's targets from the distances before the tree is built
(Manhattan, from the core_clk pin), at about 0.6 ns per mm of trunk (a
clkbuf_16 stage takes 0.45 to 0.55 ns per 800 um at ss).

.. list-table:: Distances from the core_clk pin and core_clk targets at ss
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.4
     - Derivative
   * - farthest macro clock pin (bank 3, north row, clk1)
     - 3,654 um
     - 3,351 um
   * - template store's flops, mean and farthest
     - 975 and 1,301 um
     - about 660 um (centre of the gap) and 900 um
   * - insertion
     - 6.00 ns
     - at most 5.8 ns (0.30 mm shorter to the farthest pin)
   * - skew
     - 1.24 ns
     - at most 1.2 ns (the derates' share falls with the insertion)
   * - tree cells
     - 1,471
     - at most 1,471 (the same sinks on a shorter trunk)

make clocks reports the derivative's tree against these targets and prints
release 1.4's figures beside them. The derivative's targets are its own, set
from release 1.4's tree. Release 1.0's tree targets (3.5 ns, 0.5 ns, fewer than
1,297 cells), which the requirements do not set, stay open for the released
outline in signoff/pending.

Spares and decap
~~~~~~~~~~~~~~~~

The spares are placed by query from the units, the sum registers and the
channels, so the derivative gets the same 28 groups (688 cells) by the same
rules, with two additions for its denser logic region: every spare keeps 30 um
from the score and map SRAMs, and the 520 um gap between them holds spares
among its logic, where the released 150 um channel keeps them out. The free row area is 2.73 mm2 against 3.81 mm2: cells 0.40 mm2, taps
0.05 mm2 and macros 2.75 mm2 of a 5.94 mm2 core. The decap cells of 400 pF take
about 0.1 mm2 of it, outside the sum-register windows, and the saturating
change's room (2,000 free sites within 50 um of each sum register) is held by
the floorplan check as before. The spare check and the fill report of each
layout show both.

Sign-off of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Derivative configurations
   :header-rows: 1
   :widths: 35 65

   * - Layout
     - Configuration
   * - base revision
     - signoff/twine_lis_compact.toml (twine_lis_compact)
   * - saturating revision, the ECO of release 1.3's patch on the derivative's
       routed base
     - signoff/twine_lis_compact_sat.toml (twine_lis_compact-sat)
   * - metal revision 1, the metal change on that
     - signoff/twine_lis_compact_sat_m1.toml (twine_lis_compact-sat-m1)

Each reads the released design's layout parts and SDCs at 75 MHz, with the
derivative's limits file and build folders. Every figure of the requirements
holds, with workload power at most 75 mW. The saturating revision adds or moves
at most 400 cells, and in metal revision 1 each clear and strobe path reads at
least 1.57 ns at 13.333 ns. The port traces, the three equivalence jobs, the
spare check, the GDS layer comparison, the floorplan check and the clock-path
slew measurement run on the derivative's layouts as on the released ones.


Sign-off
--------

.. list-table:: Sign-off levels
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - level
     - twine_lis, flat
   * - limits
     - signoff/twine_lis.limits.toml at 75 MHz and signoff/twine_lis_85.limits.toml
       at 85 MHz (both locked)
   * - base revision
     - signoff/twine_lis.toml and signoff/twine_lis_85.toml
   * - saturating revision
     - signoff/twine_lis_sat.toml and signoff/twine_lis_85_sat.toml, starting
       from the base's final DEF (an ECO on all layers, at most 400 cells
       added or moved)
   * - saturating revision, metal revision 1
     - signoff/twine_lis_sat_m1.toml and signoff/twine_lis_85_sat_m1.toml,
       starting from the saturating revision's final DEF, with base layers,
       ports, pins, pin order, outline and clock tree frozen, and no cell
       added or moved
   * - layout parts
     - each pair reads one file in signoff/parts (files, macros, crossings,
       frozen start and goals); the pair differs only in its limits, the
       functional mode's CORE_CLK_PERIOD and, at 85 MHz, the workload run's
       period for power
   * - modes
     - func, shift
   * - corners
     - ss_100C_1v60 (setup), tt_025C_1v80, ff_n40C_1v95 (hold)
