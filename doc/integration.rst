Multihull-DPC integration notes
===============================

Multihull-DPC (level ``multihull_dpc``) is the plane compositor of the
internal-panel pipe. It composes three planes (``PLANES`` = 3: a primary plane,
one overlay and the cursor), reads them and its command ring over one AXI4 read
master, drives the pixel stream of the 2880x1800 eDP panel, and raises events
to the host and the display microcontroller. It is delivered as one hard block
on ASAP7, restricted by the yield-approved cell list. The AXI pins are on the
north edge, the video pins on the east edge, and the events, ring location,
clocks, resets and scan pins on the south edge.

The die is 263.52 x 166.32 µm with a core of 259.2 x 162.0 µm (1.6:1),
derived from the three-plane synthesis and fixed at RTL freeze.

The ports are specified in Multihull-DPC interface and the design in
Multihull-DPC specification.

Pins
----

All signal pins lie on the die edge on M4 (north and south) or M5 (east), in
the regions below. The pin placer orders the pins inside each region, so the
exact positions are those of the LEF view. The west edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Region, west to east or south to north
     - Pins
   * - North
     - the whole edge
     - ``axi_*`` (331)
   * - East
     - the whole edge
     - ``vid_*`` (90)
   * - South
     - 4% to 36% of the width
     - ``evt_*`` and ``cfg_*`` (58)
   * - South
     - 40% to 47%
     - ``core_rst_n``, ``pix_rst_n``
   * - South
     - 49% to 51%
     - ``core_clk``
   * - South
     - 53% to 86%
     - ``scan_*`` (82)
   * - South
     - 90% to 96%
     - ``pix_clk``, near the pixel FIFO

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Load
   * - ``core_clk``
     - 1.0 GHz
     - 1.000 ns
     - core clock of the display pipe, from the chip's clock network
     - the core-domain registers and the clock pins of 16 macros
   * - ``pix_clk``
     - 350 MHz
     - 2.857 ns
     - pixel clock of the panel, from the chip's clock network
     - 592 registers and the read clock of the FIFO macro

The two clocks are asynchronous, and the block assumes no phase relation
between them. It generates and divides no clock. Both clock pins are on the
south edge, and ``core_clk`` enters the tree at the middle of that edge. In the
``scan_shift`` mode both clocks run at 10 ns.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Assertion
     - Release
     - Seen at the pins
   * - ``core_rst_n``
     - ``core_clk``, and ARESETn of the AXI port
     - asynchronous
     - synchronised inside by two flops
     - ``axi_arvalid`` and ``axi_rready`` low in the same cycle
   * - ``pix_rst_n``
     - ``pix_clk``
     - asynchronous
     - synchronised inside by two flops
     - ``vid_de`` low in the same cycle

Both resets are active low. Each may be asserted alone at any time, in
mid-traffic, and the block brings its clock crossings back into step by itself.
Because the internal resets are synchronous, ``axi_arvalid``, ``axi_rready``
and ``vid_de`` are gated with the raw reset pins after their registers, so the
port stops accepting and offering transfers as soon as the reset is asserted.

The following rules apply to the chip:

- The fabric's display port must be reset by the same ``core_rst_n``, so that
  no read is outstanding when the block leaves reset.
- ``core_rst_n`` should be released synchronously to ``core_clk``, as AXI
  requires of ARESETn. The block synchronises it again inside.
- Each reset pin must stay low for at least three cycles of its own clock
  (3 ns for ``core_rst_n``, 8.6 ns for ``pix_rst_n``), so that the gated
  outputs stay low until the synchronised reset takes over. The pixel side
  sees every core reset of that length, because the block holds a core reset
  internally until the pixel side has been seen in reset.

Static inputs
-------------

``cfg_ring_base[39:12]`` and ``cfg_ring_size[3:0]`` give the location and
length of the command ring. They may change only while ``core_rst_n`` is low
and must be stable before it is released. They are timed with a
``set_max_delay`` of 1.0 ns and no hold check, and no synchroniser is placed on
them.

