Twine-LIS interface
===================

Twine-LIS has four interfaces: a pixel stream in, a stack stream out, a register
port, and a pass-through bus of the frame-store controller that crosses the
block. Every output is driven from a register. The function behind the ports is
given in Twine-LIS specification, and this note gives what the ports show,
cycle by cycle where it matters, and the outcome wherever two requests can meet
on one address or resource.


Ports
-----

The ports stand in the top module ``twine_lis`` in the order of this table.
``twine_lis`` has one parameter, LANES (4 to 12).

.. list-table:: Ports
   :header-rows: 1
   :widths: 16 6 7 11 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Description
   * - core_clk
     - in
     - 1
     - 
     - south
     - core clock, 75 MHz (85 MHz in the speed grade)
   * - core_rst_n
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - fs_clk
     - in
     - 1
     - 
     - west
     - pass-through clock, 100 MHz
   * - fs_rst_n
     - in
     - 1
     - async
     - west
     - pass-through reset, active low
   * - reg_clk
     - in
     - 1
     - 
     - south
     - register clock, 25 MHz
   * - reg_rst_n
     - in
     - 1
     - async
     - south
     - register port reset, active low
   * - pix_valid
     - in
     - 1
     - core_clk
     - west
     - a pixel is offered
   * - pix_sof
     - in
     - 1
     - core_clk
     - west
     - the pixel is the first of a frame
   * - pix_data
     - in
     - 16
     - core_clk
     - west
     - pixel value, unsigned
   * - pix_ready
     - out
     - 1
     - core_clk
     - west
     - the block takes a pixel
   * - fs_in
     - in
     - 68
     - fs_clk
     - west
     - raw-pixel bus from the frame-store controller
   * - fs_out
     - out
     - 68
     - fs_clk
     - east
     - fs_in after two register stages
   * - stk_ready
     - in
     - 1
     - core_clk
     - south
     - the host takes a stack word
   * - stk_valid
     - out
     - 1
     - core_clk
     - south
     - a stack word is offered
   * - stk_last
     - out
     - 1
     - core_clk
     - south
     - the word is the last of a pass
   * - stk_data
     - out
     - 32
     - core_clk
     - south
     - accumulator value, unsigned
   * - reg_req
     - in
     - 1
     - reg_clk
     - south
     - access request, four-phase
   * - reg_we
     - in
     - 1
     - reg_clk
     - south
     - 1 for a write
   * - reg_addr
     - in
     - 10
     - reg_clk
     - south
     - word address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - south
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - south
     - access acknowledge
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - south
     - read data, valid while reg_ack is 1
   * - scan_en
     - in
     - 1
     - 
     - south
     - scan shift enable
   * - test_mode
     - in
     - 1
     - 
     - south
     - 1 throughout test
   * - scan_in
     - in
     - 6
     - 
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 6
     - 
     - south
     - scan chain outputs, 0 in the RTL

The port budgets are 5.3 ns for the pixel stream, 6.0 ns for the stack stream,
18 ns for the register port and 4.5 ns for the pass-through, for inputs and
outputs alike, counted from the mean clock arrival at the port registers.


Pixel stream
------------

A pixel is taken at a rising edge of core_clk at which pix_valid and pix_ready
are both 1, and pix_sof and pix_data are taken with it. The block does not rely
on the source holding pix_valid while pix_ready is 0. Cycles without a transfer
may fall anywhere in a frame, and there is no time-out.

Frames follow these rules:

* While RUN = 1, a pixel with pix_sof = 1 starts a frame as its pixel 0. Pixel
  i of the frame lies at x = i mod 64, y = i div 64. The frame is complete at
  its 4,096th pixel, which FRAME_COUNT counts.
* A pixel with pix_sof = 1 while a frame is open (an early pix_sof) drops the
  open frame, which SHORT_COUNT counts, and starts a new frame.
* A pixel with pix_sof = 0 while RUN = 1 and no frame is open is discarded and
  counted in EXTRA_PIXEL_COUNT. This covers pixels after the 4,096th (a late
  pix_sof) and pixels before the first pix_sof.
