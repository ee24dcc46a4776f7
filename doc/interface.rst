Multihull-DPC interface
=======================

This document gives what is seen at the ports of ``multihull_dpc`` and in its
registers, fully enough to build a testbench from. Behaviour that is not
visible at a port is described in the specification.

Ports
-----

Every AXI, video and event output is driven from a register, and every AXI and
video input goes straight to a register, except ``axi_rid``, which passes the
stray-beat check (a few gates) on its way to its register. ``axi_arvalid`` and ``axi_rready`` are
gated after their register with the ``core_rst_n`` pin, and ``vid_de`` with
the ``pix_rst_n`` pin, so they fall in the cycle in which the reset is
asserted.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``pix_clk``
     - in
     - 1
     -
     - pixel clock, 350 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low; also ARESETn of the AXI port
   * - ``pix_rst_n``
     - in
     - 1
     - async
     - pixel reset, active low
   * - ``cfg_ring_base``
     - in
     - [39:12]
     - static
     - ring base address, held stable while ``core_rst_n`` is high
   * - ``cfg_ring_size``
     - in
     - 4
     - static
     - ring length is 2^``cfg_ring_size`` slots
   * - ``axi_ar*``
     - out/in
     -
     - core
     - AXI4 read address channel: ``arvalid``, ``arready`` (in), ``arid[3:0]``,
       ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``,
       ``arcache[3:0]``, ``arprot[2:0]``
   * - ``axi_r*``
     - in/out
     -
     - core
     - AXI4 read data channel: ``rvalid``, ``rready`` (out), ``rid[3:0]``,
       ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``
   * - ``vid_data``
     - out
     - 60
     - pix
     - two pixels a cycle, RGB 10:10:10 with red in bits 29:20 of each
       30-bit pixel, green in 19:10 and blue in 9:0; ``[29:0]`` is the left
       pixel
   * - ``vid_de``
     - out
     - 1
     - pix
     - data enable
   * - ``vid_hsync``, ``vid_vsync``
     - out
     - 1
     - pix
     - syncs, active high
   * - ``vid_psr_active``
     - out
     - 1
     - pix
     - the panel is in self-refresh
   * - ``vid_su_active``
     - out
     - 1
     - pix
     - the current frame is a selective update
   * - ``vid_su_first``, ``vid_su_last``
     - out
     - 12
     - pix
     - first and last line of the selective update
   * - ``vid_link_ready``
     - in
     - 1
     - pix
     - the link can carry video; low holds the timing generator in vblank
   * - ``evt_host_irq``, ``evt_dmc_irq``
     - out
     - 1
     - core
     - interrupt to the host and to the display microcontroller
   * - ``evt_host_prio``, ``evt_dmc_prio``
     - out
     - 8
     - core
     - highest pending priority of that target
   * - ``evt_host_src``, ``evt_dmc_src``
     - out
     - 4
     - core
     - source number of that priority
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in/out
     - 40
     -
     - scan chain ends

AXI read master
---------------

Every request is an incrementing burst (``arburst`` 1) of 32-byte beats
(``arsize`` 5), with ``arcache`` 3 (normal, non-cacheable, bufferable) and
``arprot`` 0.

.. list-table::
   :header-rows: 1

   * - Requester
     - ``arid``
     - ``arlen``
     - Alignment
   * - plane fetcher *p* (0 primary, ``PLANES - 1`` cursor)
     - *p*
     - 1 (two beats, 64 bytes)
     - 64 bytes
   * - ring reader
     - 8
     - 0 (one beat)
     - 32 bytes

The fetchers and the ring reader share the address channel, and requests are
granted one burst at a time in a rotating order: fetcher 0 to fetcher
``PLANES - 1``, then the ring reader, then fetcher 0 again. Each grant goes to
the first waiting requester after the one granted last. A waiting requester is
therefore granted before any other requester is granted twice, and the ring
reader waits behind at most ``PLANES`` bursts. After a core reset the order
starts at fetcher 0. Once ``axi_arvalid`` is high it stays high, with the
request unchanged, until ``axi_arready`` is seen. It is then low for at least
one cycle, so the channel carries at most one request every two core cycles.

