Closure of the sign-off misses
==============================

Route-5 routed the frozen design clean and left five sign-off checks open
(``ir``, ``rtl``, ``electrical``, ``slack`` and ``clocks``) and the port-register
skew of ``pix_clk`` outside the specification's 30 ps. Each miss was traced to
its cause on a database of the current RTL, and every fix was judged at the
earliest stage that shows it before one full run, route-6, took them all.

The rtl check
-------------

Run rtl-diag ran ``signoff run --only rtl`` on the synthesised netlist, then on
the placed and the clock-tree databases. All three gave route-5's 1,133 points
(574 registers whose next state differs and 559 matched to nothing), so the
layout was not the cause. Yosys's fsm pass had recoded the state machines of
the three fetchers, the configuration sequencer and the ring reader to one-hot,
and ``opt_merge`` then folded bits 1, 2, 4 and 6 of fetchers 0 and 1 into
fetcher 2's, because the setup sequence is the same in all three::

   fsm_recode: g_plane[0].u_fetch.state, g_plane[1].u_fetch.state, g_plane[2].u_fetch.state,
               u_config.step, u_ring.state -> one-hot

Sign-off then found no partner for these state bits, and its search for merged
duplicates left 91 merged flops without one, among them the blend stages'
``stage2_weight`` bits, the fetchers' ``first_line`` and ``select_valid`` and the
FIFO's bit 6 of the count and Gray pointers. Everything that reads them was
reported unmatched. A small case with three copies of the fetcher's state
machine, recoded and merged the same way, passes sign-off, so the check was not
shown wrong.

Synthesis now keeps the RTL's state encoding (``SYNTH_ARGS = -noabc -nofsm``).
On the synthesised netlist the check proved 9,740 of 9,745 registers and all
1,653 macro inputs, and with the scan flops, chains and cloned clock gates
applied by script 9,751 of 9,757. The points left are five bits of
``g_blend[2]``'s ``stage2_src_carry``, which rest on 64 random runs of 20,000
cycles with no difference. The change cost 9 flops less and 12 cells more
(47,766 cells), and the worst slack after synthesis moved from 98.6 to 89.2 ps
on ``axi_arvalid``.

Synthesis still removes 193 constant register bits (the lowest and highest
bits of the blend multipliers' carry-save stages and ``axi_arid[2]``, which is
0 for every ID in use) and 93 bits that nothing reads (87 bits of the ring's
packet register and plane 0's alpha bits, which no blend stage reads because
plane 0 is the bottom plane). They cost no cell, and the RTL was not changed
for them.

Scan ports, shift hold and chain order
--------------------------------------

The functional constraints hold ``scan_en``, ``scan_mode`` and the scan inputs
by case analysis, so port buffering skipped the scan ports, repair never saw the
``scan_mode`` net, and hold repair never saw the paths from the scan inputs.
The flow now lifts that case analysis before port buffering, placement repair,
clock-tree repair and global-route repair (``flow/scan_controls.tcl``), and
after the functional repair at the tree it repairs hold once more with the
shift constraints, leaving ``scan_mode`` free so that OpenSTA keeps clocking
the gated registers. Placement then put port buffers on all 40 scan outputs
and on the scan inputs. Repair may swap the two inputs of a ``scan_out`` gate
once ``scan_mode`` is free (seen on chains 29 and 34), so the floorplan check,
the chain order step and the scan shift check accept the chain on either
input.

Route-5 put 4,267 hold buffers on shift paths, mostly where a chain stepped
from one leaf net to a later one. After the tree, each chain is now cut into
runs of flops on one leaf net and stitched again from the latest run to the
earliest (``flow/scan_order.tcl``). In run cts-dev1 this turned 388 steps into
a later clock into none, and the tree's hold repair put 664 buffers on scan
inputs:

.. list-table::
   :header-rows: 1

   * - Hold buffers after the tree
     - route-5
     - cts-dev1
   * - ending at a scan input (SI)
     - 4,267
     - 664
   * - ending at a functional input
     - not counted
     - 3,133
   * - ending at a macro input
     - 0
     - 9

The chains are 37 on ``core_clk`` and 3 on ``pix_clk``, 197 to 240 flops, in
place of 38 and 2 (233 to 296). The floorplan check now also fails a chain
more than 5% over the mean; its test case moves the last 40 flops of chain 1
onto chain 0.

Clock edges
-----------

A TT slew report of cts-dev1 at placement parasitics found 47 register clock
pins over 60 ps. Each was on a leaf net whose buffer the tree builder had left
up to 86 µm from its registers (the ring's packet clock, nine leaves) or on a
trunk net with a lone register (``u_pixel_fifo.rd_data[3]`` on a ``pix_clk``
trunk, 124.6 ps). ``flow/clock_leaves.tcl`` now moves each leaf buffer, with
the tree builder's dummy loads, to its registers, splits a leaf wider than
30 µm under copies of its buffer, and gives registers on a trunk net a leaf
buffer of their own. On cts-dev1's database it moved 95 leaf buffers, made 42
copies and took 113 registers off trunk nets, and no pin was left over 60 ps
in the same report.

Port registers
--------------

At the tree the trim step leaves every port register within 20 ps of its
clock's mean, but route-5's routed timing put the late ``pix_clk`` port
registers, behind the timing generator's clock gate, 48.2 ps from the mean.
The trim step only delays early registers. Run route-6a tried a 12 ps window
and gave late groups a buffer of their own two levels up the tree, skipping
one buffer. The step did not settle::

   Port register clocks, round 1: 16 leaf nets trimmed, 2 lifted, worst 49.3 ps off
   Port register clocks, round 2: 8 leaf nets trimmed, 1 lifted, worst 56.3 ps off
   Port register clocks, round 4: 3 leaf nets trimmed, 6 lifted, worst 37.5 ps off
   Port register clocks, round 6: 2 leaf nets trimmed, 7 lifted, worst 41.6 ps off

Skipping a buffer moved a group by more than the window, and the trims that
followed moved the mean. The run was stopped at the tree and the step went
back to trims alone with the 20 ps window (19.7 ps at the tree in cts-dev2).
The late registers appear only after routing, so a fix at the tree cannot see
them. The ``pix_clk`` skew stays an open row.

Power grid
----------

The M8 straps of route-5 were 0.1 µm wide, because pdngen drops every stack
that would pass an M8 strap of the other net, and with M9-to-rail stacks and
1.7 µm M8 straps 31% of each net's rails and macro bars would lie under the
other net's M8 over the whole width. The grid now starts every stack on an M7
strap under the mesh: vertical M7 straps of 0.288 µm, one of each net every
5.4 µm, carry the rails and the macro bars to M8, and M8 and M9 are 1.7 µm
straps, the widest that the deck's 1.0 µm spacing for wide straps allows. The
derivation is in the specification (Power grid and IR drop).

Run grid-1 judged the grid with the flow's drop analysis on cts-dev1's
database, with sign-off's layer resistances (M8 and M9 at 0.401 Ω per square,
which on route-5's grid reproduced 12.65% and 12.78% against sign-off's 12.8%
and 12.9%), the bump sources of the sign-off configuration, the macros at
105.2 mW and the cells scaled to 12.5 mW:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - route-5's
     - 12.65%
     - 12.78%
   * - new, grid-1
     - 6.84 mV (0.98%), ``u_line_buffer.g_bank[1]``
     - 7.43 mV (1.06%), ``g_plane[2].u_fetch.g_bank[0]``

