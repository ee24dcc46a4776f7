Multihull-DPC specification
===========================

Multihull-DPC is the plane compositor of the internal-panel pipe of a laptop
processor. It composes three image planes (a primary plane, one overlay and the
cursor) into the pixel stream of a 2880x1800 eDP panel and refreshes the panel
at 48 to 120 Hz by stretching vertical blanking. When no flip arrives within
the longest frame time the frame is repeated, and after a programmed number of
unchanged frames the panel is handed to self-refresh. A flip taken in
self-refresh produces one selective update that carries only the damaged line
band, after which normal refresh resumes.

The block is implemented flat as one level, ``multihull_dpc``, on ASAP7
restricted by the yield-approved cell list. It runs on ``core_clk`` at 1.0 GHz
and ``pix_clk`` at 350 MHz, which are asynchronous to each other. With
``PLANES`` = 3 it contains 48,970 cells at synthesis and 16 SRAM macros.
This specification describes release 1.5, which drops and reports stray read
beats (section Read returns) and numbers the frames in the pixel FIFO
(section Busy compositor). How release 1.1 differs is given in Multihull-DPC
integration notes, section AXI port. What
is seen at the ports and in the configuration sets is specified in
Multihull-DPC interface and is not repeated here.

Design
------

Planes are read from memory over one AXI4 read master with a 40-bit address and
256-bit data. There is one plane fetcher for each plane, in the order primary,
overlay and cursor. A fetcher requests its plane's lines in 64-byte bursts and
keeps them in a buffer of 1,536 pixels. The same port reads the command ring,
through which all configuration arrives in band.

The line sequencer hands each line to be composed to the fetchers and to the
blend cascade, one pixel pair a core cycle. The cascade has one stage for each
plane above the primary, two in all. Each stage blends its plane over the
result of the planes below it, and the last stage writes the partial-frame
buffer, which holds two lines. Complete lines move from there into the pixel
FIFO, a 64-word two-clock memory. The timing generator reads the FIFO on
``pix_clk``, one pixel pair each active cycle, and drives the video outputs.

Packets from the ring load a shadow set of plane registers and damage
rectangles. A flip moves the shadow set into the active set at a start decision
that is made in the core once a frame. The damage tracker turns the active
rectangles into the line band to be composed and the planes that each line
needs. Events reach the host and the display microcontroller (DMC) through an
interrupt router.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Macros
     - Cells
   * - AXI read port: request arbiter, capture registers, input buffer,
       return routing by ``axi_rid``, stray-beat check
     - ``dpc_axi_read``
     - core
     -
     - 4,000
   * - Plane fetcher, one for each plane
     - ``dpc_plane_fetch``
     - core
     - 3 x 256x64
     - 3 x 4,300 (synthesised)
   * - Command ring reader and packet parser
     - ``dpc_ring``
     - core
     -
     - 3,000
   * - Configuration: shadow and active sets, timing set, start decision
     - ``dpc_config``
     - core
     -
     - 5,000
   * - Damage tracker
     - ``dpc_damage``
     - core
     -
     - 2,500
   * - Line sequencer
     - ``dpc_line_seq``
     - core
     -
     - 1,000
   * - Blend stage, one for each plane above the primary
     - ``dpc_blend_stage``
     - core
     -
     - 2 x 6,400 (synthesised)
   * - Partial-frame buffer
     - ``dpc_line_buffer``
     - core
     - 6 x 256x128
     - 2,500
   * - Pixel FIFO
     - ``dpc_pixel_fifo``
     - both
     - 1 x 64x64
     - 800
   * - Timing generator
     - ``dpc_timing_gen``
     - pix
     -
     - 2,500
   * - Interrupt router
     - ``dpc_event_router``
     - core
     -
     - 2,000
   * - Reset synchronisers, reset request, crossing resets, synchronisers,
       clock gates, SRAM wrappers
     - ``dpc_reset_sync``, ``dpc_reset_request``, ``dpc_cross_reset``,
       ``dpc_sync``, ``dpc_clock_gate``, ``dpc_sram_*``
     - both
     -
     - 500

The fetcher and blend-stage figures come from the first synthesis (run record
First synthesis and the plane count). The other rows are planned estimates and
have not been measured by unit. The synthesised netlist held 47,844 cells at
``PLANES`` = 3 at the first synthesis (47,754 at RTL freeze), and each further plane adds about 13,700 cells, against the
8,200 planned (3,200 for a fetcher and 5,000 for a blend stage). A mapped blend
stage is about 6,400 cells because the hand-built carry-save multipliers use
full adders and two-input gates where the removed complex gates would have
served. A fetcher is about 4,300 cells, mostly its two-beat staging and the
write multiplexers into its three banks. The rest of the cost of a plane lies
in the units that hold a part for each plane and has not been broken down.
Scan insertion, the clock trees and timing repair typically add 15 to 25% by
the routed design, which has not been measured.

Plane count
-----------

``PLANES`` sets the number of fetchers (one for each plane, cursor last), the
blend stages (``PLANES - 1``) and the plane-buffer macros (``3 * PLANES``). The
RTL accepts 3 to 5, which gives 16 to 22 SRAM macros.

The count was fixed at the first synthesis. The synthesised instance count
(``synth_cells``) is compared with the required 50,000, and ``PLANES`` is set
within 3 to 5 to come nearest to it, with the planned 4 winning a tie. The
netlists held 47,844 cells at 3, 61,601 at 4 and 75,135 at 5, so ``PLANES`` is
3. The block therefore has a primary plane (0), one overlay (1) and the cursor
(2), two blend stages, nine plane-buffer macros and 16 macros in all. The
routed count (``placed_cells``, without fill, decap and taps) will be reported
beside the synthesised one. The testbench is built for three planes, and the
other counts were synthesised only.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Size (µm)
     - Count
     - Organisation
     - Contents
   * - Plane buffer
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 3 for each plane, 9 in all
     - 256 words of 64 bits, two pixels a word
     - 1,536 pixels of one plane, premultiplied ARGB2101010
   * - Partial-frame buffer
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 6
     - 256 words of 128 bits, four pixels a word, three macros a line
     - two lines of up to 3,072 pixels, RGB 10:10:10
   * - Pixel FIFO
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 1
     - 64 words of 64 bits, written on ``core_clk`` and read on ``pix_clk``
     - 128 pixels with line and frame marks

Stored pixels take 32 bits. In the partial-frame buffer and the FIFO each pixel
has 30 bits of colour and two spare bits, and the FIFO uses the spare bits of a
word as follows.

.. list-table:: Pixel FIFO word
   :header-rows: 1

   * - Bits
     - Contents
   * - 29:0
     - left pixel, R 29:20, G 19:10, B 9:0
   * - 59:30
     - right pixel
   * - 60
     - first word of a frame
   * - 61
     - first word of a line, or in the first word of a frame (bit 60 set) the
       frame number of the start answer that the frame was composed for
   * - 63:62
     - line number modulo 4

The single-port macros allow one access a cycle, and read data is valid in the
cycle after the read. Their Liberty views are typical only (218 ps clock to
output, 50 ps setup and hold), so sign-off derates them by 10% and figures on
SRAM paths are estimates. The shipped simulation model of the two-clock macro
has the wrong ports, so the testbench uses the project's model
(``tb/models/fakeregfile_64x64.sv``).

Throughput
----------

The figures in this section are derived from the design, except
``FIGURE pixels_per_cycle``, which is measured by the testbench.

Line budget
~~~~~~~~~~~

A line of 2,880 pixels is blended at two pixels a cycle in 1,440 core cycles,
and the line sequencer leaves two cycles between lines while the plane mask of
the next line settles. With ``htotal`` of 1,520 pixel-clock cycles a line lasts
1,520 x 2.857 ns = 4.343 µs, or 4,343 core cycles. The compositor is therefore
busy for a third of each line period, and the plane buffers refill during the
remaining 2,901 cycles.