Beats of different IDs may arrive interleaved and in any order between IDs.
Beats of one ID must arrive in request order, as AXI4 requires. A beat is
accepted at the core edge at which ``axi_rvalid`` and ``axi_rready`` are both
high, and the block accepts every beat that arrives while ``axi_rready`` is
high. Accepted beats of all IDs wait in one queue in arrival order, and each is
handed to the requester that its ``rid`` names. A fetcher counts a burst as
returned at its ``rlast`` beat, and the ring reader ignores ``rlast``. When
the beat at the head of the queue is for a fetcher whose staging already holds
two beats, the beats of every ID wait behind it and ``axi_rready`` falls at
the next core edge. ``axi_rready`` is registered, and the two-entry input
buffer holds every beat accepted before it falls.

A beat with ``rresp`` of SLVERR or DECERR adds one occurrence of the AXI-error
event (source 7) at the second core edge after it is accepted, whatever its
ID, and also when it belongs to an abandoned frame. A stray beat (below) adds
one at the same edge, and a stray beat with an error response adds one, not
two. The block accepts at most one beat at a core edge, so the read channel
never adds two occurrences at one edge. A fetcher uses the data of a live beat
with an error response as it is. A ring slot with an error response is not
executed and is read again like an empty slot.

A fetcher keeps at most 96 bursts of the current frame outstanding (its buffer
space), and up to 128 in all while bursts of an abandoned frame are still
returning. The ring reader keeps one. There is no limit on the read latency.
The design keeps two pixels a cycle with latencies up to 500 core cycles.

Stray beats
~~~~~~~~~~~

A beat is live when a burst of its ID is outstanding, and otherwise it is
stray. A burst is outstanding from the core edge after its AR handshake, which
is the first edge at which AXI allows its data, until its last beat is
accepted. The last beat of a fetcher's burst is its ``rlast`` beat, and the
single beat of a ring read is its last whatever its ``rlast``. Counting from
the last core reset, a beat accepted at core edge *E* is therefore live when
more requests of its ID completed the AR handshake before *E* than live last
beats of that ID were accepted before *E*. Bursts of an abandoned frame (after
a composition flush or a pixel reset) stay outstanding until their last beat,
so their beats are live. They are dropped by the fetcher and add no occurrence
unless they carry an error response. A beat of an ID that the block never
issues (3 to 7 and 9 to 15 at ``PLANES`` = 3) is always stray.

A stray beat is accepted and dropped. No requester sees it, so the state of
every fetcher and of the ring reader is unchanged, and it adds one occurrence
of the AXI-error event at the second core edge after it is accepted. It never
makes ``axi_rready`` fall, and the display pipe keeps running through any
number of stray beats.

.. list-table:: Read beats that break AXI
   :header-rows: 1

   * - Case
     - Outcome
   * - Stray beat while ``axi_rready`` is high
     - The beat is accepted at that edge and dropped, and the occurrence is
       added at the second core edge after it.
   * - Stray beat with ``rresp`` of SLVERR or DECERR
     - One occurrence, at the same edge as for any stray beat.
   * - Stray beat offered while ``axi_rready`` is low
     - The beat is not accepted until ``axi_rready`` is high, and it is judged
       at the edge at which it is accepted. If a burst of its ID is
       outstanding at that edge, because a request has completed the AR
       handshake meanwhile, the beat is live and is taken as that burst's
       data.
   * - Stray beat behind a stalled head
     - The beat is accepted and queued like any other while ``axi_rready`` is
       still high. When it reaches the head it leaves in its first cycle
       there, without stalling, and the beats behind it go on. Its occurrence
       is added at the second core edge after it was accepted, not when it
       leaves.
   * - Beat offered in the first cycle after ``core_rst_n`` is released
     - ``axi_rready`` is low, so the beat is not accepted. Counting as edge 1
       the first core edge that samples ``core_rst_n`` high, ``axi_rready``
       rises at edge 3 and the beat is accepted at edge 4 at the earliest. No
       burst is outstanding then, because the ring reader's first request
       raises ``axi_arvalid`` at edge 5 and the planes are disabled, so the
       beat is stray whatever its ID and its occurrence is added at edge 6. A
       release too close to edge 1 for the synchroniser's setup time moves
       each of these edges one later.
   * - Beat accepted at or before the AR handshake of a request of its ID
     - That request's burst is not yet outstanding, so the beat is stray
       unless an earlier burst of its ID is outstanding.
   * - Extra beat on an ID with a burst outstanding
     - The block cannot tell it from that burst's data, and it is taken as
       data.