Global routing on the placed database with the new grid had no overflow. The
M7 straps take 17.2% of the M7 tracks in the rows, against 12.0% before.

Mutants
-------

Two of the three surviving mutants are now killed by the test ``restart``,
which measures the restart after each reset against figures stated in the
specification (Timing generator, Resets): the first ``vid_hsync`` rise on
pixel-clock edge 1,476 after a pixel reset, and the end of the generator's hold
35.7 to 42.6 ns after a three-cycle core reset. The design measured 1,476 at
five release phases and 36.55 to 42.46 ns over twenty; the core-request
mutant gave 30.9 to 34.3 ns and the crossing-reset mutant edge 1,475. The
mutants run kills 29 of 30.

The third, a fetcher's staging ``last`` bit stuck at 0 in slot 0, is
equivalent for every legal port sequence. Beats enter the two staging slots in
strict rotation, so the n-th stored beat of a plane lands in slot n mod 2. Every
fetcher request is a two-beat burst on the plane's own ID, AXI keeps one ID's
beats in order with ``rlast`` only on the second, a flush marks even a
half-returned burst as stale, and ``core_rst_n`` is also the port's AXI reset.
Slot 0 therefore only ever holds first beats, whose ``last`` bit is already 0.
Only a fabric that breaks AXI (``rlast`` on a first beat, or a one-beat reply
to a two-beat request) could tell the mutant apart.

Route-6
-------

Route-6 took every fix above in one run from synthesis to GDS (``make
signoff``; the clock-tree stage started again after route-6a). The grid's
review finished after the run had started and changed only the derivation.
At global routing the route gate read no overflow and, with the scan controls
held low as sign-off times the functional mode::

   global route slow: functional setup WNS 0.0 ps, TNS 0.0 ps, hold WNS 17.1 ps
   global route fast: functional setup WNS 160.0 ps, TNS 0.0 ps, hold WNS 6.4 ps

The route gate had judged setup with the scan controls free, where the shift
paths count at the 1 ns period and read about -240 ps. It now holds them low
for setup, as sign-off's ``func`` mode does, and keeps them free for hold.
Detailed routing needed four iterations and 2 h 25 min on eight threads
(22,715, 3,156 and 2,319 violations, then none), against 62 minutes in
route-5, mostly M2 end-of-line and M3 shorts beside the new via stacks.

The whole sign-off (``signoff run``, out folder ``route6``) gave SIGNOFF FAIL
only because four rows of the pending list and the run record were stale:
``ir``, ``rtl`` and ``clocks`` fail nothing but their rows, and ``record``
compares with route-5's figures. The stale rows were then removed and the
record renewed from route-6 (``--record`` on the checks whose figures moved),
which leaves ``slack`` and ``electrical`` failing under their rows.

.. list-table::
   :header-rows: 1

   * - Item
     - route-5
     - route-6
   * - ``rtl``
     - 1,133 points fail
     - pass (outputs, registers, clocks, resets, macros; 0 differences in
       the random runs)
   * - ``ir``, VDD and VSS
     - 12.8% and 12.9%
     - 1.53% (10.7 mV at the FIFO macro) and 1.27% (8.88 mV)
   * - ``clocks``, slew at TT
     - 252 ps, 52 pins over 60 ps
     - 25.5 ps worst, none over
   * - port skew, ``core_clk`` and ``pix_clk`` at SS
     - 25.1 ps and 48.2 ps
     - 47.8 ps and 14.1 ps
   * - ``electrical``, slew at SS
     - 50 pins over 320 ps, worst 459 ps (``scan_mode`` net)
     - 35 pins over, worst 371.6 ps, all on functional nets
   * - setup, func, SS
     - +9.0 ps
     - -43.9 ps, 70 endpoints at the plane-buffer write data
   * - hold, func, SS and FF
     - +28.8 ps and +2.7 ps
     - +27.6 ps and +6.1 ps
   * - hold, scan_shift, FF
     - -42.3 ps, 7 endpoints
     - -0.8 ps, 1 endpoint
   * - hold buffers ending at a scan input, after the tree and routed
     - 4,267 after the tree
     - 609 after the tree, 731 routed (of 3,397 and 3,814 hold buffers)
   * - placed cells, utilisation
     - 55,994, 56.1%
     - 53,893, 55.5%
   * - SLVT share
     - 7.9%
     - 11.3%
   * - power at the workload
     - 117.7 mW
     - 117.7 mW (105.2 mW in the macros)

The own checks all passed on route-6: no removed cell at any stage, the
floorplan and scan targets (51.7% synthesised and 53.9% placed, 40 chains of
197 to 240 flops), the Vt count, the four-state reset check and the scan
shift through all 40 chains.