The partial-frame buffer drains one 128-bit word (two pairs) every four core
cycles. Each word is read, registered whole in the next cycle and then sent to
the FIFO a pair at a time, so the macro outputs and the FIFO handshake never
share a cycle. The drain rate is 0.5 pairs a cycle, 1.4 times the 0.35 pairs a
core cycle that the pixel side takes, and a line of 1,440 pairs drains in 2,880
core cycles. The register was added after the placement trials (run record
Placement trials at four planes).

Read port
~~~~~~~~~

A beat carries eight pixels. A full-screen plane needs 2,880 / 8 = 360 beats a
line, and two full-screen planes with a 256-pixel cursor need 2 x 360 + 32 =
752 beats. The port can carry one beat a cycle, or 4,343 beats in a line
period, so this load uses 17% of it.

Requests are 2-beat bursts of 64 bytes, aligned so that none crosses a 4 KB
boundary. The arbiter grants them round-robin over the fetchers that have
buffer space and the ring reader. ``axi_arready`` feeds only the valid register
of the address channel, because it arrives 650 ps into the cycle and cannot
reach the enable of every address bit. A new request is loaded only while no
request is offered, so the channel carries one request every two cycles. For
the fetchers' two-beat bursts that is one beat a cycle, and a ring request
takes one of those slots for a single beat.

Each fetcher stages one whole burst of two beats. A staged beat keeps its slot
until its last word is in the plane buffer, and the slot takes a new beat from
the next cycle. While the blend is not reading a plane, its three banks write a
burst in three cycles, so the port takes a beat each cycle while two or more
planes are fetching, and ``axi_rready`` falls only when two bursts for the same
plane arrive back to back.

While the blend reads a plane, the two banks left for writes take half a beat
a cycle (section Plane buffer bandwidth), which is exactly what each of two
planes receives when their bursts arrive in strict turn, so there is no margin
for a lost write. A beat is written from the cycle after it is staged. When the
first beat of a burst is staged in a cycle in which the only word still waiting
for that plane is on the bank being read, the third bank stays idle, the
previous burst frees its slot a cycle late, the second beat finds both slots
busy and ``axi_rready`` falls for one cycle. While the blend reads the plane's
words in order, as it does for rows of a multiple of 16 pixels, each fall lasts
one cycle and at least six cycles with ``axi_rready`` high separate two falls.
The port then carries about seven beats in eight cycles, which does not limit
the line budget.

Plane buffer bandwidth
~~~~~~~~~~~~~~~~~~~~~~

The three banks of a plane buffer give 192 bits a cycle. The blend reads one
64-bit word (two pixels) a cycle, which leaves two banks, 128 bits or four
pixels a cycle, for writes. A plane therefore absorbs half a beat a cycle,
twice the rate at which the blend drains it.

Read latency
~~~~~~~~~~~~

The design must hold two pixels a cycle with a fabric read latency of up to 500
core cycles. A fetcher requests a burst as soon as 16 pixels of its buffer are
free and reserves the space at once, so returns do not wait for the blend. To
blend at two pixels a cycle with a latency of *L* cycles, a full-screen plane
needs 2\ *L* pixels in flight. At 500 cycles that is 1,000 pixels, or 63
bursts, which fits in the 96 bursts of space that a 1,536-pixel buffer offers.
A primed buffer alone covers 768 cycles of blending. Once returns arrive, the
port delivers eight pixels a cycle, which gives each of the three planes more
than two pixels a cycle.

A fetcher keeps its count of outstanding bursts across a composition flush and
drops the returns of the abandoned frame. It stops requesting at 128
outstanding bursts, so up to 32 stale bursts can be in flight beside the 96 of
the current frame.

The testbench memory model draws read latencies between 100 and 500 cycles and
may interleave beats of different IDs.

Throughput figure
~~~~~~~~~~~~~~~~~

``FIGURE pixels_per_cycle`` is the number of pixels written into the
partial-frame buffer divided by the core cycles from the first to the last
pixel pair of each line, both summed over the lines of the workload after the
first. The goal is 2.0.

The testbench run ``+test=workload`` measures it at the read port from the
request pacing of the full-screen planes, two at ``PLANES`` = 3. Once its
buffer is full a fetcher requests a 64-byte burst each time the blend frees 16
pixels, so the requests paced by a line give the blend rate as 16 pixels for
each request interval. That rate equals the rate of pairs written into the
partial-frame buffer, because the cascade runs in lockstep. The run composes
lines of 2,880 pixels over six active lines, with two full-screen planes, the
256-pixel cursor and a fixed read latency of 500 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Paced request runs
     - Pixels
     - Core cycles
     - ``FIGURE pixels_per_cycle``
   * - ``+test=workload``
     - 20
     - 51,136
     - 25,568
     - 2.000

Read returns
------------

The read port loads ``axi_rvalid``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``
and ``axi_rlast`` into its capture registers every cycle. A beat accepted at
core edge *E* is held there in the cycle after *E* and is routed by its ID in
that cycle. While the two-entry input buffer is empty the beat is offered to
its requester at once (``rsp_valid``), and it is written into the buffer at
*E* + 1 only if the requester does not take it. A head that its requester
cannot take clears the rready register at the next edge, and the buffer holds
the beats accepted until ``axi_rready`` has fallen.

The beat is classified in the cycle that ends at *E*, from ``axi_rid`` and the
state of that cycle, before it is captured. Each requester gives the read port
its count of outstanding bursts, which rises at the edge at which the read
port accepts a request (``req_valid`` and ``req_ready``) and is cleared by a
core reset.

.. list-table::
   :header-rows: 1

   * - Requester
     - Count
     - Falls at the edge at which
   * - Plane fetcher
     - ``pending``, saturated at 7
     - its ``rlast`` beat is handed to the fetcher
   * - Ring reader
     - its ``rsp_ready`` register
     - its beat is taken

A fetcher keeps ``pending`` across a composition flush, so bursts of an
abandoned frame count until they return. From the count of the requester that
``axi_rid`` names, the read port subtracts the request of that requester still
offered on the address channel (``arvalid_q`` with its ``arid_q``), and the
live beats in the capture register and the input buffer that end one of its
bursts (``rlast`` beats for a fetcher, every beat for the ring reader). The
beat is live when the count is larger. Otherwise it is stray, as is every beat
of an ID that the block never issues. At most four are subtracted, so the
saturation changes no outcome.

``arvalid_q`` rises at the edge at which the read port accepts the request and
falls at the AR handshake, so a request is subtracted in every cycle that ends
at an edge from the one after its acceptance up to its handshake. A beat
accepted at those edges does not count the request's burst, and the first beat
that does is accepted at the edge after the handshake, the earliest that AXI
allows. A beat accepted at the edge of the acceptance itself finds the count
not yet raised.

A stray beat is captured with its ID replaced by 15, which the block never
issues and no requester answers. While the buffer is empty, no requester sees
it (``rsp_valid`` stays low) and it leaves at *E* + 1. In the buffer it leaves
at the end of its first cycle at the head. A stray head never stalls and never
clears the rready register, and no requester's state changes, so the display
pipe runs on through any number of stray beats.

The AXI-error register loads at *E* + 1 when the captured ID is 15 or
``rresp[1]`` is set (SLVERR or DECERR), and the interrupt router counts the
occurrence at *E* + 2. The register sees one beat an edge, so a beat that is
both stray and an error response adds one occurrence, and two beats never add
at one edge.

After a core reset, count as edge 1 the first core edge that samples
``core_rst_n`` high. The second flop of the reset synchroniser captures at
edge 2, which ends the internal reset. The rready register is held at 0 in
reset and loads 1 at edge 3, since the buffer is empty. ``axi_rready`` is
therefore low until edge 3, although the pin gate opens at the release, and
edge 4 is the first at which a beat can be accepted. The ring reader leaves
reset with a wait count of 1, raises its request at edge 4 and is accepted by
the read port at edge 5, and the planes stay disabled until the first flip. A
beat accepted at edge 4 therefore finds every count at 0, is stray whatever
its ID, and adds its occurrence at edge 6. A release too close to edge 1 for
the synchroniser's setup time moves each of these edges one later.