* While RUN = 0 every pixel is taken and discarded, and none is counted.
* When RUN falls, an open frame is dropped and counted in SHORT_COUNT. Frames
  whose pixels are complete finish their correlation, decision and stacking.

pix_ready is 0 in these cases only:

* during a core reset, and until the third core_clk edge after core_rst_n
  rises,
* when the next pixel would complete a tile row that the correlator still
  needs (Twine-LIS specification, Tile reuse),
* when the next pixel would complete a map word while the previous complete
  word still waits in the front end's write register for its word to be free
  (Twine-LIS specification, Map release).

pix_ready is therefore 1 outside reset while RUN = 0. At the sustained rate of
the specification (Twine-LIS specification, Frame timeline and rate budget) it
stays 1.


Stack stream
------------

A stack word is taken at a rising edge of core_clk at which stk_valid and
stk_ready are both 1. Once stk_valid is 1 it stays 1, with stk_data and stk_last
unchanged, until the word is taken. Only a core reset withdraws a word.
stk_data has no meaning while stk_valid is 0.

A pass is 4,096 words. Word n = 0 to 4095 holds acc[u][v] with u = n mod 64 and
v = n div 64, and stk_last is 1 on word 4095 only. While READOUT_EN = 1, passes
follow each other, and a pass starts only after the previous pass's stk_last
has been taken. Clearing READOUT_EN lets the pass in progress run to its
stk_last, and no further pass starts. Setting READOUT_EN starts a pass at word
0 when none is in progress.

Words are read at most one per effective readout interval (Twine-LIS
specification, Readout), and stk_valid may be 0 between them. The host may
hold stk_ready at 0 for any time. The block then stops reading when its 8-word
FIFO, behind the word on the port, is full and loses nothing.

The readout returns each word as last written before its read. The four
updates of a photon are written on one edge, so the testbench can check a pass
against a model that applies photons in issue order. Each word of a pass must
equal the model's word after some number k of photons, and k never decreases
from one word of a pass to the next. After a stack clear the model restarts
from zero with the first photon issued after the clear. Before the first clear
after power-up the words hold unknown values, to which photons add as after a
clear. A core reset changes no word, but the stack may then hold part of a
frame or clear that the reset cut off.


Pass-through
------------

fs_out is fs_in delayed by two register stages on fs_clk. The value on fs_in
at edge j drives fs_out after edge j + 1, and the east neighbour takes it at
edge j + 2. The pass-through shares nothing with the rest of the block but the
test ports.


Register port
-------------

The register port is a four-phase request and acknowledge handshake on reg_clk
with one access outstanding:

1. The host raises reg_req with reg_we, reg_addr and reg_wdata valid, and
   holds all four until reg_ack rises.
2. The block raises reg_ack. For a read, reg_rdata is valid while reg_ack is 1.
3. The host lowers reg_req.
4. The block lowers reg_ack at the first edge that samples reg_req at 0 once
   the core side has withdrawn its own acknowledge.

The host may raise reg_req again as soon as reg_ack is 0, and the block takes it
once three further reg_clk cycles have passed. reg_rdata has no meaning while
reg_ack is 0. The internal request falls as soon as the core's acknowledge
arrives, so an access that has been answered is never carried out again, even
when a core reset follows at once.

Edges in the table are reg_clk rising edges, counted from the edge a at which
the block takes the request (the first edge that samples reg_req at 1 once the
previous access has ended inside the block). The ranges cover the phase of
core_clk and a synchronizer flop that resolves late. In a simulation, which has
no metastability, reg_ack rises at a + 3 or a + 4.

.. list-table:: Handshake timing
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - access carried out in the core
     - between edges a and a + 2
   * - reg_ack rises
     - a + 3 to a + 5 (120 to 200 ns)
   * - reg_ack falls
     - the first edge that samples reg_req at 0 after the core's acknowledge
       has fallen, about three edges after reg_ack rose
   * - next request taken, at the earliest
     - 4 edges after reg_ack fell

With a host that answers at the next edge, one access takes about 10 to 13
reg_clk cycles (400 to 520 ns) from the edge that takes a request to the edge
that takes the next.