The setup miss is on the paths from the fetchers' staging registers through
the write-data logic (about ten levels and two placement buffers) into the
plane-buffer macros, whose clocks are tuned 40 to 54 ps ahead of the register
mean so that their inputs need no hold buffer. These paths had no margin at
global routing and lost 44 ps in detailed routing. The slew misses are on
functional nets that detailed routing lengthened. ``make eco`` was changed to
repair setup with the scan controls held low before it repairs hold, and it
was started on route-6's database; its sign-off had not run when this record
was written.

The five worst paths of each mode and corner, from sign-off's reports:

.. code-block:: text

   func SS setup   -43.9  g_plane[1].u_fetch.g_staging[1].bank[1] -> g_plane[1].u_fetch.g_bank[0] wd_in  (SRAM write data)
                   -32.0  g_plane[2].u_fetch.oldest -> g_plane[2].u_fetch.g_bank[2]                   (SRAM write data)
                   -30.8  u_axi_read.entry_valid[0] -> g_plane[2].u_fetch.g_staging[1].data[162]      (return routing)
                   -30.7  g_plane[1].u_fetch.g_staging[1].bank[1] -> g_plane[1].u_fetch.g_bank[0]     (SRAM write data)
                   -28.8  g_plane[2].u_fetch.oldest -> g_plane[2].u_fetch.g_bank[2]                   (SRAM write data)
   func SS hold     27.6  u_ring.cmd_data[125] -> u_axi_read.capture_data[218]
                    28.5  g_plane[2].u_fetch.line_end_raw[9] -> u_damage.below_end[0]
                    29.6  u_config.shadow_top[170] -> u_config.rect_top[170]
                    29.8  u_config.shadow_top[96] -> u_config.rect_bottom[3]
                    32.9  u_config.shadow_bottom[99] -> u_config.rect_bottom[99]
   func TT setup   109.6  axi_arready -> u_axi_read.arvalid_q                                       (port budget)
                   110.3  u_axi_read.araddr_q[14] -> axi_araddr[14]                                  (port budget)
                   114.5  u_axi_read.araddr_q[12] -> axi_araddr[12]
                   114.6  u_axi_read.araddr_q[36] -> axi_araddr[36]
                   115.9  u_axi_read.araddr_q[24] -> axi_araddr[24]
   func TT hold     16.8  g_plane[2].u_fetch.line_end_raw[9] -> u_damage.below_end[0]
                    20.8  u_config.shadow_top[159] -> u_config.rect_bottom[190]
                    21.4  u_config.shadow_top[170] -> u_config.rect_top[170]
                    21.4  u_config.shadow_top[96] -> u_config.rect_bottom[3]
                    21.8  u_config.g_shadow[2].shadow[65] -> u_config.active_plane[299]
   func FF setup   163.8  axi_arready -> u_axi_read.arvalid_q                                       (port budget)
                   164.4  u_axi_read.araddr_q[14] -> axi_araddr[14]
                   166.3  u_axi_read.araddr_q[24] -> axi_araddr[24]
                   166.9  u_axi_read.arvalid_q -> axi_arvalid
                   169.1  u_axi_read.araddr_q[36] -> axi_araddr[36]
   func FF hold      6.1  u_config.g_shadow[2].shadow[81] -> u_axi_read.araddr_q[7]                 (clock skew)
                     6.2  u_line_buffer.word_second -> u_line_buffer.fifo_data[14]
                     6.8  g_plane[2].u_fetch.previous_high[5] -> u_axi_read.araddr_q[29]
                     7.6  g_plane[2].u_fetch.line_end_raw[9] -> u_damage.below_end[0]
                     7.9  g_plane[2].u_fetch.g_staging[0].data[88] -> g_plane[2].u_fetch.waiting[6]
   shift SS setup  283.3  cfg_ring_base[13] -> u_ring.req_addr[34]                                  (1.0 ns static bound)
                   285.0  cfg_ring_base[13] -> u_ring.req_addr[36]
                   286.0  cfg_ring_base[13] -> u_ring.req_addr[37]
                   296.4  cfg_ring_base[13] -> u_ring.req_addr[35]
                   299.1  cfg_ring_base[13] -> u_ring.req_addr[39]
   shift SS hold     5.3  scan_in[30] -> g_plane[1].u_fetch.g_staging[0].data[54]                   (scan input)
                     8.0  scan_in[25] -> u_axi_read.araddr_q[31]
                    11.6  scan_in[10] -> u_config.active_plane[106]
                    19.8  scan_in[21] -> u_config.timing_req[9]
                    20.4  scan_in[39] -> u_timing_gen.timing[70]
   shift TT setup  372.9  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1               (0.5 ns crossing bound)
                   487.8  cfg_ring_base[12] -> u_ring.req_addr[37]
                   488.1  cfg_ring_base[12] -> u_ring.req_addr[36]
                   490.1  cfg_ring_base[12] -> u_ring.req_addr[34]
                   499.9  cfg_ring_base[12] -> u_ring.req_addr[35]
   shift TT hold     1.8  scan_in[25] -> u_axi_read.araddr_q[31]
                    10.4  scan_in[10] -> u_config.active_plane[106]
                    12.8  scan_in[30] -> g_plane[1].u_fetch.g_staging[0].data[54]
                    13.5  scan_in[39] -> u_timing_gen.timing[70]
                    16.8  g_plane[2].u_fetch.line_end_raw[9] -> u_damage.below_end[0]
   shift FF setup  406.3  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1
                   600.1  cfg_ring_base[13] -> u_ring.req_addr[36]
                   602.2  cfg_ring_base[13] -> u_ring.req_addr[37]
                   605.3  cfg_ring_base[13] -> u_ring.req_addr[34]
                   613.4  cfg_ring_base[13] -> u_ring.req_addr[38]
   shift FF hold    -0.8  scan_in[25] -> u_axi_read.araddr_q[31]                                    (scan input)
                     6.1  u_config.g_shadow[2].shadow[81] -> u_axi_read.araddr_q[7]
                     6.2  scan_in[34] -> u_axi_read.entry0_data[250]
                     6.2  u_line_buffer.word_second -> u_line_buffer.fifo_data[14]
                     6.8  g_plane[2].u_fetch.previous_high[5] -> u_axi_read.araddr_q[29]

The reports hold the worst path of each endpoint group, so each list gives the
worst five paths that the report holds; the hold lists hold ten and the setup
lists fifteen.