Blend cascade
-------------

The blend arithmetic and its rounding are given in Multihull-DPC interface,
section Pixels, and the reference model is bit-exact with it. Stage *k* blends
plane *k* over the running result of the planes below it, two pixels a cycle.
The colour of the primary plane enters the cascade as the base, and only the
running 60-bit pair travels from stage to stage.

Each pixel needs three 10x8 products (``src * pa``) and three 10x10 products
(``dst * w``), so a stage has twelve multipliers and the cascade 24 at
``PLANES`` = 3. Each product takes two pipeline cycles. The first forms the
partial products and reduces them in a carry-save tree of full adders, and the
second does the carry-propagate add. A product does not fit in one cycle
because the cell list removes the half adder and the small complex gates that
synthesis would otherwise use, and SLVT is capped. The weight ``w`` depends
only on the 2-bit pixel alpha and on the plane alpha, which is fixed for a
frame, so it takes at most four values in a frame. A stage has a latency of
``BLEND_LATENCY`` = 5 cycles, which holds the weight, the products, the
rounding divides and the clamped sum.

The cascade does not stall. The line sequencer starts a pair only when all
fetchers needed on the line can serve the next two pairs, and each fetcher
returns its pair ``FETCH_LATENCY`` = 3 cycles after it is started. Fetcher *p*
adds a delay of (*p* - 1) x ``BLEND_LATENCY`` cycles so that its pair meets
the running result at stage *p*. A pixel outside its plane is passed through
unchanged. The cascade is empty
``FETCH_LATENCY + (PLANES - 1) * BLEND_LATENCY + 2`` cycles after the last
pair is started (15 cycles at ``PLANES`` = 3), and the line sequencer reports
idle one cycle later.

The line sequencer holds two line credits, one for each half of the
partial-frame buffer. A line starts when a credit is free, and the credit
returns when the line has been drained into the pixel FIFO. Between lines the
sequencer waits two cycles, because the damage tracker answers a line query
with the plane mask two cycles later.

Configuration and flip commit
-----------------------------

Command ring
~~~~~~~~~~~~

The ring reader fetches the slot at its read pointer as one beat. A slot with
the wrong phase, or one returned with an error response, is read again 256
cycles after its beat. The packet formats and the order rules are given in
Multihull-DPC interface, section Command ring.

The reader executes NOP, EVENT and EVENT_CLEAR itself and passes PLANE, DAMAGE,
TIMING and FLIP to the configuration unit. It holds such a packet in its packet
register, and stops reading, until the configuration unit accepts it. The
configuration unit refuses these four while a flip is pending. It refuses
TIMING also while the previous timing set has not been taken by the timing
generator, while a new composition timing is held back for a busy compositor
and while the core crossing reset is asserted. The reader thus goes on past a
pending flip, so that an interrupt can be acknowledged within a frame, and
stops at the first packet that belongs to the next frame.

PLANE and DAMAGE write the shadow set. A DAMAGE packet is written one rectangle
a cycle, and the packet stays in the reader's register until its last
rectangle is in. Only the first 16 rectangles of a frame are kept, and a
further one sets the overflow mark. Line numbers above 4,095 saturate, so that
clipping to the screen still holds. Taking a flip copies all plane sets and the
damage list into the active set in one core cycle and empties the shadow
damage list. The active set changes only while the fetchers and the blend are
idle between frames.

Start decision
~~~~~~~~~~~~~~

Each frame has one start decision, and it is made in the core. It closes at
the first of the following:

- a flip pending when vblank start is sampled, which takes the flip and loads
  the active set at the fourth or fifth core edge after the ``pix_clk`` edge,
- a flip that completes in the cycle of the sample or later in the stretch,
  which is taken at once and loads two core edges after it completes,
- the start request that the timing generator sends at the start of line
  ``vtotal_max - vrr_lead``, which repeats the frame with the active set
  unchanged.

A FLIP that completes in the cycle in which the request edge is seen loses to
the request. The frame is repeated and the flip waits for the next vblank
start. A flip already pending in that cycle wins, and the request is answered
by the flip.

While the compositor is idle, each answer is sent at the core edge given
below. Vblank start and the request are counted from the core edge at which
the first synchroniser flop captures their toggle, which is the first or second
core edge after the vblank-start edge and the first to third after the request
edge. The answer toggle and the core's frame start change on the same edge.

.. list-table:: Answer edges
   :header-rows: 1

   * - Answer
     - Sent at
   * - FLIP for a flip pending when vblank start is sampled
     - the fourth core edge after the vblank toggle is captured, which is the
       edge after the active set loads
   * - FLIP for a flip that completes while the decision is open
     - the third core edge after the flip completes, which is the edge after
       the active set loads
   * - REPEAT or PSR
     - the third core edge after the request toggle is captured
   * - SU
     - the second core edge after the damage band is ready, 20 core edges
       after the active set loads

Once the decision has closed, flip-pending is not sampled again until the next
vblank start. The generator starts active video at the later of ``vrr_lead``
lines after the answer and ``vtotal_min - vactive`` lines after vblank start,
so no frame is shorter than the 120 Hz frame.

The request and the answer carry a one-bit frame number, which names the frame
that the decision starts. The generator sends the number it holds with each
request and, when it accepts an answer, takes the inverse of the answer's
number as its next one. The core keeps the number of its next decision and
inverts it after every decision. It answers a request that meets an open
decision or carries that number, and it answers with the request's own number.
A request that carries the other number has crossed a flip answer for the same
frame and is ignored. The generator accepts only the first answer after each
frame start and sends no request once it has been answered, so a frame is
started once.

After a crossing reset the decision stays closed until the next vblank start,
except that the first request is answered whatever its frame number. That
brings both sides back into step after a reset that only one of them saw.

.. list-table:: Answer kinds
   :header-rows: 1

   * - Answer
     - Given when
     - Events
   * - FLIP
     - a flip is taken outside self-refresh
     - flip taken, and damage overflow if the damage list overflowed
   * - REPEAT
     - the request decides outside self-refresh, and ``psr_frames`` is 0 or
       fewer than ``psr_frames`` repeats have been answered since the last
       flip, underflow or line-late event
     - frame repeated
   * - PSR
     - the request decides while ``psr_frames`` is not 0 and the repeats since
       the last flip, underflow or line-late event have reached
       ``psr_frames``, or while already in self-refresh
     - self-refresh entry, on the first PSR answer only
   * - SU
     - a flip is taken in self-refresh
     - flip taken and self-refresh exit, and damage overflow if the damage
       list overflowed

PSR answers are not counted as repeats and raise no frame-repeated event. The
repeat count saturates at 255 and is cleared by a flip. It is also cleared by
the underflow and line-late events as they reach the interrupt router, so a
frame sent with black pixels or dropped lines is never the one that the panel
keeps in self-refresh. Both events are raised during active video and reach
the core within eight core cycles, while the decision that could enter
self-refresh comes at the start request, many lines into vblank. ``psr_frames`` applies
in the core from the cycle in which the TIMING packet is accepted, ahead of
the generator's take.

Self-refresh
~~~~~~~~~~~~

After a PSR answer the compositor is not started, and the fetchers make no
requests. The ring reader goes on reading. The generator still sends its
request at line ``vtotal_max - vrr_lead`` and the core answers PSR, so frames
in self-refresh last ``vtotal_max`` lines and the vblank-start events continue.

While ``vid_psr_active`` is high outside a selective update, ``vid_de`` is
low, ``vid_data`` is 0 and the syncs run on the timing set in force.
``vid_su_first`` and ``vid_su_last`` carry the lines of the frame's answer,
which are the damaged band in a selective-update frame and 0 and
``vactive - 1`` in every other frame. They change at line 0 of each frame.

The selective-update answer waits until the damage tracker has the band ready.

Flip commit timing
~~~~~~~~~~~~~~~~~~