A write updates its register, or issues its commands, in one core_clk cycle
between the request and the acknowledge. A read returns the register's value in
that cycle.


Register map
------------

reg_addr is a word address. Addresses not listed, and bits not listed, read 0,
and writes to them are ignored. Writes to read-only registers are ignored.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 18 10 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x544C0001
     - [31:16] block (0x544C), [15:8] METAL_REVISION, [7:0] REVISION
       (see Identification)
   * - 0x001
     - CONTROL
     - RW
     - 0x00000000
     - [0] RUN, [1] READOUT_EN
   * - 0x002
     - COMMAND
     - WO
     - reads 0
     - write 1 to issue: [0] CLEAR_STACK, [1] CLEAR_HISTOGRAM,
       [2] CLEAR_COUNTERS
   * - 0x003
     - STATUS
     - RO, W1C
     - 0x00000001
     - [0] STOPPED (RO), [1] CLEAR_BUSY (RO), [2] TEMPLATE_ERROR (sticky,
       write 1 to clear), [7:4] SAT_FLAGS (sticky, read 0 in the base
       revision, write 1 to clear in metal revision 1 of the saturating
       revision)
   * - 0x004
     - PHOTON_THRESHOLD
     - RW
     - 0x00000100
     - [15:0] photon threshold
   * - 0x005
     - ACCEPT_THRESHOLD
     - RW
     - 0x00000000
     - [13:0] least peak score of an accepted frame
   * - 0x006
     - TILE_ORIGIN
     - RW
     - 0x00000000
     - [4:0] TILE_X, [20:16] TILE_Y, each stored as min(value, 24)
   * - 0x007
     - HIST_SHIFT
     - RW
     - 0x00000000
     - [3:0] histogram bin width as a shift
   * - 0x008
     - READOUT_INTERVAL
     - RW
     - 0x00000008
     - [7:0] cycles between readout reads, before the floor
   * - 0x010
     - FRAME_COUNT
     - RO
     - 0
     - frames received complete
   * - 0x011
     - ACCEPT_COUNT
     - RO
     - 0
     - decisions taken as accepts, counted when queued
   * - 0x012
     - REJECT_COUNT
     - RO
     - 0
     - decisions taken as rejects, stale frames included
   * - 0x013
     - SHORT_COUNT
     - RO
     - 0
     - frames dropped before their 4,096th pixel
   * - 0x014
     - EXTRA_PIXEL_COUNT
     - RO
     - 0
     - pixels discarded with no frame open while RUN = 1
   * - 0x015
     - PHOTON_COUNT
     - RO
     - 0
     - photons issued by the extractor
   * - 0x016
     - STACK_PASS
     - RO
     - 0
     - [15:0] passes started, [31:16] first clean pass
   * - 0x018
     - LAST_SCORE
     - RO
     - 0
     - [13:0] peak score, [20:16] peak dx, [28:24] peak dy, [31] accepted
   * - 0x019
     - LAST_SHIFT
     - RO
     - 0
     - [15:0] shift_x, [31:16] shift_y, signed, 1/256 pixel
   * - 0x020 to 0x03F
     - HISTOGRAM
     - RO
     - 0
     - bin (address - 0x020), [15:0] count, saturating at 65,535
   * - 0x040 to 0x07F
     - TEMPLATE
     - RW
     - not reset
     - word k of row r at 0x040 + 4r + k, k = 0 to 2

Identification
~~~~~~~~~~~~~~

ID tells software which layout it talks to. REVISION is set in the RTL and
tells the base revision from the saturating one. METAL_REVISION counts the
changes made in the metal layers alone on a revision's layout. Each of its bits
is driven by a tie cell of its own, so a metal change can rewrite it.

.. list-table:: ID values
   :header-rows: 1
   :widths: 40 15 15 30

   * - Layout
     - REVISION
     - METAL_REVISION
     - ID
   * - base
     - 0x01
     - 0x00
     - 0x544C0001
   * - saturating
     - 0x02
     - 0x00
     - 0x544C0002
   * - saturating, metal revision 1
     - 0x02
     - 0x01
     - 0x544C0102

Configuration
~~~~~~~~~~~~~