``make views`` built all views of the integration notes from route-6 into
``build/multihull_dpc/views`` (GDS, LEF, Liberty at SS and FF, netlist, SPEF,
and the SDC of both modes), each timing view in a session of its own. They were
built in the working checkout, not from a fresh clone, and no release run from
a clean checkout has been made.

ECO on route-6
--------------

The ECO stage was run twice on route-6's routed database (runs eco-1 and
eco-2), with the extracted parasitics of the final stage, whose setup figure
at SS equals sign-off's (-43.9 ps).

Eco-1 repaired slew and setup on the extracted parasitics (setup at SS from
-43.9 to +10.1 ps, 79 cells resized, 16 pin swaps) and then timed every net
on global-route estimates for hold, as the stage had been written to do. The
estimates read hold at the pixel FIFO's write data 32 ps short and at the AXI
capture registers' scan inputs 61 ps short, where extraction read +6.1 ps at
FF; hold repair inserted nothing (RSZ-0064), and the incremental global route
of 15,618 nets (the changed cells and all their neighbours within 2 um in
three rows) stopped with congestion (GRT-0116).

The stage now repairs slew, setup and hold on the extracted parasitics, with
new nets carrying only their pin loads, which understates a new data path's
delay and so errs on the safe side for hold; setup keeps a 10 ps margin for
it. Hold is repaired with the scan controls free and then in the shift mode.
Unchanged cells are locked in legalisation, and only the nets of changed
cells and of their neighbours in the same row within 0.5 um are routed again.
Early port registers get a trim buffer as at the tree. On route-6's
extracted clocks the stage's own measure found none more than 20 ps early
(largest offset 34.4 ps), where sign-off reports 47.8 ps; the two measures
were not reconciled.

Eco-2 ran that stage: 54 slew misses took 65 buffers, setup at SS went to
+10.1 ps and hold at FF to +10.1 ps (19 buffers in the functional pass, 74 in
the shift pass), and 1,258 nets were routed again. Detailed routing left 5,640
violations after its first pass (46 minutes, 28 GB) and was stopped in its
second pass, because the release run's detailed routing needed the memory.
Its sign-off has not run, so the stage is not shown to work on a routed
database of this size.

Route-7, the release run
------------------------

Route-6's setup miss came from global routing's estimate, which read the
write data into the plane-buffer macros 44 ps better than extraction, while
the flow repaired setup to 0.0 ps and no further. Its slew misses came the
same way (up to 16% growth from global to detailed routing). Its shift-hold
miss was on a scan input that only the clock-tree stage had repaired in the
shift mode. And the flow's setup repair had timed the shift paths at the
1 ns period, with the scan controls free, where about -246 ps on the scan
inputs of four registers (the worst a fetcher staging register) took repair's effort.

The flow now:

- repairs functional setup after the tree and after global routing with the
  scan controls held low, as sign-off times ``func``, and hold with them free;
- keeps a setup margin of 50 ps (``SETUP_SLACK_MARGIN``) and a slew margin of
  20% (``SLEW_MARGIN``) in every repair;
- repairs hold at global routing with the scan controls free and then in the
  shift mode, repairs functional setup again by moves that keep hold buffers
  (sizing, pin swaps, rebuffering), and mends what is left in both modes with
  a buffer at the pin.

Route-7a, a clean clone of the flow without the second setup pass, showed
why that pass is needed: the shift-mode hold pass at global routing put 64
buffers in, 50 of them on the AXI capture registers' functional D inputs,
whose hold the shift constraints time from the ports, and functional setup at
SS fell from +50.0 to +3.6 ps. It was stopped before detailed routing, and
route-7 took the flow with the second pass from global routing on, in the
same clone, whose earlier stages the stamps showed unchanged::

   global route slow: functional setup WNS 39.9 ps, TNS 0.0 ps, hold WNS 17.2 ps
   global route fast: functional setup WNS 161.2 ps, TNS 0.0 ps, hold WNS 9.8 ps

Detailed routing took seven passes and 2 h 36 min on eight threads (22,308,
3,400, 2,361, 99 and 9 violations, then none); the run's own figures at the
final stage read setup -88.8 ps at SS with the scan controls free, that is
with the shift paths timed at 1 ns, which sign-off does not do.