The active registers must load within six core cycles of the ``pix_clk`` edge
at which vblank starts, so that a flip packet completed in that window takes
effect whole in one frame. At vblank start the timing generator inverts
``vblank_toggle``. The toggle passes two synchroniser flops and an edge
detector in the configuration unit. The decision is replicated over
``PLANES + 2`` load-enable registers (five at ``PLANES`` = 3), one for each
plane set, one for the damage list and one that drives the take. Each samples
the edge and flip-pending directly and sits in its own always block, kept from
merging in synthesis, and each of the first ``PLANES + 1`` drives its part of
the active registers through a clock gate. The count below is taken at the
register clock pins.

.. list-table::
   :header-rows: 1

   * - Core edge after the ``pix_clk`` edge
     - Earliest case
     - Latest case
   * - 1
     - first synchroniser flop captures the toggle
     - toggle arrives too close to the edge to be captured
   * - 2
     - second synchroniser flop captures, edge detected
     - first synchroniser flop captures
   * - 3
     - load-enable registers sample edge and flip-pending
     - second synchroniser flop captures, edge detected
   * - 4
     - active registers load
     - load-enable registers sample edge and flip-pending
   * - 5
     -
     - active registers load
   * - 6
     -
     - limit

Core edge 1 comes up to 1.0 ns after the ``pix_clk`` edge, so edge 2 comes at
least 1.0 ns after it. The toggle has a ``set_max_delay`` of 0.5 ns and its
register is placed beside the synchroniser, so it arrives before edge 2 with
half a period left for setup and for the difference between the two clock
trees. With the 1.0 ns bound of the other crossings it could be caught only at
edge 3. A FLIP that completes in the cycle of the sample or later is taken by
the open decision, so a flip is never split.

Busy compositor
~~~~~~~~~~~~~~~

The compositor is normally idle at a decision. When the previous frame has
underflowed it can still be busy, and then ``compose_flush`` is pulsed for one
cycle to abandon the frame in progress. The core waits for the line sequencer
to report idle and then takes the flip or sends the answer. The load then comes
later than the fifth edge but is still whole. A composition timing taken in
that vblank is held back until the compositor is idle, and TIMING packets wait
meanwhile.

The flush clears the line sequencer, the fetchers, the blend stages and the
partial-frame buffer, but words that the buffer has already written stay in
the pixel FIFO, and a late frame's line 0 can be among them. The line sequencer
therefore writes the one-bit frame number of the start answer into bit 61 of
the frame's first word, and the timing generator takes a first word only when
its number is that of the frame answered last (Underflow). A frame is composed
only after its answer, and on the shortest composition path (every plane
disabled, one pair a line) its first word reaches the generator about eight
pixel clocks after the answer has been accepted, so the answer always comes
first.
The FIFO keeps the order of the words, and the generator drops every word
ahead of the first word of the frame answered last, so no word older than the
previous frame is left when an answer arrives and one bit is enough.

Damage tracker
~~~~~~~~~~~~~~

After each take the damage tracker scans the 16 entries of the active damage
list one a cycle, and the band is ready 19 cycles after the take. The band runs
from the lowest top line to the highest bottom line and is clipped to
``vactive - 1`` at both ends. With no rectangle, after an overflow, or when the
result is empty (first line after last line), the band is the whole screen. A
plane is needed on a line when it is enabled and ``y <= line < y + height``.
The tracker answers a line query with the plane mask two cycles later.

Timing generator
----------------

The timing generator runs on ``pix_clk``. With the reset timing set a line is
1,520 cycles (4.343 µs), of which 1,440 are active. A frame of ``vtotal_min`` =
1,918 lines lasts 8.33 ms (120 Hz), and one of ``vtotal_max`` = 4,797 lines
lasts 20.83 ms (48 Hz). Each active cycle takes one word from the pixel FIFO.
The video outputs follow the internal counters by two cycles.

The request is sent at the start of line ``vtotal_max - vrr_lead``. An answer
arrives at the ``pix_clk`` edge at which the first synchroniser flop captures
the answer toggle, and the generator accepts it at the second edge after that.
The answer line is the line that the counters hold after the first edge after
the arrival, so an answer that arrives at the edge at which *h* reaches
``htotal - 1`` counts in the next line. A frame lasts the larger of the answer
line plus ``vrr_lead`` and ``vtotal_min`` lines. At a vblank start that takes
a new timing set, the line counter is loaded with the new ``vactive``.

Timing handshake
~~~~~~~~~~~~~~~~

Panel timing arrives in a TIMING packet. The configuration unit loads its
timing set and inverts ``timing_req_toggle`` with the set held beside it. The
generator takes the set at its next vblank start, or at once while
``vid_link_ready`` holds it, and echoes the level of the request toggle it took
on ``vblank_timing_taken``. The echo changes on the same ``pix_clk`` edge as
the vblank toggle or earlier. The core treats the set as taken when the echo
matches its own toggle at a vblank edge, and it then raises the timing-taken
event and switches the composition timing (``compose_hactive`` and
``compose_vactive``). A set taken while the link holds the generator is
therefore seen by the core at the first vblank start after the link rises.

The composition timing returns to the reset set while the core crossing reset
is asserted. After a pixel reset alone the core sends its last TIMING set
again, if one has been accepted since the last core reset. That take raises no
event if the generator already had the set before the reset.

Start-up
~~~~~~~~

``vid_link_ready`` passes four flops. After its reset the generator therefore
leaves the hold no earlier than the fourth pixel clock, by which time the core
has left its crossing reset, so the first vblank toggle is seen. If
``vid_link_ready`` is already high when a reset ends, the first frame runs on
the timing set in force (the reset set after either reset) and a new set is
taken at the next vblank start. If it is low, a set sent meanwhile is taken at
once. The syncs are low while the generator is held.

The generator leaves the hold with *h* = 0 on line ``vactive``, so
``vid_hsync`` first rises ``hsync_start`` + 2 pixel clocks after that edge.
With ``vid_link_ready`` high, a pixel reset alone ends on a fixed edge. If the
first ``pix_clk`` edge that samples ``pix_rst_n`` high is edge 1, the
synchronised reset falls at edge 2, the crossing reset at edge 6, and the hold
ends at edge 10. ``vid_hsync`` therefore first rises at edge ``hsync_start`` + 12,
which is edge 1,476 with the reset timing set. A release too close to edge 1
for the synchroniser's setup time adds one cycle.

The video output registers clear on the synchronised pixel reset, one cycle
ahead of the crossing reset, so a reset pin held for the minimum three cycles
keeps ``vid_de`` low until the crossing reset takes over.

Underflow
~~~~~~~~~

When a pixel pair is due and the FIFO is empty, black is sent and the
generator realigns on the FIFO marks. It drops words up to the first word of
the next line it will show, holds that word until the line's first active
cycle, and drops any line that arrives too late. During vblank it drops words
up to the first word of the frame answered last and holds that word. A first
word counts only when its frame number (bit 61) is that of the last answer
accepted, and a first word that the generator holds is dropped when the next
answer is accepted, since it belongs to an earlier frame. The port-level
behaviour, including ``vid_link_ready`` and self-refresh, is given in
Multihull-DPC interface, section Video output.

The underflow event is raised at the first empty pair while the generator is
aligned, and during realignment at a line start that finds the FIFO empty, so
at most once a line. The line-late event is raised for each late first-of-line
word that is dropped. Because the words carry the line number modulo 4, a
compositor more than three lines late can be shown four lines off until the
next vblank start.

Events
------

The interrupt router keeps an occurrence count, an 8-bit priority and a
target for each of the twelve sources listed in Multihull-DPC interface,
section Events.
For each target it finds the highest non-zero priority among the pending
sources, the lower source number winning a tie, in a pipelined tree of pairwise
comparisons. The scheme follows "Research and Design of High Performance DSP
Interrupt System", section 2.3, and the comparison takes up to four core
cycles.