``scan_en`` and ``scan_mode`` are tied low in functional operation.

Video link
----------

``vid_link_ready`` is an input on ``pix_clk`` and passes four flops, so the
generator leaves vblank no earlier than four pixel clocks after it rises. After
either reset the generator waits in vblank until the link is ready. If the link
is already up when a reset ends, the first frame runs on the timing set in
force (the reset set after a core reset), so the link should be kept down until
the TIMING packet has been taken.

AXI port
--------

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Channels
     - read address and read data only
   * - Widths
     - 40-bit address, 256-bit data, 4-bit ID
   * - Signals not present
     - ARLOCK, ARQOS, ARREGION and the user signals, which the fabric ties to
       a normal access with QoS 0
   * - Burst type
     - INCR (``arburst`` 1) with 32-byte beats (``arsize`` 5)
   * - Burst length
     - 2 beats (64 bytes, 64-byte aligned) for the plane fetchers, 1 beat
       (32 bytes, aligned) for the ring reader, so no burst crosses 4 KB
   * - IDs
     - 0 to 2 for the plane fetchers (0 primary, 1 overlay, 2 cursor), 8 for
       the ring reader
   * - Attributes
     - ``arcache`` 3 (normal, non-cacheable, bufferable), ``arprot`` 0
   * - Ordering
     - in order within an ID, and beats of different IDs may interleave
   * - Request rate
     - at most one request every two cycles, because ``axi_arready`` feeds
       only the valid register and a new request is loaded only while none
       is offered
   * - Outstanding requests
     - up to 96 bursts for each fetcher for the current frame, and up to 128
       while bursts of an abandoned frame are still returning. One for the
       ring reader. At most 289 in all for the current frame, and 385 after
       a flush.
   * - Read latency
     - no limit for correct operation, and two pixels a cycle are held up to
       500 core cycles
   * - Bandwidth
     - up to one beat a cycle while two or more planes fetch, and for two
       full-screen planes and the cursor 752 beats a line period (17% of the
       port)
   * - ``axi_rready``
     - registered, and falls when the staging of a fetcher is full, as when
       two bursts for one plane arrive back to back. The input buffer holds
       every beat accepted before it falls.
   * - Error responses and stray beats
     - SLVERR, DECERR and stray beats raise the AXI-error event, and stray
       beats are dropped

To keep two pixels a cycle at 500 cycles of latency the fabric should accept
about 63 outstanding bursts for each full-screen plane (1,000 pixels in
flight), or about 125 for the two full-screen planes, and up to 16 more for a
cursor line of 256 pixels. With fewer, the fabric holds requests back through
``axi_arready`` and the blend runs below two pixels a cycle while the fetchers
wait for returns.

Stray beats
~~~~~~~~~~~

A stray beat is a read beat on an ID whose requester has no burst outstanding,
or on an ID that the block never issues. It is accepted and dropped without
reaching the requester, and it adds one occurrence of the AXI-error event
(source 7). Multihull-DPC interface, section AXI read master, gives the rules
and edges. A fabric fault of this kind therefore reaches neither the picture
nor the read port, and software sees it as an AXI error that it cannot tell
from an SLVERR or DECERR response. A beat returned no later than the AR
handshake of its request is stray too, unless an earlier burst of its ID is
still outstanding. An extra beat on an ID with a burst outstanding cannot be
told from that burst's data and is taken as data. The ports and their
budgets are the same as in release 1.1.

