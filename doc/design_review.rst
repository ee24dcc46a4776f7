Multihull-DPC design review
===========================

The plan in Multihull-DPC specification was reviewed against the requirements
before design work, by working concrete cases through it step by step and
recomputing its budgets. Each fault below was shown with a failing case, and
the plan carries all the fixes. The review worked the plan at four planes, and
the first synthesis later set ``PLANES`` to 3. Testbench runs are named by
their arguments in ``design.json``.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A flip and a repeat met in the same stretch. The core answered a repeat
       at the start request, and a FLIP completing one cycle later was taken at
       once while lines 0 and 1 of the repeat were already composed. The frame
       was split and started after ``vtotal_max``. In the opposite order a new
       frame was counted as a repeat and a stale answer was left for the next
       vblank.
     - high
     - One start decision for each frame, closed by the first of a flip
       pending at the vblank-start sample, a flip in the stretch, or the start
       request. Flip-pending is not sampled again until the next vblank start.
       Request and answer carry a one-bit frame number, and only a closed
       repeat counts toward ``psr_frames``.
     - ``+test=flip_request +seed=7``, with a FLIP landing at each core edge
       from nine before to nine after the start request, and one line after
       a repeat. Each frame must show one set whole and last no more than
       ``vtotal_max`` lines, and no flip may be taken where an earlier one
       waited. ``+test=vrr +seed=5`` adds flips at lines 0, 6 and 11 of the
       stretch, and ``+test=self_refresh +seed=13`` checks that only repeats
       count toward ``psr_frames``.
   * - R2
     - The six-cycle flip window held only in the best case. A toggle arriving
       late in the core period, as a 1.0 ns crossing bound allows, was
       captured by the first synchroniser flop at the third core edge, and the
       active registers loaded at the seventh.
     - high
     - The decision is replicated into the load-enable registers, which sample
       the edge and flip-pending directly, and a stage is removed. The vblank
       toggle has a ``set_max_delay`` of 0.5 ns and is placed beside its
       synchroniser. The worst case is the fifth edge.
     - ``+test=flip_vblank +seed=11``, with a FLIP completing at each core
       edge from three before to nine after the vblank-start edge. Each frame
       must show one set whole. The phase of the vblank-start edge against
       ``core_clk`` changes from flip to flip because the two periods are
       incommensurate, and the run prints it. Unlike the review's case, no
       synchroniser delay is injected and the load edge is not measured.
       The 0.5 ns bound is met in the sign-off timing of run route-5 at SS,
       TT and FF.
   * - R3
     - An EVENT_CLEAR waited behind a pending FLIP. With one frame queued
       ahead, a clear written after it was read only at the next vblank, 8.3 to
       20.8 ms later. The interrupt stayed high, and a second event of the same
       source merged with the first.
     - high
     - The ring reader reads on past a pending flip, executes EVENT,
       EVENT_CLEAR and NOP as they are read, and holds the first PLANE,
       DAMAGE, TIMING or FLIP until the take. Multihull-DPC interface, section
       Command ring, gives the order rule for software.
     - ``+test=events +seed=19``, with one frame queued ahead and an
       EVENT_CLEAR behind it. The run fails if the clear has not been executed
       before the next vblank start. Every run also fails if the reader goes
       on past a packet held behind a pending flip.
   * - R4
     - A flip that became pending early in vblank started the next frame
       ``vrr_lead`` lines later, so a frame could be 1,808 lines long
       (127 Hz), faster than 120 Hz.
     - high
     - Active video starts at the later of ``vrr_lead`` lines after the answer
       and ``vtotal_min - vactive`` lines after vblank start, enforced by the
       timing generator.
     - ``+test=vrr +seed=5``, on a small panel timing (8 active lines,
       ``vtotal_min`` 14, ``vtotal_max`` 24, ``vrr_lead`` 4), with flips ahead
       of vblank, at lines 0, 6 and 11 of the stretch and after two repeats.
       Every run checks each frame against ``vtotal_min``, ``vrr_lead`` after
       the answer and ``vtotal_max``. The review's case used lines 0, 10 and
       117 of the panel timing.
   * - R5
     - Underflow recovery could not tell lines apart. After a stall of 1.5
       lines, resuming at the next first-of-line mark either shifted all later
       lines by 900 pairs or showed line 501 as line 502, and the error carried
       into the next frame.
     - high
     - FIFO words carry a first-of-frame mark, a first-of-line mark and the
       line number modulo 4. After an underflow the generator drops words up to
       the first word of its next line, holds it until that line starts, drops
       late lines, and at each vblank start drops words up to the first-of-frame
       mark.
     - ``+test=underflow +seed=17``, on a 16-line panel timing, with a
       1.5-line starvation in mid-frame, a short stall, a stall over the last
       line and an overlay whose data comes 6,000 cycles late.
       ``+test=narrow +seed=31`` makes a whole frame's data 1,000 cycles late.
       A line shown after an underflow must be its own line, or four lines off
       under the modulo-4 limit, and the next frames must be whole. After the
       1.5-line starvation no later line of that frame was shown, so that part
       of the review's case rests on the short stall. The review's case
       stalled over line 1,799.
   * - R6
     - A reset of one domain alone left the toggle synchronisers and FIFO
       pointers out of step. A pixel reset after an odd number of frames faked
       a vblank start and events, and a core reset made the Gray write pointer
       jump by several bits, so stale FIFO words reached the panel.
     - medium
     - Each domain synchronises the reset of the other, and both halves of
       each crossing stay in reset until three cycles after both resets end,
       with the receivers reloading their reference. The FIFO write pointer
       restarts only after the pixel side has acknowledged the flush. The core
       sends the timing set again after a pixel reset.
     - ``+test=resets +seed=23``, with core resets of 30 and 3 cycles and
       pixel resets of 34, 41 and 3 cycles, alone, in mid-traffic, after one
       or two flips and at several phases of the other clock. The memory model
       offers ARREADY from the first cycle after a core reset, and the link
       rises 64 pixel clocks after a pixel reset. No false event, no stale
       video and no request in the first two cycles may appear.
   * - R7
     - The SRAM clock skew had the wrong sign. With the SRAM clocks 40 ps
       late, each of about 1,860 SRAM inputs needed 98 ps of clock-to-output
       and wire at FF against about 45 ps available. That meant 3,700 to 5,600
       BUFx2 hold cells, since the HB cells are removed.
     - medium
     - The SRAM clock pins are balanced 40 to 60 ps early at SS (about 30 ps
       at FF), and the read paths gain the time.
     - Run record First full pass: after the tree of run route-5 the 16
       core_clk macro clock pins lie 42.3 to 53.2 ps ahead of the register
       mean at SS and 19.3 to 37.4 ps at FF, and timing repair put no hold
       buffer on an SRAM input net. Hold at FF passes in sign-off.
   * - R8
     - The cell estimate did not support the planned ``PLANES``. The table
       summed to 48,800 rather than the stated 48,000, and it did not say
       which count is compared with the required 50,000.
     - medium
     - The estimate is recounted at 51,600 with the burst staging. The
       synthesised instance count is compared at the first synthesis, the
       planned 4 wins a tie, and the routed ``placed_cells`` is reported beside
       it.
     - Run record First synthesis and the plane count, with 47,844, 61,601
       and 75,135 synthesised cells for ``PLANES`` of 3, 4 and 5, so
       ``PLANES`` is 3. The routed ``placed_cells`` of run route-5 is
       55,994 beside 47,754 synthesised.
   * - R9
     - ``axi_arvalid`` stayed high for two to three cycles after
       ``core_rst_n`` fell, because the internal resets are synchronous. AXI
       requires a master to drive ARVALID low during reset.
     - medium
     - ``axi_arvalid`` and ``axi_rready`` are gated after their registers with
       the raw ``core_rst_n`` pin, and ``vid_de`` with ``pix_rst_n``, under a
       bounded delay.
     - ``+test=resets +seed=23``, with ``core_rst_n`` asserted while ARVALID
       is high, zero to two cycles after it rose. ARVALID and RREADY must be
       low in the same cycle. Every run checks both low for as long as the
       reset is held, and ``vid_de`` low while ``pix_rst_n`` is low.
   * - R10
     - The refill argument ignored read latency and lost half the port when
       two beats for one plane came back to back. At ``PLANES`` = 5 with four
       full-screen planes the blend stalled at any latency above about 64
       cycles.
     - medium
     - Requests are 2-beat bursts issued round-robin over the planes, each
       fetcher stages a whole burst, the read latency tolerance is stated as
       500 cycles, and the testbench memory model uses latencies of 100 to 500
       cycles with interleaved IDs.
     - ``+test=workload``, at a fixed latency of 500 cycles with two
       full-screen planes and the cursor, gave ``FIGURE pixels_per_cycle``
       2.000. The review's case of three full-screen planes and the cursor
       needs ``PLANES`` = 4, which the first synthesis did not choose, so it
       has not been run. The other runs draw latencies from 100 to 500 cycles
       and interleave beats of different IDs.
   * - Not taken
     - The 650 ps AXI output budget was held to leave only about 195 ps for
       clock insertion delay, so a tree of 300 ps would fail by about 110 ps.
     - none
     - No change. Sign-off counts port budgets from the mean clock arrival at
       the port registers and requires those registers within 30 ps of it, so
       insertion delay cancels. A separate shallow branch for the AXI outputs
       would break the 30 ps rule instead. The timing budgets of the
       specification state the reference.
     - Sign-off timing of run route-5: the port budgets are met, and the
       core_clk port registers lie within 25.1 ps of their clock's mean at
       every corner. The pix_clk port registers lie up to 48.2 ps from theirs,
       inside sign-off's bar of 5% of the period but outside the
       specification's 30 ps, and stand in the open items. In release 1.5
       (sign-off of run eco-15) they lie within 28.2 ps (``core_clk``) and
       11.6 ps (``pix_clk``) of their clock's mean at SS.