Each source keeps a 2-bit count of occurrences rather than a pending bit. A
host may answer an interrupt late, behind packets of the next frame, and by
then a second occurrence of the same source (a second flip taken, say) may
have arrived. With a single bit the late EVENT_CLEAR would erase the second
occurrence, which the host has never seen. The count saturates at 3, and each
EVENT_CLEAR removes one occurrence. After an EVENT_CLEAR the outputs of each
target that owns a named source are held at 0 for four cycles, which covers
the arbitration pipeline, so a remaining occurrence makes a new rising edge on
``irq``.

Core-domain events arrive as one-cycle pulses. Vblank start and timing taken
are derived in the configuration unit from the vblank toggle. Selective update
done, FIFO underflow and line late start in the pixel domain and cross into the
router by toggle synchronisers.

Resets
------

``core_rst_n`` and ``pix_rst_n`` are asynchronous at the pins and are
synchronised by two flops into their own domain. Inside the block all resets
are synchronous, because the cell list removes the asynchronous set and reset
flops, and datapath registers are not reset. Because the internal reset comes
two cycles late, ``axi_arvalid`` and ``axi_rready`` are gated after their
registers with the raw ``core_rst_n`` pin, and ``vid_de`` with the raw
``pix_rst_n`` pin. No port accepts a transfer while the logic behind it is in
reset. ``core_rst_n`` is also ARESETn of the AXI port, so the fabric port
resets with the block and no read is outstanding afterwards.

Each domain synchronises the reset of the other. A core reset is held as a
request (``dpc_reset_request``) until the pixel crossing reset has been seen,
so a short core reset resets both sides. A crossing reset is asserted in each
domain while either domain is in reset and is held for three cycles of its
clock after both have ended. It resets both halves of each crossing: toggle
senders, receivers, edge detectors and the FIFO pointers with their
synchronised copies. Receivers load their reference from the synchronised input
while in reset, so no edge appears when the reset ends. The core crossing reset
follows the pixel one, so it always ends after it.

The core reset request rises on the third core edge that samples
``core_rst_n`` low. After a reset of the minimum three cycles it falls 8 to 11
core cycles later, once the core has seen the pixel crossing reset, and the
generator leaves its hold on the tenth ``pix_clk`` edge after the fall, as it
does after a pixel reset. With ``vid_link_ready`` high the hold therefore ends
between 35.7 and 42.6 ns after ``core_rst_n`` falls. The lower figure is 2 ns
to the third core edge, 8 core cycles and nine pixel clocks, and the upper one
is 3 ns, 11 core cycles and ten pixel clocks. A longer core reset ends the hold
no earlier. When the core has already seen the pixel crossing reset at the
release, the request falls at the third core edge after the release, 2 to 3 ns
after it, and the hold ends on the tenth ``pix_clk`` edge after that, nine to
ten pixel clocks (25.7 to 28.6 ns) later. The hold then ends 27.7 to 31.6 ns
after ``core_rst_n`` rises, unless the figure from the fall is later.

Every toggle must leave its sender only after the receiving side's crossing
reset has ended, or the receiver loads the new level as its reference and the
request is lost. From core to pixel this follows from the order of the two
crossing resets: the core senders (timing request, start answer, FIFO write
pointer) are released two synchroniser cycles and three hold cycles after the
pixel crossing reset has ended, whatever the phase of the reset release to
either clock. From pixel to core the generator is held at vblank start for at
least four pixel clocks after its crossing reset ends, sends no underflow,
line-late or selective-update toggle before a frame has started, and reads no
FIFO word before the core has written one. Four pixel clocks (11.4 ns) exceed
the five core cycles in which the core crossing reset follows the pixel
one.

.. list-table::
   :header-rows: 1

   * - Reset
     - Behaviour
   * - Core alone
     - ``axi_arvalid`` and ``axi_rready`` fall at once. The configuration
       returns to its defaults (planes disabled, priorities 0), pending events
       are cleared, the AXI outstanding counts are cleared and the ring pointer
       returns to slot 0. The pixel side sees the core in reset, returns to
       the reset timing set, drives blank video and waits in vblank for the
       first frame.
   * - Pixel alone
     - ``vid_de`` falls at once, the syncs and ``vid_psr_active`` are inactive.
       The core sees the pixel side in reset and abandons the frame in
       progress, keeping its configuration and ring position. When the reset
       ends it sends the timing set again and composes from the next frame
       start.

The pixel FIFO is flushed by either reset. Both pointers return to 0, and each
synchronised pointer copy reloads from its input while in reset. The write side
is released by the core crossing reset, which ends three core cycles after the
core has seen the pixel crossing reset end. The write pointer therefore
restarts only after the pixel side has acknowledged the flush, and no stale
word reaches the panel.

Clocks and crossings
--------------------

``core_clk`` (1.000 ns) and ``pix_clk`` (2.857 ns) are asynchronous, and no
clock is generated or divided inside the block. In the ``scan_shift`` mode both
run at 10 ns. All crossings are listed below. Toggles pass a two-flop
synchroniser (``dpc_sync``) and an edge detector, and held data is read only
after its toggle has been seen.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
     - Bound
   * - ``core_rst_n``
     - pin
     - ``core_clk``
     - reset synchroniser, two flops
     - 1.0 ns
   * - ``core_rst_n``
     - pin
     - ``axi_arvalid``, ``axi_rready``
     - gate after the output registers
     - 1.0 ns
   * - ``pix_rst_n``
     - pin
     - ``pix_clk``
     - reset synchroniser, two flops
     - 1.0 ns
   * - ``pix_rst_n``
     - pin
     - ``vid_de``
     - gate after the output register
     - 1.0 ns
   * - core reset request
     - ``core_clk``
     - ``pix_clk``
     - two-flop synchroniser in the pixel crossing reset
     - 1.0 ns
   * - ``pix_cross_rst``
     - ``pix_clk``
     - ``core_clk``
     - two-flop synchronisers in the core crossing reset and in the reset
       request
     - 1.0 ns
   * - ``vblank_toggle``
     - ``pix_clk``
     - ``core_clk``
     - toggle synchroniser and edge detector, placed beside the load-enable
       registers
     - 0.5 ns
   * - ``vblank_timing_taken``
     - ``pix_clk``
     - ``core_clk``
     - held bit, qualified by ``vblank_toggle``
     - 1.0 ns
   * - ``start_req_toggle`` with ``start_req_frame``
     - ``pix_clk``
     - ``core_clk``
     - toggle synchroniser with held data
     - 1.0 ns
   * - ``answer_toggle`` with ``answer_kind``, ``answer_frame``,
       ``answer_first``, ``answer_last``
     - ``core_clk``
     - ``pix_clk``
     - toggle synchroniser with held data
     - 1.0 ns
   * - ``timing_req_toggle`` with ``timing_req``
     - ``core_clk``
     - ``pix_clk``
     - toggle synchroniser with held data
     - 1.0 ns
   * - ``su_done_toggle``, ``underflow_toggle``, ``line_late_toggle``
     - ``pix_clk``
     - ``core_clk``
     - toggle synchroniser in the interrupt router
     - 1.0 ns
   * - FIFO write pointer
     - ``core_clk``
     - ``pix_clk``
     - Gray code, each bit through a two-flop synchroniser
     - 1.0 ns
   * - FIFO read pointer
     - ``pix_clk``
     - ``core_clk``
     - Gray code, each bit through a two-flop synchroniser
     - 1.0 ns
   * - FIFO words
     - ``core_clk``
     - ``pix_clk``
     - two-clock macro, qualified by the synchronised write pointer
     - inside the macro
   * - ``cfg_ring_base``, ``cfg_ring_size``
     - pin
     - ``core_clk``
     - static, stable while ``core_rst_n`` is high
     - 1.0 ns
   * - ``scan_en``, ``scan_mode``
     - pin
     - both
     - static in the ``func`` mode
     - 1.0 ns

Bounds are ``set_max_delay`` with ``-ignore_clock_latency``, and hold is cut on
these paths. Held data changes on the same edge as its toggle or earlier and
stays unchanged until the next toggle.