The sign-off of route-7 ran in two parts on the release clone: first
``--record`` on the checks whose figures had moved (size, placement, slack,
electrical, clocks, exceptions, constrained, routing, power; out folder
``route7_record``), which renewed ``runs/signoff.csv`` and showed the slack
row stale, then the whole sign-off by ``make signoff`` with the renewed record
and pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - route-6
     - route-7
   * - setup, func, SS
     - -43.9 ps, 70 endpoints at the plane-buffer write data
     - +0.8 ps (``u_axi_read.capture_id[0]`` to ``entry0_data[159]``)
   * - hold, func, SS and FF
     - +27.6 ps and +6.1 ps
     - +23.9 ps and +6.2 ps
   * - hold, scan_shift, FF
     - -0.8 ps, 1 endpoint
     - +3.3 ps (``scan_in[19]``)
   * - ``electrical``, slew at SS
     - 35 pins over, worst 371.6 ps, all on functional nets
     - 35 pins over, worst 391.8 ps: 16 on scan-control nets (SE pins of 12
       scan flops and three clock gates, a buffer of the ``scan_en`` tree) and
       19 inputs of one functional net of 73 loads
   * - port skew, ``core_clk`` and ``pix_clk`` at SS
     - 47.8 ps and 14.1 ps
     - 32.0 ps and 31.7 ps (specification 30 ps, sign-off's bar 50 ps)
   * - clock-pin slew at TT
     - 25.5 ps
     - 27.9 ps
   * - placed cells, utilisation
     - 53,893, 55.5%
     - 54,132, 55.6%
   * - SLVT share
     - 11.3%
     - 11.6%
   * - power at the workload
     - 117.7 mW
     - 117.7 mW

The scan-control slew misses come from the change that made the repair after
global routing time the functional mode: it holds ``scan_en`` and
``scan_mode`` by case analysis, so ``repair_design`` there leaves their nets
alone, and the repair that the route stage's first hook runs on them uses
placement estimates and no slew margin. The functional net's misses were not
traced in this run. The port registers moved within 32 ps of their means,
but both clocks now lie 1.7 to 2.0 ps beyond the specification's 30 ps.

The five worst paths of each mode and corner in route-7's sign-off
(``route7_record``):

.. code-block:: text

   func SS setup     0.8  u_axi_read.capture_id[0] -> u_axi_read.entry0_data[159]
                     9.8  u_axi_read.capture_id[0] -> u_axi_read.entry0_data[154]
                    10.2  g_plane[1].u_fetch.control[3] -> g_plane[1].u_fetch.g_bank[0] (SRAM)
                    12.2  g_plane[1].u_fetch.control[3] -> g_plane[1].u_fetch.g_bank[0] (SRAM)
                    12.2  u_axi_read.capture_id[0] -> u_axi_read.entry0_data[156]
   func SS hold     23.9  g_blend[2]...g_comp[1].stage1_src[5] -> g_plane[2].u_fetch.src_pair[17]
                    24.1  g_blend[2]...stage2_weight[3] -> u_damage.pick_bottom[10]
                    25.8  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                    26.8  g_blend[2]...stage3_src_total[0] -> u_axi_read.araddr_q[34]
                    27.3  u_ring.cmd_data[122] -> u_axi_read.capture_data[155]
   func TT setup   132.0  axi_arready -> u_axi_read.arvalid_q                      (port budget)
                   143.7  axi_rdata[8] -> u_axi_read.capture_data[8]                (port budget)
                   143.9  axi_rdata[236] -> u_axi_read.capture_data[236]
                   144.0  axi_rdata[54] -> u_axi_read.capture_data[54]
                   144.6  axi_rdata[56] -> u_axi_read.capture_data[56]
   func TT hold     16.8  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                    19.7  g_blend[2]...stage1_src[5] -> g_plane[2].u_fetch.src_pair[17]
                    19.7  u_config.compose_hactive[0] -> g_plane[2].u_fetch.pair_index[11]
                    19.7  u_ring.cmd_data[127] -> u_axi_read.capture_data[146]
                    19.7  u_ring.cmd_data[167] -> u_axi_read.capture_data[190]
   func FF setup   166.1  axi_arready -> u_axi_read.arvalid_q                      (port budget)
                   186.1  axi_rdata[54] -> u_axi_read.capture_data[54]
                   186.5  axi_rdata[56] -> u_axi_read.capture_data[56]
                   186.6  axi_rdata[250] -> u_axi_read.capture_data[250]
                   186.6  axi_rdata[8] -> u_axi_read.capture_data[8]
   func FF hold      6.2  g_plane[1].u_fetch.single_row -> g_plane[1].u_fetch.last_row
                     9.3  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                     9.8  u_config.compose_hactive[0] -> g_plane[2].u_fetch.pair_index[11]
                     9.9  u_config.active_plane[99] -> g_plane[0].u_fetch.row_address[39]
                    10.7  g_blend[2].u_blend.valid[5] -> g_plane[2].u_fetch.pair_index[2]
   shift SS setup  289.0  cfg_ring_base[12] -> u_ring.req_addr[37]                 (1.0 ns static bound)
                   292.4  cfg_ring_base[12] -> u_ring.req_addr[34]
                   293.4  cfg_ring_base[12] -> u_ring.req_addr[35]
                   295.5  u_timing_gen.start_req_frame -> u_config.psr_count[5]
                   295.6  cfg_ring_base[12] -> u_ring.req_addr[36]
   shift SS hold    13.8  scan_in[21] -> u_config.timing_req[9]                    (scan input)
                    16.2  scan_in[8] -> u_config.rect_top[45]
                    18.2  scan_in[6] -> u_config.rect_bottom[190]
                    19.8  scan_in[20] -> u_config.timing_req[120]
                    22.6  scan_in[9] -> u_config.rect_top[144]
   shift TT setup  366.1  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1 (0.5 ns crossing bound)
                   484.3  cfg_ring_base[12] -> u_ring.req_addr[37]
                   489.6  cfg_ring_base[12] -> u_ring.req_addr[36]
                   491.1  cfg_ring_base[12] -> u_ring.req_addr[34]
                   492.7  cfg_ring_base[12] -> u_ring.req_addr[35]
   shift TT hold    13.3  scan_in[20] -> u_config.timing_req[120]
                    16.5  scan_in[8] -> u_config.rect_top[45]
                    16.8  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                    18.9  scan_in[21] -> u_config.timing_req[9]
                    19.5  scan_in[6] -> u_config.rect_bottom[190]
   shift FF setup  401.3  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1
                   598.4  cfg_ring_base[12] -> u_ring.req_addr[37]
                   599.4  cfg_ring_base[12] -> u_ring.req_addr[36]
                   604.5  cfg_ring_base[12] -> u_ring.req_addr[38]
                   605.0  cfg_ring_base[12] -> u_ring.req_addr[34]
   shift FF hold     3.3  scan_in[19] -> u_config.timing_req[118]                  (scan input)
                     6.2  g_plane[1].u_fetch.single_row -> g_plane[1].u_fetch.last_row
                     6.8  scan_in[20] -> u_config.timing_req[120]
                     9.3  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                     9.8  u_config.compose_hactive[0] -> g_plane[2].u_fetch.pair_index[11]

Setup at SS keeps only 0.8 ps: the AXI read port's entry registers took the
place of route-6's macro write data as the worst paths, which detailed routing
again made slower than global routing had read (+39.9 ps there). Margins of
this size do not survive a change of the database; they are listed as a
weakness.

``make signoff`` in the release clone built all views of the integration
notes from route-7 into ``build/multihull_dpc/views`` (GDS, LEF, Liberty at SS
and FF, netlist, SPEF, and the SDC of both modes), each timing view in a
session of its own, from the README's command alone.

The whole sign-off of route-7 (``make signoff`` in the release clone, out
folder ``multihull_dpc``, 37 minutes on eight threads) gives SIGNOFF OPEN: 27
checks pass and ``electrical`` is open under its row. Among the passes are
``slack`` (36 items), ``clocks``, ``ir`` (1.53% on VDD, 10.7 mV at the FIFO
macro; 1.34% on VSS, 9.39 mV at a clock buffer of the line buffer), ``drc``,
``lvs``, ``equiv``, ``rtl`` (all but 7 of 9,757 registers proved, the 7 on 64
random runs), ``gatesim``, ``crossings``, ``mutants`` and ``record``. The own
checks pass: no removed cell at any stage, the floorplan and scan targets
(51.7% synthesised, 54.0% placed), the Vt count (11.6% SLVT), the four-state
reset and the scan shift through all 40 chains.


Route-7's last misses traced (diag-7)
-------------------------------------

Run diag-7 read route-7's databases again, with no new layout: the global-route
database with global routing run again and its parasitics estimated, then the
extracted parasitics of the final database, both at SS with the scan controls
free, and the clock arrival of every register under each.

Slew. The scan-enable pins that sign-off reads at 391.8 ps already read
343.8 ps at global route, so a repair there would have seen them; the flow's
repair after global routing skipped them because it holds the scan controls
by case analysis. The functional net of 73 loads (``net5300``, a BUFx10 from
placement repair driving the B inputs of 73 OA211 gates over 27 µm) reads
251.8 ps at global route and 338.0 ps extracted, 1.34 times as much, just
under the 256 ps that a 20% margin repairs to. Over all 3,868 pins that read
more than 200 ps extracted, the median ratio is 0.95, and no pin estimated
under 224 ps (a 30% margin) reads more than 300.8 ps extracted.

Port registers. The port step found the registers that capture input ports,
but none that launch output ports: it read each output path's pins from the
wrong end and took the clock port for the register. The worst port registers
of route-7, ``u_axi_read.axi_arid[3]`` (32.0 ps early) and
``u_timing_gen.vid_data[0]`` (31.7 ps late), both launch outputs and were
never trimmed. The input-port registers lay from -13.3 to +29.3 ps. At global
route the two worst read -43.5 and +43.3 ps, and from global routing to
extraction the ``core_clk`` registers' offsets moved by -25.6 to +17.4 ps (1st
to 99th percentile; ``pix_clk`` -12.3 to +6.1 ps).