Command ring
------------

The ring is ``2^cfg_ring_size`` slots of 32 bytes starting at
``{cfg_ring_base, 12'h000}``. Bytes are little-endian in ``rdata``: byte *n*
of a slot is ``rdata[8n+7:8n]``, and multi-byte fields are little-endian.

The reader starts at slot 0 with expected phase 1 after ``core_rst_n`` is
released. It reads the slot at its read pointer as one beat. A slot whose
phase bit (byte 1, bit 0) differs from the expected phase is empty and is read
again 256 cycles later. A slot with the expected phase is executed and the read
pointer advances. The expected phase inverts each time the pointer wraps to
slot 0. Software therefore writes phase 1 on its first lap, 0 on its second,
and so on, and must never overwrite a slot that the reader has not passed.

A slot is read as one beat, so software must make its other bytes visible to
the read no later than its phase bit, for example by writing the whole slot in
one 32-byte transfer. The read pointer cannot be read, but the reader has
passed a FLIP and every slot before it once that flip has been taken.

``cfg_ring_base`` and ``cfg_ring_size`` are used for every slot, so they may
change only while ``core_rst_n`` is low. A new location is read from slot 0
with phase 1 when the reset is released.

.. list-table:: Packets
   :header-rows: 1

   * - Opcode (byte 0)
     - Packet
     - Fields (byte offsets)
   * - 0x00
     - NOP
     - none
   * - 0x01
     - PLANE
     - 2: plane index; 3 bit 0: enable; 4-8: base address (bits 5:0 ignored);
       10-11: stride in bytes (bits 5:0 ignored); 12-13: x; 14-15: y;
       16-17: width; 18-19: height (pixels and lines, 12 bits used); 20: plane
       alpha
   * - 0x02
     - DAMAGE
     - 2: rectangle count, 1 to 4; rectangle *r* at 4 + 4\ *r*: top line
       (16 bits), then bottom line (16 bits), both inclusive
   * - 0x03
     - TIMING
     - 16-bit fields: 2 ``hactive``, 4 ``htotal``, 6 ``hsync_start``,
       8 ``hsync_width``, 10 ``vactive``, 12 ``vtotal_min``, 14 ``vtotal_max``,
       16 ``vsync_start``, 18 ``vsync_width``, 20 ``vrr_lead``,
       22 ``psr_frames``. Only the low bits are used: 12 of ``hactive``,
       ``htotal``, ``hsync_start``, ``hsync_width`` and ``vactive``, 13 of
       ``vtotal_min``, ``vtotal_max``, ``vsync_start`` and ``vsync_width``,
       and 8 of ``vrr_lead`` and ``psr_frames``
   * - 0x04
     - EVENT
     - 2: source; 3: priority; 4 bit 0: target (0 host, 1 DMC)
   * - 0x05
     - EVENT_CLEAR
     - 2-3: mask of sources 0 to 11, each of which loses one occurrence
       (bits 12 to 15 are ignored)
   * - 0x06
     - FLIP
     - none

Any other opcode raises the ring-error event and the slot is skipped. A PLANE
packet with a plane index of ``PLANES`` or more, an EVENT packet with a source
of 12 or more, and a DAMAGE packet with a count of 0 or more than 4 are handled
the same way.

A packet takes effect at the third core edge after its beat is accepted. It
takes effect later when beats ahead of it in the input buffer are waiting, and
when it is held under the order rules below. A DAMAGE packet writes one
rectangle at that edge and one at each edge after it. A FLIP completes at the
edge at which it takes effect, and edge counts below for a packet start from
that edge.

PLANE and DAMAGE write the shadow set. The damage list of the shadow set is
emptied when a flip is taken. A DAMAGE packet that would take the list beyond
16 rectangles marks the shadow set as overflowed; the rectangles beyond 16 are
dropped. TIMING loads the timing set and asks the timing generator to take it.
FLIP sets flip-pending.

Order rules
~~~~~~~~~~~

- While no flip is pending, packets take effect in ring order, one at a time.
- While a flip is pending, the reader goes on. EVENT, EVENT_CLEAR and NOP take
  effect as they are read, and a malformed packet is skipped with the
  ring-error event. The first PLANE, DAMAGE, TIMING or FLIP packet is held,
  and the reader stops until the flip is taken. The held packet takes effect
  at the core edge after the active set has loaded, so it belongs to the next
  frame. Software that needs an event cleared promptly writes EVENT_CLEAR
  ahead of the next frame's packets.
- PLANE and DAMAGE change only the shadow set, never the frame that is being
  composed or shown.
- TIMING sets ``psr_frames`` for the start decisions made from the second
  core edge after it takes effect. Its other fields apply from the vblank
  start at which the timing generator takes the set (see Video output).
- A TIMING packet read while the timing generator has not yet taken the
  previous one waits until it has. Packets behind it wait too. With the
  compositor idle at the vblank start of that take, the waiting packet takes
  effect at the fourth or fifth core edge after the vblank-start edge, or at
  the core edge after the active set loads when a flip is also pending at
  that vblank start.
- A FLIP is taken by the start decision that is open when it completes, or
  else by the next one (see Video output). A flip is never split: every
  plane's shadow set and the damage list move to the active set in one core
  cycle.

Configuration
-------------

There are no host-visible registers. The sets below are written by packets and
are given here with their reset values.

.. list-table:: Plane set, one for each plane
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Meaning
   * - enable
     - 1
     - 0
     - the plane is shown
   * - base
     - [39:6]
     - 0
     - address of the first pixel of the plane's top line
   * - stride
     - [15:6]
     - 0
     - bytes from one line to the next
   * - x, y
     - 12 each
     - 0
     - screen position of the plane's top left pixel
   * - width, height
     - 12 each
     - 0
     - size in pixels and lines; 0 shows nothing
   * - alpha
     - 8
     - 0
     - plane alpha, 255 is opaque

.. list-table:: Timing set
   :header-rows: 1

   * - Field
     - Reset
     - Meaning
   * - ``hactive``
     - 1440
     - active pixel-clock cycles a line (two pixels each), at most 1,536
   * - ``htotal``
     - 1520
     - pixel-clock cycles a line
   * - ``hsync_start``, ``hsync_width``
     - 1464, 32
     - ``vid_hsync`` is high for these cycles of each line
   * - ``vactive``
     - 1800
     - active lines
   * - ``vtotal_min``, ``vtotal_max``
     - 1918, 4797
     - shortest and longest frame in lines (120 Hz and 48 Hz)
   * - ``vsync_start``, ``vsync_width``
     - 1803, 5
     - ``vid_vsync`` is high on these lines
   * - ``vrr_lead``
     - 8
     - lines from the start answer to active video
   * - ``psr_frames``
     - 4
     - repeated frames in a row before self-refresh; 0 never enters it

Software must keep ``1 <= vrr_lead < vtotal_max - vactive``,
``vtotal_min <= vtotal_max`` and ``hactive < htotal``.

Pixels
------

A pixel in memory is 32 bits of premultiplied ARGB2101010: bits 31:30 are the
alpha *a* (0 to 3, meaning *a*/3), 29:20 red, 19:10 green and 9:0 blue. Pixels
of a line are stored from left to right at increasing addresses. ``base`` and
``stride`` must be multiples of 64 bytes. A plane line is fetched in whole
64-byte bursts, so up to 15 pixels past its width are read and ignored. A
line of a plane that runs past the right edge of the screen is fetched up to
the last burst that holds a pixel on the screen.

The primary plane (plane 0) is the base of the composition. Its colour is taken
as stored, its alpha and plane alpha are ignored, and the screen is black where
it is disabled or does not reach. Each further plane *k* is blended over the
result of the planes below it, per component *c*:

.. code-block:: text

   div255(v)  = (t + (t >> 8)) >> 8,    t = v + 128
   div1023(v) = (t + (t >> 10)) >> 10,  t = v + 512

   ea   = div255(85 * a * pa)           0..255
   w    = 1023 - (ea * 4 + (ea >> 6))   0..1023
   out  = min(1023, div255(src * pa) + div1023(dst * w))

where ``src`` is the plane's stored component, ``pa`` its plane alpha, ``a``
the pixel's alpha and ``dst`` the component below. Where the plane is disabled
or the pixel lies outside it, the stage passes ``dst`` unchanged. The result is
bit-exact with the reference model.

Video output
------------

The timing generator counts pixel-clock cycles *h* from 0 to ``htotal - 1`` and
lines *v* from 0 to the frame's total minus 1. Lines 0 to ``vactive - 1`` are
active. ``vid_de`` is high for *h* < ``hactive`` on active lines that carry
video, with one pixel pair a cycle from left to right. Outputs change two cycles
after the counters, all together.

Vblank starts at *v* = ``vactive``, *h* = 0, and the pix_clk edge at which the
counters reach it is called the vblank-start edge. The generator sends its
start request at the edge at which *v* reaches ``vtotal_max - vrr_lead``,
called the request edge.

Each vblank start opens one start decision in the core for the next frame. The
decision takes a flip that is pending at vblank start or that completes while
the decision is open, and it closes at that take or at the start request. A
FLIP that completes after the decision has closed waits for the next vblank
start. While the decision is open, the start request meets a flip as follows.

.. list-table::
   :header-rows: 1

   * - FLIP completes
     - Outcome
   * - no later than the second core edge after the request edge
     - flip taken (flip-taken event), and the next frame shows the new set
   * - at the third or fourth core edge after the request edge
     - either outcome, and the order is free
   * - at the fifth core edge after the request edge or later, or not at all
     - repeat (frame-repeated event) or self-refresh, with the active set
       unchanged, and the flip waits for the next vblank start

A flip pending when vblank start is sampled loads the active set at the fourth
or fifth core edge after the vblank-start edge. A flip that completes later
loads it at the second core edge after it completes. The vblank start is
therefore no boundary for a flip, since one that completes in the cycles around
it is taken for the next frame and only its loading edge moves. Both hold while
the compositor is idle at vblank start, as it is unless the previous frame
underflowed. Otherwise the frame in progress is abandoned first and the load is
later, but still whole. No word composed for the abandoned frame, or for any
frame after its own vblank start, reaches ``vid_data`` (see Underflow).

The frame after a self-refresh decision is not counted as a repeat and raises
no frame-repeated event. The count of repeats in a row is cleared by a flip and
by every underflow and line-late event, so the panel enters self-refresh only
after ``psr_frames`` repeated frames have been sent with no pixel missing. An
underflow in the last frame before the decision always reaches the core before
the decision, because it is raised during active video and the decision comes
no earlier than vblank start.
The frame after the decision starts (*v* = 0) at the later of ``vrr_lead``
lines after the generator sees the answer and ``vtotal_min`` lines after the
previous frame's start, so no frame is shorter than ``vtotal_min`` lines. A
repeat gives a frame of ``vtotal_max`` lines.

After ``psr_frames`` repeats in a row the next frame is not sent: the
self-refresh-entry event is raised, ``vid_psr_active`` rises at the start of
that frame, ``vid_de`` stays low and the compositor stops. The generator goes
on counting frames of ``vtotal_max`` lines. A flip taken in self-refresh
produces one selective-update frame (self-refresh-exit event): from its line 0
``vid_su_active`` is high and ``vid_su_first`` and ``vid_su_last`` give the
damaged band, ``vid_de`` is high only on lines of the band, and
``vid_psr_active`` stays high. At the next vblank start both fall, the
selective-update-done event is raised, and normal refresh resumes.

The decision to enter self-refresh is made at the start request, like a
repeat, so a flip meets it as in the table above. A flip taken at that decision
keeps the panel out of self-refresh. A flip that completes after it finds the
decision made. The self-refresh-entry event is raised, the next frame is not
sent (``vid_psr_active`` high, ``vid_de`` low), and the flip is taken at the
following vblank start as a selective update.

The damaged band runs from the lowest top line to the highest bottom line of
the active damage list, clipped to ``vactive - 1``. With no rectangle, or after
an overflow, the band is the whole screen and an overflow raises the
damage-overflow event at the take. The band is also the whole screen when the
lowest top line is greater than the highest bottom line.

``vid_link_ready`` low holds the generator at vblank start, without counting,
with the syncs low. The generator samples it, after four flops, at the end of
the last active line of each frame, so a fall while it counts takes effect
there and a frame that has started is sent whole. While it is held, a TIMING
request is taken at once. When it rises, counting resumes from vblank start,
which raises the vblank-start event. Counting as edge 1 the first ``pix_clk``
edge that samples a new level of ``vid_link_ready``, the generator acts on
that level from edge 5. A rise while it is held makes edge 5 the vblank-start
edge, and a fall while it counts holds it at the first vblank-start edge that
comes at edge 5 or later. After either reset the generator is held
in the same way for at least four pixel clocks and until ``vid_link_ready`` is
high. If the link is already up when a reset ends, the first frame runs on the
timing set in force (the reset set after either reset) and a new set is taken
at its vblank start, so software keeps the link down until the TIMING packet
has been taken.

A TIMING packet that takes effect while the generator counts is taken at a
later vblank start (timing-taken event) and applies from that line on. It is
taken at the first vblank start whose vblank-start edge comes 16 or more core
cycles after the packet takes effect. At a vblank start closer than that it may
be taken or left for the next one, and the order is free. The generator and
the core switch to the new set at the same vblank start either way.

Underflow
~~~~~~~~~

When a pixel pair is due and the pixel FIFO is empty, black is sent and the
underflow event is raised. The generator then drops FIFO words until it finds
the first word of its next line (by the line number modulo 4 that each line's
first word carries), waits for that line's first active cycle, and drops any
line that arrives after its own first cycle has passed (line-late event). At
every vblank start, and again when the start answer for the next frame arrives,
it drops words up to the first word of the frame answered last. The first word
of a frame carries the frame's number, so the words that a late or abandoned
frame left in the FIFO are dropped and never open a later frame. Because
words carry the line number modulo 4, a compositor more than three lines late
can be shown four lines off until the next vblank start. While the generator
realigns, the underflow event is raised only at a line start that finds the
FIFO empty, so at most once a line.

Events
------

.. list-table::
   :header-rows: 1

   * - Source
     - Event
     - Raised when
   * - 0
     - flip taken
     - a flip moves the shadow set to the active set
   * - 1
     - vblank start
     - the generator reaches vblank start
   * - 2
     - frame repeated
     - a start decision is a repeat
   * - 3
     - self-refresh entry
     - a start decision sends the panel to self-refresh
   * - 4
     - self-refresh exit
     - a flip is taken in self-refresh
   * - 5
     - selective update done
     - the selective-update frame ends
   * - 6
     - FIFO underflow
     - a pair is due and the FIFO is empty
   * - 7
     - AXI error
     - a read response is SLVERR or DECERR, or a stray beat is accepted
   * - 8
     - ring error
     - a slot has an unknown opcode or a field out of range
   * - 9
     - damage overflow
     - a flip is taken with more than 16 rectangles
   * - 10
     - timing taken
     - the generator takes a TIMING set
   * - 11
     - line late
     - a line's first word arrives after its first active cycle

Each source has an occurrence count of 0 to 3, an 8-bit priority and a
target, all reset to 0. A source is pending while its count is not 0. An event
adds one occurrence whatever its priority, and an occurrence that finds the
count at 3 is lost. EVENT sets a source's priority and target and leaves its
count. EVENT_CLEAR removes one occurrence from each source in its mask that has
one. An occurrence and a clear of one source at the same core edge give the
counts below, and at different edges they apply in turn.

.. list-table::
   :header-rows: 1

   * - Count before
     - Occurrence alone
     - Clear alone
     - Both at one edge
   * - 0
     - 1
     - 0
     - 1
   * - 1
     - 2
     - 0
     - 1
   * - 2
     - 3
     - 1
     - 2
   * - 3
     - 3
     - 2
     - 3

A clear counts at the edge at which it takes effect (see Command ring).

For each target, ``prio`` is the highest priority among its pending sources
with a non-zero priority, ``src`` is that source's number (the lower number on a
tie), and ``irq`` is high while ``prio`` is non-zero. With nothing pending,
``prio`` and ``src`` are 0. The two targets are arbitrated independently, and a
source counts only at its own target. Apart from the time after a clear, the
outputs set at each core edge give the arbitration of the counts, priorities
and targets as they stood four edges before, so no output mixes two settings,
and occurrences counted at one edge appear together. A source that wins while
``irq`` is already high changes ``prio`` and ``src`` without a new rising edge
on ``irq``. The flip-taken (0), self-refresh-exit (4) and damage-overflow (9)
occurrences of one take are counted together at the core edge after the active
set loads, and the vblank-start (1) and timing-taken (10) occurrences of one
vblank start are counted together too. While the compositor is idle, the
frame-repeated (2) and self-refresh-entry (3) occurrences are counted at the
fifth, sixth or seventh core edge after the request edge.