Physical plan
-------------

The floorplan was first sized at four planes, before the plane count was
settled, and the outline was then derived again from the three-plane
synthesis. It was fixed at RTL freeze.

Outline
~~~~~~~

At three planes the macros take 9 x 16.72 x 42.0 + 6 x 16.72 x 84.0 +
8.36 x 28.0 = 14,981 µm², and the synthesised cells 6,716 µm², 21,697 µm² in
all. At the starting utilisation of 52%, counting cells and macros over the
core as ORFS and sign-off do, the core is 21,697 / 0.52 = 41,725 µm², which at
1.6:1 is 258.4 x 161.5 µm. Rounded up to 75 steps of the 2.16 µm macro grid in
height, the core is 259.2 x 162.0 µm and the die, with a 2.16 µm margin all
round, 263.52 x 166.32 µm (43,829 µm²). Run route-6 gives 51.7% from the
synthesised netlist and 53.9% after placement (Multihull-DPC runs, section
Closure of the sign-off misses). At four planes the cells and macros took
25,468 µm² and the core was 279.936 x 174.96 µm (run record Placement trials
at four planes).

.. code-block:: text

    north   AXI pins, capture registers, input buffer and request logic
           +----------------------------------------------------------+
           | P0 P0 | P0 P1 | P1 P1 | P2 P2 | P2          plane row    |
           | blend 1 under P1, blend 2 under P2                       |
    west   | ring, config, damage,   | partial-frame buffer  | FIFO   | east
           | line sequencer, events  | 3 mirrored pairs      | timing | video
           +----------------------------------------------------------+
    south   events, ring location, clocks, resets, scan

The AXI strip along the north edge is 10 µm deep and holds the 256
``axi_rdata`` capture registers under their pins, because the input path has
only 350 ps inside the block, less uncertainty and setup. The blend cascade
runs west to east under the plane row, so each stage takes the pixels of its
plane locally and only the running pair (60 bits) moves between stages. The
last stage ends above the partial-frame buffer in the south-east. The FIFO
macro and the timing generator sit at the east edge beside the video pins, and
the ring reader, configuration, damage tracker, line sequencer and interrupt
router fill the south-west next to the event pins.

Macros
~~~~~~

The macro pins are on one side, on M4. Macros are placed in mirrored pairs so
that the pins of two macros face one channel of 8.1 µm, and the backs of
neighbouring pairs stand two halos (2.16 µm) apart. The floorplan script places
them by query from their plane and line index, on the placement grid, with
halos of 1.08 µm and soft blockages over the channels, and it fixes the
coordinates. With nine plane-buffer macros the last one has no partner and
stands alone at the east end of the row.

.. list-table::
   :header-rows: 1

   * - Group
     - Macros
     - Arrangement
     - Width (µm)
     - Height (µm)
     - Place
   * - Plane buffers
     - 9 x ``fakeram_256x64``
     - 4 mirrored pairs and one single macro, grouped by plane from west to
       east in plane order
     - 9 x 16.72 + 4 x 8.1 + 4 x 2.16 = 191.5
     - 42.0
     - one row under the AXI strip
   * - Partial-frame buffer
     - 6 x ``fakeram_256x128``
     - 3 mirrored pairs
     - 6 x 16.72 + 3 x 8.1 + 2 x 2.16 = 128.9
     - 84.0
     - south edge, ending 24 µm from the east edge of the core
   * - Pixel FIFO
     - 1 x ``fakeregfile_64x64``
     - single, pins facing west
     - 8.36
     - 28.0
     - east edge, beside the video pins

The AXI strip, the plane row and the partial-frame buffer stack to
10 + 42.0 + 84.0 = 136.0 µm. The 162.0 µm core leaves 26.0 µm between the
plane row and the partial-frame buffer for the blend cascade and the fetch
logic, which also use the channels and the area just south of their macros
(38.96 µm at four planes). The plane row is 191.5 µm long in the 259.2 µm
core, and the partial-frame buffer, 128.9 µm long, ends 24 µm from the east
edge of the core, beside the FIFO macro and the timing generator.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
     - Mean pitch (µm)
   * - North
     - AXI address channel (66) and read data channel (265)
     - 331
     - 0.80
   * - East
     - video stream
     - 90
     - 1.85
   * - South
     - events (26), ring location (32), clocks and resets (4), scan (82)
     - 144
     - 1.83
   * - West
     - none
     - 0
     -
   * - Total
     -
     - 565
     -

The north edge is the crowded one. Along the die width of 263.52 µm its 331
pins have a mean pitch of 0.80 µm, about 16 tracks of M4 for each pin.

Power grid and IR drop
----------------------

Signals are routed on M1 to M7. M8 and M9 carry only the supplies, and so do
the M7 carriers below (a tenth of M7's width), which the specification's layer
target does not allow. Grids without them were tried and missed the drop limit
at sign-off (run record Release 1.3, section Supply metal on M7). The
cells take their supply from M1 and M2 rails along the rows, and the macros
from their horizontal M4 bars (0.096 µm high, one bar of each net every
0.768 µm). The chip feeds each net through 15 bumps of 16 µm on a 50 µm pitch,
and three M9 straps lie under each bump. Bump columns sit at x = 32.86, 81.46,
130.06, 184.06 and 232.66 µm for VDD and 57.16, 105.76, 154.36, 208.36 and
251.56 µm for VSS, in rows at y = 33, 83 and 133 µm. The M9 straps are the
block's supply pins, and the integration notes state the bump positions that
the drop below assumes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (µm)
     - Pitch of each net (µm)
     - Connects to
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (every second row edge)
     - each other along the whole rail
   * - M7 in the core
     - vertical
     - 0.288
     - 5.4, VSS 2.7 from VDD
     - every rail of its net it crosses, and M8
   * - M7 over a macro
     - vertical
     - 0.288
     - 5.4 (2.7 over the FIFO macro), set from the macro edge
     - every M4 bar of its net, and M8
   * - M8
     - horizontal
     - 1.7
     - 5.4, 1.0 apart
     - M7 and M9 of its net at each crossing
   * - M9
     - vertical
     - 1.7
     - 5.4, 1.0 apart, centres at 0.46 + 5.4 k (VDD) and 3.16 + 5.4 k (VSS),
       k = 1 to 48
     - M8 of its net at each crossing

The deck requires 1.0 µm between M8 or M9 shapes with an edge of 1 µm or more, and neither
layer may be wider than 2.0 µm. At the 5.4 µm pitch, which places three straps
under each bump, 1.7 µm is the widest strap that keeps that spacing, so each
net has 31.5% of both layers. The core M7 straps stop at the macro halos, and
each macro gets its own M7 straps placed from its edge, so that no strap ends
over the end of a supply bar where no via fits.

Via stacks and M8
~~~~~~~~~~~~~~~~~

A stack from M9 down to a rail or a macro bar needs an M8 landing of its own
net. Rails and bars run horizontally like M8, so a rail that lies under an M8
strap of the other net stays under it for the whole width of the block. With
1.7 µm straps on a 5.4 µm pitch, 31% of the rails and bars of each net lie
under the other net's M8, and every stack from M9 to them is lost (pdngen drops
it). Narrowing M8 to make room for those stacks is what left the mesh without
horizontal spreading.

Every downward stack therefore starts on M7. M7 lies under M8 and crosses every
rail and bar, and it reaches M8 and M9 only through V7 and V8 at crossings of
its own net, so no stack passes an M8 strap of the other net and none is lost.
A rail under an M8 strap of the other net is fed by the M7 straps that cross
it every 5.4 µm. pdngen reports no failed via, and check_power_grid finds every
shape of both nets connected.