PHOTON_THRESHOLD, ACCEPT_THRESHOLD, TILE_ORIGIN, HIST_SHIFT and
READOUT_INTERVAL are frame settings. A frame copies them at its pix_sof, so a
write applies from the next frame (Twine-LIS specification, Frame control).
Reads return the value written, with TILE_ORIGIN's clamp applied. RUN starts
and stops frame processing, and READOUT_EN starts and stops readout passes.

Commands
~~~~~~~~

A COMMAND write issues every command whose bit is 1, all on the same core_clk
edge. CLEAR_STACK starts a stack clear (Twine-LIS specification, Stack clear).
CLEAR_HISTOGRAM sets every bin to 0. CLEAR_COUNTERS sets the six counters at
0x010 to 0x015 to 0. STACK_PASS, LAST_SCORE and LAST_SHIFT are cleared only by a
core reset.

Status
~~~~~~

STOPPED is defined in Twine-LIS specification (Frame control) and is 1 after
reset. CLEAR_BUSY is 1 from the CLEAR_STACK command until the last zero write.
TEMPLATE_ERROR is set by a template write that is not applied and cleared by
writing 1 to bit 2 or by a core reset.

SAT_FLAGS exist in the saturating revision only and read 0 in the base one.
Bit 4 + b is set by an update of bank b whose sum would pass 2^32 - 1, on the
edge that writes the clamped word, and stays set. Every zero write of a stack
clear clears all four, so they read 0 once CLEAR_BUSY reads 0 after
CLEAR_STACK. A core reset clears them, and a register reset alone leaves them.
In the base and saturating layouts, writes to bits 7:4 are ignored.

In metal revision 1 of the saturating revision, SAT_FLAGS are write-one-to-clear.
A STATUS write with bit 4 + b at 1 clears flag b on the core_clk edge that
carries out the write, which is the edge that clears TEMPLATE_ERROR. Flags
whose bits are written 0 keep their value. A saturating update of bank b on
that same edge leaves flag b set, so that no saturation goes unseen, and a
zero write of a stack clear on that edge clears it as before. A write is
carried out on exactly one core_clk edge, so one write clears a flag once.

Counters
~~~~~~~~

The counters are 32 bits wide and wrap. They are cleared by a core reset and by
CLEAR_COUNTERS. FRAME_COUNT, SHORT_COUNT and EXTRA_PIXEL_COUNT count an event
within 8 core_clk cycles of the edge that takes its pixel, or of the edge that
carries out the RUN write that drops a frame. When the counters were last
cleared with no frame in flight and every complete frame has been decided,
FRAME_COUNT equals ACCEPT_COUNT plus REJECT_COUNT. A frame that is dropped is
counted in SHORT_COUNT only, even when it is also stale. A photon whose whole
footprint falls outside the grid is still counted in PHOTON_COUNT.

Readout passes
~~~~~~~~~~~~~~

Passes are numbered from 1 in the order in which they start after a core reset,
which the host follows by counting stk_last. STACK_PASS[15:0] is the number of
the latest pass started. When a stack clear ends, STACK_PASS[31:16] is set to
the number of the next pass to start, which is the first pass that holds only
frames stacked after the clear. STACK_PASS[31:16] stays 0 until the first clear
after a core reset ends. Both fields are 16 bits and wrap.

Score and shift
~~~~~~~~~~~~~~~

LAST_SCORE and LAST_SHIFT describe the last frame whose decision was taken and
not discarded, that is neither dropped nor stale. Both shift fields are the
refined shifts of Twine-LIS specification (Selector).

Template
~~~~~~~~

Each template row is a 96-bit vector in three words. Word k holds bits
[32k + 31 : 32k] of the vector, and coefficient c of the row (column c, 6 bits,
unsigned) lies in bits [6c + 5 : 6c]. Coefficient 5, for example, has its low
two bits in word 0 [31:30] and its high four bits in word 1 [3:0]. Address
0x040 + 4r + 3 reads 0, and a write to it is ignored without setting
TEMPLATE_ERROR.

A template write is applied only while STOPPED = 1. Otherwise it is not applied
and TEMPLATE_ERROR is set. A read returns the stored word at any time. The
template is not reset. It is undefined after power-up and keeps its contents
through a core reset.