An EVENT_CLEAR whose mask names a source aimed at a target, pending or not,
sets that target's ``irq``, ``prio`` and ``src`` to 0 at the edge at which it
takes effect and for the three edges after it. From the fourth edge after it
they show the arbitration again, of the counts after the clear. A further
clear in that time starts the four edges again. A source with occurrences left
therefore raises ``irq`` again, and an edge-triggered interrupt controller
sees each occurrence that the software has not yet cleared. A host that waits
for a second flip after clearing the first one's event is woken by that second
occurrence even when its EVENT_CLEAR is read after the flip.

Vblank start (1) and timing taken (10) reach the core with the vblank-start
toggle. The other pixel-domain events (5, 6, 11) cross by toggle synchronisers
of their own. All reach the pending bits within eight core cycles of their
pix_clk edge. A clear that takes effect in that time can fall on either side of
such an occurrence, and the order is free. A count of 0 then ends at 0 or 1,
and a count of 3 at 2 or 3.

Resets
------

Both resets are asynchronous at the pins and synchronised into their own
domain by two flops. Each must be held low for at least three cycles of its own
clock, so that the gated outputs stay low until the synchronised reset takes
over. A core reset is held internally until the pixel side has been seen in
reset, so a short core reset always resets both sides of every crossing. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What is seen
   * - ``core_rst_n`` alone
     - ``axi_arvalid`` and ``axi_rready`` fall at once. Every set returns to its
       reset value, pending events are cleared, event outputs are 0 within four
       cycles of the reset's release, and the ring reader restarts at slot 0
       with phase 1. No AXI transfer is outstanding afterwards. The pixel side
       drops its FIFO contents, sends no video (``vid_de`` low) and holds in
       vblank until the core answers a start request.
   * - ``pix_rst_n`` alone
     - ``vid_de`` falls at once, the syncs, ``vid_psr_active`` and
       ``vid_su_active`` are low. The core abandons the frame in progress and
       flushes its side of the FIFO, keeping its configuration and ring
       position. Reads in flight are still accepted on the read channel and
       their data is dropped. When the reset ends it sends the timing set
       again and the generator starts from vblank start once
       ``vid_link_ready`` is high. The timing-taken event is raised for that
       take only if the generator had not taken the set before the reset.
       This holds whatever the phase of the release against either clock.
       A flip that is pending or being taken when the reset arrives is shown
       from the first frame after it. Self-refresh ends, so that frame is
       sent whole and the count of repeats starts again from 0.

A core reset also resets the pixel side, so resets of both domains that
overlap give the outcome of a core reset. The first AXI request after
``core_rst_n`` is released comes no earlier than the third core cycle. A
TIMING packet in the first slot is taken like any other.

With ``vid_link_ready`` high, the first ``vid_hsync`` rise after a reset comes
at a fixed time. After a pixel reset alone it comes on pixel-clock edge
``hsync_start`` + 12, counting as edge 1 the first edge that samples
``pix_rst_n`` high (edge 1,476 with the reset timing set). After a core reset
of three cycles, the generator leaves its hold 35.7 to 42.6 ns after
``core_rst_n`` falls, and after a longer one at the later of that and 27.7 to
31.6 ns after it rises. ``vid_hsync`` rises ``hsync_start`` + 2 pixel clocks
after the hold ends. The specification derives these figures (Timing
generator and Resets).