.. list-table::
   :header-rows: 1

   * - Stack
     - Cuts
     - Count for each net
   * - M8 to M9, at each crossing
     - 225 of V8
     - 1,440
   * - M7 to M8, at each crossing
     - 45 of V7
     - 1,366 (VDD), 1,397 (VSS)
   * - M7 to an M2 rail
     - 1 V6 bar cut, 1 V5, 2 V4, 2 V3, 2 V2
     - 8,428
   * - M7 to an M4 macro bar
     - 1 V6 bar cut, 1 V5, 2 V4
     - 3,501 (VDD), 3,522 (VSS)

Currents
~~~~~~~~

The drop is analysed at the typical corner (0.7 V) with the power of the
workload run, 117.7 mW, of which 105.2 mW is in the macros. That is 168 mA on
each net. The requirements estimate the macros at 4, 7 and 2 mW (80 mW in
all), so each estimate is scaled by 105.2 / 80 = 1.315 to meet the measured
total. These are estimates, because the macros have typical-only models.

.. list-table::
   :header-rows: 1

   * - Load
     - Power (mW)
     - Current on each net (mA)
   * - Each ``fakeram_256x64``
     - 5.26
     - 7.5
   * - Each ``fakeram_256x128``
     - 9.21
     - 13.2
   * - ``fakeregfile_64x64``
     - 2.63
     - 3.8
   * - Partial-frame buffer (6 macros)
     - 55.2
     - 78.9
   * - All macros
     - 105.2
     - 150.3
   * - Cells
     - 12.5
     - 17.9
   * - Block
     - 117.7
     - 168.1

Drop budget
~~~~~~~~~~~

Sign-off uses the kit's resistances: 1.268, 0.832 and 0.487 Ω per square on
M1, M2 and M4, and 0.401 Ω per square on M7, M8 and M9. A cut of V2 or V3
counts 17.2 Ω, V4 or V5 11.8 Ω, V6 or V7 8.2 Ω and V8 6.3 Ω. The grid is
judged with these values and with the bump sources, not with the M8 and M9
values that the flow's final report sets so that its own analysis can run.

Each net has 1.7 / 5.4 of M8 and M9, which spread current at
0.401 / 0.315 = 1.27 Ω per square along the straps. The worst macro on VDD is
bank 1 of the partial-frame buffer, which spans y = 2 to 86 µm with its centre
24 µm west of the bump at (184.06, 33), in the widest gap between VDD bump
columns (54 µm). That bump carries about 22 mA, mostly to parts of three
line-buffer macros. Its three strap sources, 1.7 µm wide and 5.4 µm apart, act
as one source of about a = 3.6 µm in radius, and a bump that feeds a domain of
equal area, b = 50 / √π = 28 µm in radius, drops
ΔV = I R / (2π) (ln(b / a) − 1/2) = 22 mA × 1.27 Ω / 2π × 1.55 = 6.9 mV from
the bump to the edge of its domain. The south end of bank 1 lies 39 µm from
the bump, beyond that domain, and the bump row lies 31 µm from the south edge
of the core with no source beyond, so a mesh of the straps gives 6.9 to 8.0 mV
to the macro's far end.

.. list-table::
   :header-rows: 1

   * - Path to the worst 256x128 macro
     - Resistance
     - Current
     - Drop (mV)
   * - Bump to the macro, through M9 and M8
     - 1.27 Ω per square
     - 22 mA at the bump
     - 6.9 to 8.0
   * - V8, V7 and the M7 strap over the macro
     - 0.028 Ω, 0.18 Ω, 1.39 Ω/µm over 2.7 µm
     - 0.28 mA per M8 crossing
     - 0.3
   * - Stacks to the bars (330 of 25.9 Ω)
     - 0.078 Ω
     - 13.2 mA
     - 1.0
   * - M4 bars inside the macro, between stacks
     - 0.487 Ω per square
     - 40 µA per stack
     - 0.2 to 0.6
   * - Total
     -
     -
     - 8.4 to 9.9
   * - Limit (2% of 0.7 V)
     -
     -
     - 14.0

The smaller macros carry more current for each stack: 46 µA in a
``fakeram_256x64`` (1.2 mV in its stacks) and 70 µA in the FIFO macro
(1.8 mV), which the analysis below includes. VSS takes the same paths from its
own bumps. The farthest point from any bump is the west end of the core,
63 µm from the nearest VSS bump column. With the block's current spread
evenly a mesh gives 11.1 mV there, but only cells stand in the south-west, and
with the floorplan's loads it reads 2.2 to 2.9 mV.

A stack from M7 to a rail counts 43 Ω, and the rails (M1 and M2 in parallel)
28 Ω/µm. At the mean cell density of 0.72 µA/µm² a rail carries 0.39 µA/µm,
2.1 µA a stack, and the cells add about 0.1 mV, or 0.4 mV at three times that
density. A single cell lies at most 2.7 µm from a stack of its net on either
side, so it adds about 60 Ω times its own current. At the worst point of the
grid that leaves room for about 110 µA (77 µW) in one cell. After the clock
tree the strongest cell, a BUFx12, draws about 14 µA and adds 0.9 mV. Before
the tree one clock gate drives its whole gated net and draws about 165 µW, so
the drop is judged only on a database after the tree.

The drop is judged at the typical corner, as sign-off does. At SS (0.63 V)
2% is 12.6 mV, and the kit gives no temperature coefficient for its metal: if
the resistances rose by 20 to 30% when hot, the worst macro would read about
11 mV. Electromigration is not judged, because the kit gives no current limits;
the FIFO macro's stacks carry 70 µA through a single V5 cut.

Results
~~~~~~~

The drop was analysed with analyze_power_grid on the database after the clock
tree (60,620 instances), with sign-off's resistances, the sources as squares of
the strap width at the 45 points of each net, the macros at the powers above,
and the cells at a uniform activity of 0.1 scaled to 12.5 mW.

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - Worst instance
     - Place (µm)
   * - VDD
     - 6.84 mV (0.98%)
     - ``u_line_buffer.g_bank[1].u_sram.u_ram``
     - (160.4, 44.1)
   * - VSS
     - 7.43 mV (1.06%)
     - ``g_plane[2].u_fetch.g_bank[0].u_bank.u_ram``
     - (184.7, 130.9)

The worst VSS point lies in the plane-buffer row midway between the VSS bump
columns at 154.36 and 208.36 µm. On the placed database before the clock tree,
each clock gate drives its whole gated net, and the gate of a blend stage then
draws 165 µW in one ICGx1 cell. That cell reads 13.3 mV on VSS, close to the
limit, so no single cell may draw much more than 100 µW.

Routing cost
~~~~~~~~~~~~

The M7 straps take 7 tracks each. Across a band of cell rows the supply
shapes block the tracks below, and global routing of the placed design with
this grid ended without overflow (19.0% of M2 to M7 used, 2.0% of M7).

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks blocked across the cell rows
     - Note
   * - M2
     - the rail tracks
     - as in any ASAP7 grid
   * - M3
     - 480 of 7,200 (6.7%)
     - pads of the rail stacks under each M7 strap
   * - M4
     - 1,151 of 3,375 met by a pad once in 5.4 µm
     - pads 0.16 µm long at the rails
   * - M5
     - 432 of 5,400 (8.0%)
     - pads of the rail stacks under each M7 strap
   * - M6
     - 2,014 of 2,531 met by a pad once in 5.4 µm
     - pads 0.29 µm long at the rails
   * - M7
     - 696 of 4,049 (17.2%)
     - the M7 straps

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - ``axi_*`` inputs
     - 650 ps outside, 350 ps inside less 30 ps of uncertainty and setup, to
       a capture register in the north strip
   * - ``axi_*`` outputs
     - 650 ps outside, from a register
   * - ``vid_*``
     - 1.3 ns each way of the 2.857 ns period
   * - ``evt_*`` outputs
     - 450 ps outside, from a register in the south strip
   * - ``scan_*`` in ``scan_shift``
     - 2.0 ns each way of the 10 ns period
   * - Crossings, ``cfg_*`` and reset inputs
     - ``set_max_delay`` 1.0 ns with ``-ignore_clock_latency``, hold cut
   * - Vblank toggle
     - ``set_max_delay`` 0.5 ns
   * - Vblank start to active registers
     - at most six core cycles after the ``pix_clk`` edge, the fifth edge in
       the worst case
   * - Port reference
     - the mean clock arrival at the port registers, which must lie within
       30 ps of it
   * - Uncertainty
     - setup 3% of each period, hold 8 ps, 5% OCV derate, 10% on the SRAM
       macros

Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads 10 fF. Setup is timed at
SS (0.63 V, 100 C) and hold at SS and FF. Placed timing at SS, with scan flops,
clock gates, OCV and uncertainty included, must be within about 5% of the
period before routing starts. Long paths are fixed in the RTL first.