Release 1.1 differs. There a stray beat was handed to its requester as data.
A fetcher with room in its staging took it at once. Otherwise it stalled the
read port, and with it the returns of every requester, until its requester
could take it. A beat of an ID that the block never issues was dropped without
an occurrence.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, and those
registers lie within 30 ps of that mean. Clock insertion delay therefore
cancels, and the chip times the block against the same reference through the
block's Liberty view. In the chip's terms, an input budget is the time that
the chip may take from the launching clock edge at its own registers, plus the
skew of the chip tree between those registers and the block's clock pin, up to
the block's pin; an output budget is the same time from the block's pin to the
chip's capturing registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``axi_*``
     - ``core_clk``
     - 650 ps
     - 650 ps
   * - ``vid_*``
     - ``pix_clk``
     - 1.3 ns
     - 1.3 ns
   * - ``evt_*``
     - ``core_clk``
     -
     - 450 ps
   * - ``cfg_*``, ``core_rst_n``, ``pix_rst_n``
     - asynchronous
     - ``set_max_delay`` 1.0 ns, hold cut
     -
   * - ``scan_*``
     - both, in ``scan_shift`` at 10 ns
     - 2.0 ns
     - 2.0 ns

Ports are budgeted with a ``BUFx4_ASAP7_75t_R`` driver and a 10 fF load. The
AXI, video and event outputs come from registers, and the AXI and video inputs
go straight to registers. ``axi_rid`` passes the stray-beat check on its way,
inside the same 350 ps.

Power
-----

The block has one supply, VDD, and ground, VSS. Its grid uses M1 and M2 rails,
upright M7 carriers of 0.288 µm, one of each net every 5.4 µm, and a mesh of
1.7 µm M8 and M9 straps at 5.4 µm for each net. Signals stay on M1 to M7, and
the M7 carriers take about a tenth of M7's width. The M9 straps are the
block's supply pins, and the chip grid must connect to them over the whole
block.

Static IR drop adds up between the levels, so the chip budget is divided
between them. The block's part is 2% of the supply on each rail (14 mV at
0.7 V), from its M9 pins to any cell or macro pin, with the macros at their
estimated power. That figure assumes the chip feeds each net through 15 bumps
of 16 µm, and that the three M9 straps under each bump are tied to it:

.. list-table::
   :header-rows: 1

   * - Net
     - Bump centres, x (µm)
     - Bump centres, y (µm)
   * - VDD
     - 32.86, 81.46, 130.06, 184.06, 232.66
     - 33, 83, 133
   * - VSS
     - 57.16, 105.76, 154.36, 208.36, 251.56
     - 33, 83, 133

The chip grid, package and bumps must deliver the supply to these points
within the chip budget less the block's part. A chip that feeds the block
elsewhere must analyse the drop again. At the workload's 118.1 mW the block's
drop is 10.7 mV (1.53%) on VDD, worst at the FIFO macro on the east edge, and
9.07 mV (1.30%) on VSS, worst at a clock buffer of the line buffer's gated
clock at (175.2, 36.2) µm (sign-off of run eco-15). The block therefore takes
1.53% of the chip's budget on VDD and 1.30% on VSS.

Hand-off views
--------------

``make views`` builds the views below from the routed database into one
folder, ``build/multihull_dpc/views``. ``make signoff`` builds them before it
runs the sign-off. Each Liberty view is written in an OpenROAD session that
loads only its own corner and its own SPEF, because with both corners loaded
the fast view takes the slow clock-to-output and hides hold misses at the
chip level. In eco-15's views the 156 rising clock-to-output arcs (at the
smallest load and slew of their tables) read 321.3 to 786.7 ps in the slow
view and 192.0 to 508.5 ps in the fast one, the largest on ``evt_dmc_src[2]``
(section Status); without it, at most 606.9 ps and 345.3 ps. The views are written from the functional constraints without
their driving cell, which the timing model would otherwise count into every
arc.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents and limits
   * - GDS
     - ``multihull_dpc.gds``
     - the routed layout; the SRAM macros are empty cells
       without layout
   * - LEF
     - ``multihull_dpc.lef``
     - abstract with pins, obstructions and the M9 supply straps
   * - Liberty
     - ``multihull_dpc_slow.lib``, ``multihull_dpc_fast.lib``
     - timing models at SS and FF (no TT view); the macro paths rest on the
       SRAMs' typical-only models with 10% derating, so they are estimates
   * - Netlist
     - ``multihull_dpc.v``
     - the final Verilog netlist, with scan, clock trees and repair
   * - SPEF
     - ``multihull_dpc*.spef``
     - parasitics extracted by the flow's final stage
   * - SDC
     - ``multihull_dpc_func.sdc``, ``multihull_dpc_scan_shift.sdc``
     - each mode's constraints as the block was timed, with the port budgets
       resolved against the layout's mean register arrival and without the
       driving cell

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Use
   * - ``scan_en``
     - in
     - 1
     - shift enable, also the test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - high during scan test
   * - ``scan_in``
     - in
     - 40
     - chain inputs
   * - ``scan_out``
     - out
     - 40
     - chain outputs