Changes, all for the next full run, route-8:

- the port step reads output paths from the right end, so output-port
  registers are trimmed too; once none is early, a register more than 20 ps
  late moves to a leaf net of its own clock gate or trunk within 30 µm that
  lies within 20 ps of the mean and at least 10 ps earlier; and the step runs
  again after global routing, on its parasitics (``flow/port_clocks.tcl``,
  ``flow/route_gate.tcl``). The ECO's port step had the same fault and was
  fixed alike;
- the route gate repairs slew with the scan controls free at a margin of 30%
  before its hold passes.

Run cts-8 built the tree with the new step from route-7's placed database in a
variant of the main build (six threads): with the output-port registers
counted, the first round found them up to 42.3 ps off; 48 leaf nets got a trim
buffer and 17 late registers moved, leaving 25.0 ps on placement estimates,
two late registers having no earlier net within reach.

Two attempts stopped in the global-route stage before route-8 ran whole:

- grt-8 (the main build's variant, on cts-8's tree) stopped in the route
  gate with ``invalid command name "::clock_arrival::measure"``: the stage
  loads the written constraints, which lack the clock-arrival helpers, so the
  gate now sources the functional constraints before its port step.
- route-8a (the release clone, at commit aa83d32) reached the port step after
  global routing (slew repair with the scan controls free: 233 buffers on
  136 nets; port step: 8 leaf nets trimmed, 31.3 ps worst on its estimates,
  two late registers with no earlier net within reach) and then stopped in
  hold repair on ``EST-0104`` (inconsistent parasitics state). The gate then
  legalised and routed each round's changes (``detailed_placement``,
  ``global_route -end_incremental``, ``-start_incremental``) before the next
  estimate.