Resets at the ports
-------------------

Each reset is asserted asynchronously, and its minimum length is given in
Twine-LIS specification (Resets). Edges below are rising edges of the reset's
own clock after its pin rises. Each figure moves one edge later when the pin
rises inside the recovery window of the first edge.

.. list-table:: Ports during and after each reset
   :header-rows: 1
   :widths: 14 16 30 40

   * - Reset
     - Port
     - While asserted
     - After the pin rises
   * - core_rst_n
     - pix_ready
     - 0
     - 1 from the third core_clk edge, so a pixel can be taken at the fourth
   * - core_rst_n
     - stk_valid, stk_last
     - 0
     - 0 until READOUT_EN is written to 1
   * - core_rst_n
     - reg_ack
     - held at 1 if it was 1, otherwise rises only as below
     - a waiting access is carried out at the fifth core_clk edge at the
       earliest
   * - reg_rst_n
     - reg_ack
     - 0
     - a request is taken from the third reg_clk edge
   * - fs_rst_n
     - fs_out
     - 0
     - 0 until the value taken from fs_in at the third fs_clk edge appears
       after the fourth

Register access during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* A reg_ack that is already 1 stays 1 until reg_req falls, and the access is
  not carried out again.
* A request whose reg_ack has not risen when the reset begins has one of two
  outcomes. If the core carried it out shortly before the reset, reg_ack can
  still rise within three reg_clk cycles (120 ns) after core_rst_n falls. Its
  read data is then from before the reset, a register that it wrote is reset,
  and a template write stays applied. Otherwise the request waits and is
  carried out after the reset ends, against the reset values, and reg_ack
  follows as in the handshake timing.
* An access is never carried out again after its reg_ack has risen, and an
  acknowledge always belongs to the access in progress.

Register access during a reg reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* reg_ack falls at once, and reg_req is ignored until the port side runs again.
* An access that the reset cuts off has been carried out by the core either
  completely or not at all. Its acknowledge and read data are lost, and the
  host cannot tell which happened.
* A request that is still high when the port side runs again is taken as a new
  access. A host that holds reg_req through the reset can therefore have one
  access carried out twice.

A request taken in the first cycle after either reset is carried out normally.
Resets may be asserted together in any order, and each side then behaves as
above.


Scan
----