Second review
-------------

A second reading of the plan worked four more cases through it. Each is
entered below with the run that shows it on the design as built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pixel reset alone, released just after a ``pix_clk`` edge. If the
       core held its side for three cycles after seeing the reset pin
       released, it would toggle the timing request at about 6 ns while the
       pixel receivers stayed in reset until about 14 ns. The receiver would
       load the toggle as its reference, the timing set would never be taken
       and the panel would stay blank. A release just before an edge would
       pass, so a reset test could pass by phase.
     - high
     - None needed in the design. The core crossing reset follows the pixel
       crossing reset, not the pixel reset pin, so every core sender is
       released at least five core cycles after the pixel receivers. In the
       other direction the generator is held at vblank start for four pixel
       clocks after its crossing reset. The specification, section Resets,
       now states the rule for both directions.
     - ``+test=resets,reset_phase +seed=23``, with ``pix_rst_n`` released at ten
       phases across the ``pix_clk`` period and ``core_rst_n`` at five phases
       of ``core_clk``, in mid-traffic, with the first TIMING packet meeting
       the crossing resets. Video must resume with the right frame after
       every release. It passed on the design before and after the changes
       below. A copy of the RTL that does not send the timing set again makes
       it fail.
   * - S2
     - The host queued one frame ahead, so its EVENT_CLEAR for flip 1 stood
       behind frame 3's first PLANE packet and was read only after flip 2 had
       been taken. With one pending bit the late clear erased flip 2's event,
       which the host had never seen, and a host waiting for flip 2 before
       reusing a buffer waited forever.
     - high
     - Each source keeps an occurrence count of 0 to 3, and EVENT_CLEAR
       removes one occurrence. After a clear, the outputs of the target that
       owns the source read 0 for four cycles, so a remaining occurrence gives
       a new rising edge on ``irq``. Multihull-DPC interface, section Events.
     - ``+test=events,late_clear +seed=19``, with the ring holding FLIP, frame 2,
       FLIP, a frame-3 PLANE and then the EVENT_CLEAR. ``evt_host_irq`` must
       fall for exactly four cycles after the clear and rise again with source
       0, and a second clear must drop it. The run also checks saturation at 3.
       It failed on the design before the change and passes after it.
   * - S3
     - A memory stall near the bottom of a frame left the compositor two lines
       short with dozens of bursts outstanding when vblank started with a flip
       pending. If the active set loaded then, fetchers in mid-line would take
       new addresses and widths, and old beats would be counted as new pixels.
       A pixel reset that abandons a frame leaves the same beats in flight.
     - high
     - The decision abandons a busy frame first (``compose_flush``) and takes
       the flip only once the line sequencer is idle, and each fetcher keeps
       its count of outstanding bursts across the flush and drops that many
       returns. The words that the abandoned frame has already written stay in
       the pixel FIFO, so a frame's first word carries the number of the start
       answer it was composed for, and the timing generator takes a first word
       only for the frame answered last. Specification, sections Busy
       compositor and Underflow.
     - ``+test=underflow,late_frame,stray_abandoned,abandoned_first_word
       +seed=17``. In ``late_frame`` every read return is held near the bottom
       of a frame with 64 bursts outstanding and a flip pending at that vblank
       start that changes base addresses, widths, positions and enables, then
       the same with a pixel reset in mid-frame, and the next frame must be
       bit-exact with the model. A copy of the RTL that keeps one stale burst
       as pixels makes it fail. In ``abandoned_first_word`` a repeat is starved
       until its own vblank, its line 0 is composed after that vblank start,
       and a flip taken in the same vblank abandons it. The next frame must
       show only the new set or black, and no pair of the starved frame may
       appear after its vblank start. It failed on the design before the frame
       number was added (the starved frame's line 0 opened the next frame) and
       passes after it. ``abandoned_twice`` (same run) starves and composes
       late two frames in a row before the flip, for the one-bit number, and
       ``shortest_compose`` (``+test=narrow,stray_many,shortest_compose
       +seed=31``) checks that every frame opens with its own first pair on
       the shortest composition path. A copy whose generator ignores the
       number fails the first, and copies that delay the answer by nine or
       more pixel clocks fail the second.
   * - S4
     - The image was static and ``psr_frames`` was 2. A stall in the last
       repeated frame before entry sent black pixels, but only repeat
       decisions were counted, so the panel entered self-refresh holding the
       damaged frame until the next flip, possibly for minutes.
     - medium
     - The count of repeats in a row is also cleared by every underflow and
       line-late event, so self-refresh is entered only after ``psr_frames``
       repeated frames sent with no pixel missing. Multihull-DPC interface,
       section Video output.
     - ``+test=self_refresh,psr_underflow +seed=13``, with the memory stalled during the
       last repeat before entry. ``vid_psr_active`` must not rise at that
       decision, and must rise only after two further clean repeats. It failed
       on the design before the change and passes after it.

Power grid review
-----------------

The grid's derivation (specification, Power grid and IR drop) was reviewed by
working three concrete cases by hand and with a mesh model of the M8 and M9
straps: the worst macro, a row of cells far from any bump, and the bumps at the
die edge. The findings and the changes to the derivation are below. The
sign-off of run route-6 measures the drop of the built grid.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The spreading drop under a bump took the three strap sources as 5.4 µm
       in radius. Three sources of 1.7 µm, 5.4 µm apart, act as one of about
       3.6 µm, which gives 6.9 mV where the derivation gave 5.1 mV.
     - error
     - The derivation uses 3.6 µm and gives 6.9 mV.
     - mesh model of the review; ``ir`` in the sign-off of route-6
   * - G2
     - The worst macro, bank 1 of the partial-frame buffer, lies in the widest
       gap between VDD bump columns, and its south end is 39 µm from its bump,
       beyond the 28 µm domain of the formula, so the sum was no bound.
     - error
     - The derivation gives the macro's place and the mesh figure to its far
       end (6.9 to 8.0 mV), and a total of 8.4 to 9.9 mV against 14 mV.
     - ``ir`` in the sign-off of route-6
   * - G3
     - The drop along the M4 bars inside a macro, between stacks, was left
       out (0.17 to 0.58 mV).
     - omission
     - Added to the path table.
     - ``ir`` in the sign-off of route-6
   * - G4
     - The smaller macros carry more current for each stack (46 µA in a
       ``fakeram_256x64``, 70 µA in the FIFO macro), and the VSS path was not
       given.
     - omission
     - Both stated in the derivation; the analysis covers every macro on both
       nets.
     - ``ir`` in the sign-off of route-6, both nets
   * - G5
     - The west end of the core is 63 µm from the nearest VSS bump column.
       With the current spread evenly a mesh reads 11.1 mV there.
     - omission
     - Stated, with the floorplan's loads (only cells in the south-west,
       2.2 to 2.9 mV). A macro must not be placed there without a new check.
     - ``ir`` in the sign-off of route-6
   * - G6
     - The rule that no cell may draw much more than 100 µW fails at the
       worst grid point: 59 Ω times 143 µA adds 8.5 mV to 7.4 mV of grid drop.
     - error
     - The rule is tied to the local grid drop (about 110 µA at the worst
       point), and the drop is judged only after the clock tree.
     - per-instance power of the workload in the sign-off of route-6
   * - G7
     - The drop was judged at the typical corner only, and the kit gives no
       temperature coefficient. At SS the limit is 12.6 mV.
     - omission
     - Stated: sign-off judges at the typical corner, and a 20 to 30% rise in
       resistance would give about 11 mV on the worst macro. Not measured.
     - none
   * - G8
     - Electromigration is not judged: the FIFO macro's stacks carry 70 µA
       through one V5 cut.
     - omission
     - Stated. The kit gives no current limits, so nothing is checked.
     - none
   * - G9
     - The deck's KLayout run on a test layout flags every V7 under
       V7.M8.AUX.2, and a stock block has no V7.
     - note
     - The grid keeps V7 at each M7 and M8 crossing; the kit's DRC in
       sign-off decides.
     - ``drc`` in the sign-off of route-6
   * - G10
     - The bump columns are not on an exact 50 µm pitch (48.6 and 54 µm
       between VDD columns), and the M8 positions and the range of M9 straps
       were not given.
     - note
     - The M9 range is stated (k = 1 to 48); the bump positions are those of
       the integration notes.
     - none