Clock trees
-----------

The ``core_clk`` tree serves 8,856 registers and the clock pins of 16 macros,
and it enters at the middle of the south edge. The ``pix_clk`` tree serves 592
registers and the read clock of the FIFO macro at the east side. These counts
and the arrivals below come from run route-6 (Multihull-DPC runs, section
Closure of the sign-off misses).

The SRAM clock pins are balanced 40 to 60 ps before the mean arrival at the
registers at SS (about 30 ps at FF). A macro input must then hold for 50 ps of
macro hold plus 8 ps of uncertainty, less the 40 ps advance, which is 18 ps at
SS and 28 ps at FF. The clock-to-output of the launching flop covers that
alone, so the 1,636 SRAM data, address and control inputs
(9 x 74 + 6 x 138 + 142) need no hold buffers. The read paths gain the same
time, and the address and write-data paths, which are short, give it up.
In release 1.5 (the final stage's report of run eco-15) the macro clock
pins lie 44.7 to 66.0 ps ahead of the mean at SS and 30.5 to 44.4 ps at FF;
the pixel FIFO's write clock, at 66.0 ps, is the only one beyond 60 ps, and
one hold buffer lies on a macro input.

After the tree, each leaf buffer is moved to the centroid of its registers,
together with the tree builder's dummy loads, because the builder leaves some
leaf buffers of the small gated trees up to 90 µm from their registers. A leaf
whose registers spread over more than 30 µm (half perimeter) is split, each
part under a copy of its buffer, and registers on a net that also drives the
tree get a leaf buffer of their own (``flow/clock_leaves.tcl``). Every register
clock pin then sees an edge within the 60 ps limit at TT.

The AXI, video and event port registers are meant to lie within 30 ps of their
clock's mean arrival. The tree reaches the free-running registers, among them
most port registers, before the gated ones, which are the majority and set the
mean. After the tree, each leaf net whose port registers arrive more than
20 ps early at either corner gets a trim buffer that drives those registers
alone, and the step repeats until none is left (``flow/port_clocks.tcl``).
Once none is early, a port register more than 20 ps late moves to the leaf
net of its own clock gate (or of the free-running trunk) within 30 µm whose
registers lie nearest the mean, within 20 ps of it and at least 10 ps earlier
than the register; each net takes one register a round. A late port register
with no leaf net of its own clock gate or trunk within 30 µm, taken or not,
moves, cell and clock pin, among the registers of that gate's or trunk's leaf
net that lies nearest its port pin, and timing repair follows; the placer can
leave a port register far from its pin, as it does a scan chain's first
register, which its scan input draws. The port registers are
the registers that capture an input port and those that launch an output
port. The step runs after the tree on placement parasitics and again after
global routing on its parasitics, because routing moves the clock arrivals:
from global routing to extraction, the ``core_clk`` registers of run route-7
moved by -26 to +17 ps (1st to 99th percentile), and the port registers'
offsets read 1.1 to 1.4 times as far from the mean at global route as
extracted. Up to run route-7 the step left out the output-port registers,
whose paths it read from the wrong end; the worst port registers of that run,
``axi_arid[3]`` (32.0 ps early) and ``vid_data[0]`` (31.7 ps late), both
drive outputs.

Detailed routing and extraction move the clock arrivals again after the last
port step: in run route-13 a port register that the step had left within
18.2 ps of the mean read 30.6 ps after it. So the timing ECO on the routed
database (``flow/eco.tcl``), on the extracted parasitics, moves the clock pin
of each port register more than 25 ps from its clock's mean at either corner,
early or late, to another leaf net of its own clock gate or trunk: the net of
the register nearest it, within 15 µm, whose offset lies nearest the mean and
within 20 ps of it. That register's offset estimates the moved one's, since
the new pin joins the net close to it; a net's mean offset does not, as a
register moved 60 µm from its new net's driver showed. Each net takes one
register. The 5 ps between 25 ps and the 30 ps above leave room for the change
in load on the nets that a move touches. Hold repair and the ECO's routing follow.
In run eco-15 the ECO moved 12 of the 24 port registers beyond 25 ps, the
four beyond 30 ps among them; the other twelve, at 25.1 to 29.2 ps, found no
such net and stayed, and sign-off read every port register within 28.2 ps
of the ``core_clk`` mean and 11.6 ps of the ``pix_clk`` mean at SS.

Clock gates (``dpc_clock_gate``, ICG cells with the test enable from
``scan_en``) stop each fetcher, each blend stage, the partial-frame buffer, the
ring packet register, and the shadow, active and timing sets while they are
idle.
In self-refresh no frame is started, so these gates hold the compositor
stopped.

Scan
----

Full scan uses 40 chains: 37 on ``core_clk`` and 3 on ``pix_clk``. The flops
are shared out by domain, so each chain holds 239 or 240 flops on ``core_clk``
and 197 or 198 on ``pix_clk`` (9,448 flops in all, run route-6). The shift time
is set by the longest chain, which the floorplan check holds within 5% of the
mean over all chains and under 300 flops. The SRAM macros are not in the chains.
The scan flop of ASAP7 has only a QN output, so each flop inverts the shifted
data and a chain of odd length inverts it end to end. In ``scan_shift`` both
clocks run at 10 ns and ``scan_en`` and ``scan_mode`` open all clock gates.
Until the chains are stitched, ``scan_out`` is tied low in the RTL.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 36
     - ``core_clk``
     - 239 or 240
   * - 37 to 39
     - ``pix_clk``
     - 197 or 198

The chains are stitched twice. After global placement each domain's flops are
cut by count from a serpentine order over 10 µm bands, so that a chain covers
one local area, and a synchroniser's first stage always goes just ahead of its
second. After the clock tree is built, each chain is cut into runs of flops on
one leaf net and stitched again from the run with the latest clock arrival to
the earliest. A shift step from a later clock to an earlier one needs no hold
buffer, so only steps inside a leaf and the step from the scan input can need
one. Each ``scan_out`` is driven through an AND gate with ``scan_mode`` and a
port buffer, so in functional mode the scan outputs are constant.

The functional constraints hold ``scan_en``, ``scan_mode`` and the scan inputs
low by case analysis. The flow lifts that case analysis while it buffers ports
and repairs, so the scan nets are buffered like others, and after the
functional repair it repairs hold once more with the shift constraints. The
flow's own repair after global routing times the functional mode, with the
scan controls held, so the route gate repairs slew again with them free, at a
margin of 30%: in run route-7 the scan-enable pins already read 343.8 ps at
global route and 391.8 ps extracted, and near the 320 ps limit the extracted
slews read up to 1.34 times the global-route estimate, while no pin estimated
under 224 ps read over 300.8 ps.

Cell list and threshold voltages
--------------------------------

The cell-list script makes a run-time copy of the installed kit without the
removed cells, and the flow reads only that copy. The removed cells, in all Vt
flavours, are all fractional drive strengths other than fillers (such as xp33,
xp5, x1p5 and x6p67), all AO, OA, AOI and OAI cells with a three-input term,
and ``DFFASRHQNx1``. The half adder and the HB hold buffers are among them. A
check after synthesis and after each later stage, ECOs included, lists any
removed master in the netlist and fails.

LVT is the primary flavour and RVT serves paths with slack. SLVT is used only
where repair needs it and is held to 35% of instances, counted by the project's
script.