Chain i runs from scan_in[i] to scan_out[i], i = 0 to 5. The chains are
stitched after placement, so in the RTL scan_in is unused and scan_out is 0.
scan_en and test_mode are 0 in functional use. The shift mode and what
scan_en and test_mode do inside the block are given in Twine-LIS
specification (Modes). The memories keep their contents through scan shift,
because every macro is deselected while scan_en is 1.


Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is given
below. "Order free" means that either order can happen and both are correct.

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 34 66

   * - Requests
     - Outcome
   * - readout read and a photon write of the same word on one edge
     - The readout does not read on that edge and tries again in the next
       cycle. The word it returns holds every write latched before its read.
   * - readout read and photon reads in the same cycle
     - The readout takes the owning bank's read port. The extractor, the
       photon stage and the read issue of all four banks wait one cycle.
   * - two photons on the same word
     - Forwarded, so no update is lost (Twine-LIS specification, Accumulator
       banks).
   * - stack clear and photons being stacked
     - Photons issued before the clear finish their writes and are then
       zeroed. The frame being extracted and the queued decisions are
       discarded. Every frame whose pix_sof came before the clear is stale and
       adds nothing to the new stack. Frames whose pix_sof comes after the
       clear are stacked in full.
   * - stack clear and a frame whose pix_sof comes while the COMMAND write is
       in flight
     - Order free. A pix_sof taken before reg_req rises is before the clear,
       and one taken after reg_ack rises is after it. The frame is stacked
       either in full or not at all.
   * - stack clear and a pass in progress
     - No words are read during the clear, and the FIFO keeps draining. The
       pass then runs on to its stk_last. Its words read before the clear hold
       the old stack and the rest hold the new one, so the switch happens once
       within the pass. The old words are at most the 9 that were on the
       port, in the FIFO or in flight at the clear. STACK_PASS[31:16] names
       the next pass, the first clean one.
   * - stack clear while stk_ready is 0
     - The clear does not wait for the host. The pass waits with its FIFO
       full and goes on as above when the host takes words again.
   * - CLEAR_STACK while CLEAR_BUSY = 1
     - Ignored. Other command bits in the same write still act.
   * - two or three commands in one write
     - All are issued on the same edge and act independently.
   * - CLEAR_COUNTERS and a counted event on one edge
     - Order free. The event is counted or lost.
   * - CLEAR_HISTOGRAM and a histogram update on one edge
     - Order free. The update is counted or lost.
   * - register read and a counter, histogram or status update
     - Order free. The read returns the value before or after the update.
   * - SAT_FLAGS bit b written 1 and a saturating update of bank b on one
       edge (metal revision 1)
     - Flag b is set after the edge. The update is never lost.
   * - SAT_FLAGS written 1 during a stack clear (metal revision 1)
     - The flags are 0 once CLEAR_BUSY reads 0, as without the write. A
       saturating update between two zero writes may set a flag, and the
       next zero write clears it again.
   * - SAT_FLAGS bit written 1 while that flag is 0 (metal revision 1)
     - No effect. The flag stays 0, and flags whose bits are written 0 keep
       their value.
   * - register reset while a STATUS write that clears flags is in flight
       (metal revision 1)
     - The write is carried out whole or not at all (Resets at the ports).
       The flags are cleared only if it is carried out. The register reset
       itself leaves them.
   * - SAT_FLAGS read and a saturating update on one edge
     - Order free. The read returns the flag before or after it is set.
   * - TEMPLATE_ERROR cleared and a new template error
     - Cannot meet, since both are register accesses and only one is
       outstanding.
   * - template write while RUN = 1, or while RUN = 0 and STOPPED = 0
     - Not applied, and TEMPLATE_ERROR is set. Scores of frames in flight use
       the old template.
   * - template write while STOPPED = 1
     - Applied. STOPPED cannot fall before the next write of RUN.
   * - frame setting written while a frame is open
     - The open frame keeps its copy. The value applies from the first
       pix_sof after the edge of the write. A pix_sof taken while the access
       is in flight may copy either value.
   * - READOUT_INTERVAL written while no frame starts
     - The readout keeps the copy of the newest frame until the next pix_sof
       taken with RUN = 1.
   * - pix_sof early, before the 4,096th pixel
     - The open frame is dropped and a new frame starts with this pixel.
   * - pix_sof late, after pixels with no frame open
     - The extra pixels are counted and discarded, and the pix_sof starts a
       frame normally.
   * - RUN cleared while a frame is open
     - The open frame is dropped. Its correlation, if it started, runs on and
       its decision is discarded. STOPPED rises when nothing is in flight.
   * - RUN cleared during a correlation of a complete frame
     - The correlation, the decision and any stacking finish. STOPPED rises
       once that decision is taken, if no other frame is open or waiting.
   * - RUN set again before STOPPED rises
     - Frames in flight carry on, and the next pix_sof starts a frame.
   * - stk_ready held at 0
     - Reads stop when the FIFO is full. Stacking goes on without readout
       holds. No word is lost or repeated.
   * - READOUT_EN cleared during a pass
     - The pass runs to its stk_last and no further pass starts.
   * - READOUT_EN set during a clear
     - The first read comes after the clear.
   * - map word reused while the previous frame in that half is extracted
     - The complete word waits in the front end's write register until the
       extractor has read the old word. The pixel that would complete the
       next word waits (pix_ready = 0) until that word is written.
   * - tile row reused while the previous tile is correlated
     - The pixel that would complete the row waits until no unfinished
       position reads it.
   * - decision of a dropped frame
     - Discarded. It changes no counter, histogram bin or LAST register and
       releases nothing.
   * - core reset during a clear
     - The clear is abandoned and CLEAR_BUSY is 0. The words it has zeroed
       stay zero and the others keep the old stack (Stack stream).
   * - register access during either reset
     - See Resets at the ports.