There are two modes. In ``func`` the chip holds ``scan_en``, ``scan_mode``
and every ``scan_in`` low, and ``scan_out`` is then low too, because each
output passes an AND gate with ``scan_mode``. In ``scan_shift`` ``scan_en`` and
``scan_mode`` are high and both clocks run at 10 ns. Each chain lies in one
clock domain, and the SRAM macros are outside the chains. The scan flops have
only an inverting output, so the data inverts at each flop along a chain, and
a chain of odd length inverts it end to end.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - ``scan_in[0]`` to ``scan_in[36]``, ``scan_out`` alike
     - ``core_clk``
     - 239 or 240
   * - ``scan_in[37]`` to ``scan_in[39]``, ``scan_out`` alike
     - ``pix_clk``
     - 197 or 198

The lengths and polarities of the built design are listed by ``make
scan-shift``, which shifts a pattern through every chain of the final netlist.

Status
------

Release 1.5 (run route-15 with its timing ECO eco-15) is not signed off: the
sign-off command passes, but its supply straps on M7 miss the layer target
(``supply_layers`` in ``signoff/pending``, section Power). Setup
and hold are met in both modes at every corner (+25.3 ps of setup at SS,
+5.4 ps of hold at FF in both modes), no pin is over the slew limit, and
the IR drop, DRC, LVS and the equivalence with the RTL pass. The port
registers lie within 28.2 ps (``core_clk``) and 11.6 ps (``pix_clk``) of
their clock's mean arrival at SS, inside the 30 ps that the port budgets
above assume. The event output ``evt_dmc_src[2]`` meets its budget,
but its register's output net runs a detour through the block's south-east,
so its slow clock-to-output in the views is 786.7 ps, where the other
outputs read at most 606.9 ps (section Hand-off views). The hold
margin at FF is 5 ps, so a chip-level re-timing of the block with other
parasitics may show small hold misses; the chip should allow for them.

Release 1.4 (run route-13 with its timing ECO eco-13) has release 1.5's RTL
and is superseded: it gave SIGNOFF PASS but is not signed off, for the same
M7 straps, and one port register lay 30.6 ps after the ``core_clk`` mean at
SS, beyond the 30 ps above.
Release 1.3 (run route-12 with its timing ECO eco-12) has release 1.5's RTL
and is superseded: it was not signed off, because one port register was
clocked 94.2 ps after the ``core_clk`` mean at SS.
Release 1.1 (run route-8, rebuilt as route-10) gave SIGNOFF PASS and is not
signed off, for the same M7 straps, with the port
registers within 29.7 ps and 28.2 ps and 2.0 ps of hold at FF. It lacks the
stray-beat handling (section Stray beats) and the frame number, so a frame
abandoned after its vblank start can open the next frame with old pixels.
Release 1.2 was an ECO of release 1.1 with the stray-beat change and is
superseded by releases 1.3 to 1.5. Release 1.0 (run route-7) left 35 slew misses and
the port registers 2 ps beyond 30 ps.