Checked and found sound
-----------------------

The review also recomputed the following and found no fault:

- the pin count and the pin spacing on the north edge,
- the macro area, the core outline and the fit of the macro rows and the
  partial-frame buffer,
- the 350 ps AXI input path (about 250 ps of slack) and the SRAM read path,
- two pipeline cycles for each multiply,
- 1,112 beats a line,
- the panel timing at 120 and 48 Hz,
- the damage band with no rectangle and with more than sixteen,
- a set and a clear of one event in the same cycle.

Review of the stray-beat change
-------------------------------

Since release 1.2 the block drops and reports stray read beats. Before its RTL patch was
written, the change and its planned implementation were reviewed against the
requirements and the specification by working concrete cases through them
cycle by cycle: a stray beat beside a live burst of another ID, at each
requester, at the edge of a flush, at a full staging buffer, while
``axi_rready`` is low and after a core reset. The gate depths below come from
the read port synthesised alone with generic gates, and the buffer occupancy
from a random simulation of the released read port. The planned
implementation classified a beat in the capture register and masked it from
the requesters there, and counted a burst from the read port's acceptance of
its request.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A beat that arrives after the read port accepts a request but before
       the AR handshake was taken as live. With fetcher 1 idle, its request is
       accepted at edge Q, ``axi_arready`` is held low for five cycles and a
       beat of ID 1 with ``rlast`` low is accepted at Q + 2. The fetcher
       stores it, then also the two real beats, so its buffer runs one word
       ahead until the frame ends and no event is raised. The ring reader had
       the same hole.
     - medium
     - A burst counts only from the edge after its AR handshake. The request
       still offered on the address channel (``arvalid_q`` with its
       ``arid_q``) is subtracted from its requester's count. No register is
       added, because the classification moved one cycle earlier (E2).
     - ``stray_handshake`` in the ECO's bench (run ``+test=tall,ring_race,ring_location,short_burst,stray_handshake,stray_stalled +seed=29``):
       a beat of a fetcher's and of the ring reader's ID while its request
       waits for ``axi_arready``, and one at the handshake edge itself.
   * - E2
     - The classification sat in series with the read port's worst paths.
       As planned, the depth from the capture and entry registers grew from 9
       to 20 levels to the buffer load enables and from 5 to 17 levels to
       ``rsp_valid``, on paths that keep 22 to 25 ps of setup at SS in
       release 1.1 (``entry_valid[0]`` into the fetchers' staging registers).
     - high
     - The beat is classified before it is captured, from ``axi_rid`` and
       registers only, and a stray beat is captured with ID 15, which no
       requester answers. The queue, the head and the requesters keep their
       logic, and only the four ID capture registers and the AXI-error
       register change. The added depth lies on the ``axi_rid`` input path,
       which kept about 100 ps of setup at SS at the global route of run
       route-10.
     - Sign-off setup at SS on the ``axi_rid`` paths (release 1.2's ECO
       missed it; release 1.3, run route-12, meets setup everywhere);
       ``+test=workload`` at 2.000 pixels a cycle.
   * - E3
     - Entry 1 was never valid while a beat sat in the capture register, so
       in the planned classification the entry-1 term and a count above 2
       could decide nothing, and their mutants would survive.
     - low
     - None needed after E2. Classified one cycle earlier, a beat can find
       the capture register and both entries holding live beats ahead of it
       (a full buffer draining one beat a cycle while ``axi_rready`` stays
       high), so every term can decide the result.
     - ``stray_stalled`` in the bench, with a stray beat accepted as the
       fourth beat behind a full staging just before ``axi_rready`` falls;
       the mutants drawn from the read port in release 1.2's sign-off.
   * - E4
     - No test reached the new logic. The testbench's memory model sends beats
       only from bursts that it holds, so it never sends a stray beat.
     - medium
     - Stray-beat tests and the reference model's AXI-error count are part of
       the bench.
     - The bench: ``stray_idle`` (each idle fetcher, the idle ring
       reader, IDs 3, 7, 9 and 15, with and without error responses, and 150
       strays during a fetch, 83 between the beats of a live burst),
       ``stray_abandoned``, ``stray_stalled``, ``stray_reset`` (a beat from
       the first cycle after release, accepted at edge 4),
       ``stray_handshake``, ``stray_many`` (500 strays over five frames) and
       ``unknown_id``, which now expects the occurrence.
   * - E5
     - The plan edited the released RTL in place, so ``make`` could no longer
       rebuild release 1.1.
     - medium
     - For release 1.2 the RTL and bench changes were patches in ``eco/``,
       applied to a copy in the build folder. Release 1.3 takes them into the
       RTL and is laid out anew; release 1.1 is rebuilt at its own commit
       (86da1a1) and release 1.2 at commit a9c5961, where the patches and
       ``make stray`` still run.
     - Run route-10 rebuilt release 1.1 (SIGNOFF PASS, the final DEF and
       netlist of run route-9); run stray-7 built release 1.2 at commit
       35346ea.

The review also worked the following and found them sound: a stray beat of
another ID before, between or after a live two-beat burst; an idle fetcher, a
fetcher whose only bursts belong to an abandoned frame (its beats are live and
dropped as stale, without an occurrence), an idle ring reader and the IDs that
are never issued; a flush one edge before, at or after a stray beat; a stray
beat behind a stalled head at a full staging buffer; a stray beat that is also
an error response, and strays and errors at neighbouring edges against the
occurrence count at 3 with a clear at the same edge; the first beat after a
core reset; and the throughput of two pixels a cycle.