- route-8b (the release clone, commit 64e80ee, the tree built again on 14
  threads since the port step's file had changed) stopped at the same place:
  the port step trimmed 8 leaf nets in three rounds (31.3 ps worst on its
  estimates) and hold repair gave ``EST-0104`` again.
- est-8, a case on cts-8's tree: one trim buffer added through the database
  inside an incremental global route, then a global-route estimate, still
  gave ``EST-0104`` in repair; with a placement estimate ahead of the
  global-route one, repair ran. Cell edits through the database fill the
  estimator's list of stale nets, and of the two estimates only the placement
  one empties it, so the gate now runs both after the port step.

Route-8
-------

Route-8 is a clean clone of the repository built with ``make signoff``:
synthesis to placement at commit eb718aa on eight threads, the tree again at
commit 64e80ee and the route stage at commit 1a6104f, both on 14 threads (the
stamps showed every earlier stage unchanged at each restart; the route stage
carries the whole fix of diag-7).

At global route, after the route gate (figures of the gate's own report):

- slew repair with the scan controls free at a 30% margin: 233 buffers on
  136 nets;
- port step: 8 leaf nets trimmed in three rounds, 31.3 ps worst on
  global-route estimates, two late registers without an earlier leaf net of
  their gate within 30 µm;
- hold: 29 buffers with the scan controls free, 74 in the shift mode, 3
  endpoints mended at the pin;
- functional setup WNS +43.9 ps at SS (route-7: +39.9) and +157.3 ps at FF,
  TNS 0; hold WNS +19.5 ps at SS and +10.5 ps at FF (route-7: +17.2 and +9.8);
  no overflow on any layer.

Detailed routing took 1 h 36 min on 14 threads (30.5 GB at its peak) through
eight passes: 22,178, 3,488, 2,184, 105, 5, 1, 1 and 0 violations. The
clock-tree stage took 17 minutes, global routing with the route gate 39, the
final stage, GDS and views about 15, and the whole sign-off 24 minutes.

The whole sign-off of route-8 (``make signoff`` in the release clone at
commit 1a6104f, out folder ``multihull_dpc``) gave SIGNOFF FAIL with 26
checks passing and two failing, both on the project's records rather than on
the design: ``electrical`` found nothing under its pending row (no pin over
320 ps in any mode or corner; worst 293.3 ps at SS, ``place6278/A``), and
``record`` found setup slack 21.4 ps away from route-7's recorded +0.8 ps,
beyond 2% of the period. Everything else passes, ``slack`` among them (36
items): functional setup +22.2 ps at SS, +132.4 ps at TT and +167.4 ps at FF;
hold +21.1, +13.7 and +2.0 ps; shift setup +270.0 ps and shift hold +2.0 ps
at FF. The port registers lie within 29.7 ps of the ``core_clk`` mean and
28.2 ps of the ``pix_clk`` mean at SS (23.5 and 26.2 ps at TT, 20.6 and
25.1 ps at FF), so the specification's 30 ps holds at every corner. IR drop is
1.53% on VDD (10.7 mV at the pixel FIFO) and 1.36% on VSS (9.54 mV), clock
slew at TT 28.0 ps, 0 DRC violations; ``rtl`` proved 9,748 of 9,757
registers' next states and found no difference in 64 random runs. The own
checks pass: no removed cell at any stage, the floorplan and scan targets,
the Vt count (11.6% SLVT of 54,371 instances), the four-state reset and the
scan shift through all 40 chains.

The five worst paths of each mode and corner in route-8's sign-off:

.. code-block:: text

   func SS setup    22.2  g_plane[1].u_fetch.g_staging[0].bank[0] -> g_plane[1].u_fetch.g_bank[0] (SRAM)
                    22.6  g_plane[1].u_fetch.g_staging[0].bank[0] -> g_plane[1].u_fetch.g_bank[0] (SRAM)
                    24.8  u_axi_read.entry_valid[0] -> g_plane[2].u_fetch.g_staging[1].data[150]
                    26.1  g_plane[1].u_fetch.g_staging[0].bank[0] -> g_plane[1].u_fetch.g_bank[0] (SRAM)
                    28.5  g_plane[2].u_fetch.oldest -> g_plane[2].u_fetch.g_bank[2] (SRAM)
   func SS hold     21.1  u_ring.cmd_data[127] -> u_axi_read.capture_data[146]
                    21.5  u_ring.cmd_data[125] -> u_axi_read.capture_data[218]
                    22.7  u_ring.cmd_data[167] -> u_axi_read.capture_data[190]
                    23.1  u_ring.cmd_data[122] -> u_axi_read.capture_data[155]
                    24.8  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
   func TT setup   132.4  axi_arready -> u_axi_read.arvalid_q                      (port budget)
                   143.6  axi_rdata[56] -> u_axi_read.capture_data[56]
                   144.1  axi_rdata[8] -> u_axi_read.capture_data[8]
                   144.2  axi_rdata[250] -> u_axi_read.capture_data[250]
                   144.7  axi_rdata[53] -> u_axi_read.capture_data[53]
   func TT hold     13.7  g_plane[0].u_fetch.g_staging[0].data[134] -> u_axi_read.entry0_data[5]
                    14.2  u_ring.cmd_data[167] -> u_axi_read.capture_data[190]
                    14.5  u_ring.cmd_data[127] -> u_axi_read.capture_data[146]
                    16.3  g_plane[1].u_fetch.rise0[8] -> g_plane[0].u_fetch.next_inside1
                    17.2  u_ring.cmd_data[122] -> u_axi_read.capture_data[155]
   func FF setup   167.4  axi_arready -> u_axi_read.arvalid_q                      (port budget)
                   186.2  axi_rdata[56] -> u_axi_read.capture_data[56]
                   186.4  axi_rdata[250] -> u_axi_read.capture_data[250]
                   187.0  axi_rdata[54] -> u_axi_read.capture_data[54]
                   187.5  axi_rdata[8] -> u_axi_read.capture_data[8]
   func FF hold      2.0  g_plane[0].u_fetch.g_staging[0].data[134] -> u_axi_read.entry0_data[5]
                     5.0  g_plane[2].u_fetch.row_bursts[2] -> g_plane[2].u_fetch.bursts_left[2]
                     7.0  g_plane[2].u_fetch.previous_high[5] -> u_config.active_plane[206]
                     7.9  g_plane[0].u_fetch.pixels[4] -> u_config.active_plane[51]
                     8.7  g_blend[2].u_blend.valid[5] -> g_plane[2].u_fetch.pair_index[2]
   shift SS setup  270.0  u_timing_gen.start_req_frame -> u_config.psr_count[5]    (1.0 ns static bound)
                   279.4  cfg_ring_base[12] -> u_ring.req_addr[37]
                   282.7  cfg_ring_base[12] -> u_ring.req_addr[36]
                   289.3  cfg_ring_base[12] -> u_ring.req_addr[34]
                   290.7  cfg_ring_base[12] -> u_ring.req_addr[35]
   shift SS hold     4.9  scan_in[21] -> u_config.timing_req[9]                    (scan input)
                     7.8  scan_in[12] -> g_plane[0].u_fetch.fall1[11]
                    19.2  scan_in[9] -> u_config.rect_top[144]
                    19.7  scan_in[22] -> u_config.g_shadow[2].shadow[51]
                    21.1  u_ring.cmd_data[127] -> u_axi_read.capture_data[146]
   shift TT setup  369.8  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1 (0.5 ns crossing bound)
                   475.0  cfg_ring_base[12] -> u_ring.req_addr[37]
                   477.0  cfg_ring_base[12] -> u_ring.req_addr[36]
                   488.7  cfg_ring_base[12] -> u_ring.req_addr[34]
                   492.3  cfg_ring_base[12] -> u_ring.req_addr[35]
   shift TT hold     8.2  scan_in[21] -> u_config.timing_req[9]
                    11.5  scan_in[12] -> g_plane[0].u_fetch.fall1[11]
                    13.6  scan_in[20] -> u_config.timing_req[120]
                    13.7  g_plane[0].u_fetch.g_staging[0].data[134] -> u_axi_read.entry0_data[5]
                    14.2  u_ring.cmd_data[167] -> u_axi_read.capture_data[190]
   shift FF setup  404.1  u_timing_gen.vblank_toggle -> u_config.u_vblank_sync.stage1
                   587.1  cfg_ring_base[12] -> u_ring.req_addr[36]
                   589.2  cfg_ring_base[12] -> u_ring.req_addr[37]
                   602.8  cfg_ring_base[12] -> u_ring.req_addr[34]
                   609.0  cfg_ring_base[12] -> u_ring.req_addr[35]
   shift FF hold     2.0  g_plane[0].u_fetch.g_staging[0].data[134] -> u_axi_read.entry0_data[5]
                     5.0  g_plane[2].u_fetch.row_bursts[2] -> g_plane[2].u_fetch.bursts_left[2]
                     6.0  scan_in[20] -> u_config.timing_req[120]
                     7.0  g_plane[2].u_fetch.previous_high[5] -> u_config.active_plane[206]
                     7.3  scan_in[19] -> u_config.timing_req[118]

Setup at SS gained 21.4 ps over route-7 and is now bound by the plane
buffers' write inputs and the AXI entry registers. Hold at FF keeps 2.0 ps
(route-7: 3.3 ps), on a path from a fetcher's staging register into the AXI
read port's entry register, which both modes share; it is listed as a
weakness.

The electrical and both port-register rows were removed from
``signoff/pending`` (commit ebc09bf), and the figures were recorded with
``signoff run --only size,placement,slack,electrical,clocks,exceptions,constrained,routing,power --record``
on route-8's build (out folder ``route8_record``).

``make signoff`` in the same clone on commit 86da1a1 (the pending rows
removed and the record renewed; the flow's stamps unchanged, so it ran the
whole sign-off and the own checks on route-8's database, 22 minutes of
sign-off on 14 threads) gave SIGNOFF PASS. The last lines of its report:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1322 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS multihull_dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and of the own checks: ``check_cells: 0 removed cells`` from the synthesised
netlist (47,766 cells) to the final database (161,667 instances with
fillers), ``check_floorplan: passed``, ``vt mix of 6_final.odb: 15253 LVT,
32830 RVT, 6288 SLVT of 54371 instances, SLVT 11.6%``, ``RESET XCHECK PASS``
and ``scan_shift_tb: 40 chains shifted with 256 bits each beyond their
length, 0 mismatched``. This is release 1.1. The build was not repeated from
an empty folder at 86da1a1 or on one thread count throughout; route-9 below
did that at the next commit.

Route-9, the release built from an empty folder
-----------------------------------------------

Route-9 is a fresh clone of commit 7207ae4, which differs from release 1.1
(86da1a1) only in the README, the integration notes and the run records,
built from an empty build folder with the one command
``make signoff NUM_CORES=14`` (3 h 20 min wall clock; synthesis 3 min,
global placement 8, the clock-tree stage 18, global routing with the route
gate 35, detailed routing 1 h 26 min, the final stage 7). An ECO run of the
next section shared the machine during part of its detailed routing and of
its sign-off.

It reproduced route-8 exactly. The synthesised netlist, the placed and
clock-tree databases, the final DEF and the final netlist have the same
SHA-256 sums as route-8's (the routed database and the GDS differ only in
what they store besides the layout: the DEF written from them is the same).
The route gate read the same figures (+43.9 ps setup at SS, hold +19.5 and
+10.5 ps; 233 slew buffers on 136 nets; the port step at 31.3 ps with two
late registers unmoved), and detailed routing passed through the same
violation counts (22,178, 3,488, 2,184, 105, 5, 1, 1, 0). Every figure of
its sign-off report equals route-8's but the bench's run time.

The whole sign-off gave SIGNOFF PASS; the last lines of the run:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1702 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS multihull_dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every own check passed as on route-8: no removed cell from the
synthesised netlist to the final database, ``check_floorplan: passed`` (40
chains of 197 to 240 flops, 9,448 scan flops), SLVT 11.6% of 54,371
instances, ``RESET XCHECK PASS`` and ``SCAN SHIFT PASS`` (40 chains, 0
mismatched). The ``lock`` check had nothing to compare, as in every build
outside CI.


ECO on route-8
--------------

Route-8 passes sign-off without an ECO, so its own database is the one
signed off and handed off. The ECO stage was run on it (``make eco`` in the
release clone, eight threads) to show the stage on a routed database of this
size.

Eco-8 took route-8's database with the final stage's extracted parasitics.
The stage's own figures before any edit equal sign-off's: setup +22.2 ps and
hold +21.1 ps at SS, hold +2.0 ps at FF, and port registers up to 29.7 ps
from their clock's mean (the two measures agree on this database; their
difference on route-6, 34.4 against 47.8 ps, was not explained). Its edits: one leaf net of early port registers trimmed, no
clock repeater, one slew buffer (two nets over the 10% margin), no setup
repair, 18 hold buffers with the scan controls free and 110 in the shift
mode, which took hold at FF to +10.3 ps on the extracted parasitics (new
nets with pin loads only). Legalisation moved new cells by 9.5 µm at most,
and 779 nets lost their wires. Detailed routing stopped at once in its first
pass with ``[ERROR DRT-1231] Pin g_blend\[1\].u_blend.g_pixel\[0\].g_comp\[0\].stage2_src_sum\[5\]$_DFF_P_/SE
does not have access point``. The pin's net (``net7431``, a scan-enable
branch of 53 pins) kept its wire and had no changed cell within 3 µm. The
router raises this error when a worker box holds a pin, found through the
net's wires in the box, but none of that pin's access points; on a routed
database the first pass searches and repairs with every kept wire in place,
which a route from scratch never does in its first pass. That reading of the
router's code is the probable cause, not a confirmed one.

The stage now runs in two sessions: ``flow/eco.tcl`` makes the edits and
writes ``5_4_eco_edit.odb``, and ``flow/eco_route.tcl`` routes it. When the
router stops with DRT-1231, the nets of the pins it names lose their wires
and routing starts again in the same session, at most three times.

- eco-8a ran the routing session on eco-8's edited database: restart 1 took
  the wire off ``net7431``, and the first pass then ran past the point where
  it had stopped, to 70% (1,208 violations), where a memory guard stopped it
  so that route-9's detailed routing kept its memory.
- eco-8b ran the whole stage again (``make eco`` at commit 656d622), with
  the same edits and the same restart. The first pass took 33 minutes on
  eight threads and left 2,139 violations (27.4 GB at its peak); the second
  pass searched the whole die again at about the same pace.
