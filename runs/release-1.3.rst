Release 1.3: frame numbers, stray beats and the supply layers
=============================================================

Release 1.3 is a new layout from synthesis. Its RTL is release 1.1's with the
stray-beat change of release 1.2 and a frame number in the pixel FIFO. Its
power grid is release 1.1's, with supply straps on M7: grids without them
were tried and missed the static drop limit, so the layer target is listed as
a miss (section Supply metal on M7). Release 1.2 had carried the
stray-beat change as a functional ECO on release 1.1's routed database and
missed setup at SS (run stray-7); that change now comes in through synthesis.
The ECO's scripts, patches and sign-off configuration stay in ``eco/`` and
``signoff/multihull_dpc_stray.toml``, outside the build, and run at commit
a9c5961.

An abandoned frame's first word
-------------------------------

A repeat starved from line 8 of the frame before it was shown black, as the
interface allows, and its plane data returned in its own vblank. The
compositor then finished that frame's line 0 and wrote it into the pixel FIFO
with the first-of-frame mark after the frame's vblank start. The timing
generator, which drops words after every vblank start until it meets a
first-of-frame word, held that word as the next frame's line 0. A flip taken
in the same vblank flushed the compositor, but not the FIFO, so the next frame
opened with the old set's pixels. The new test ``abandoned_first_word``
(``+test=underflow,late_frame,stray_abandoned,abandoned_first_word +seed=17``)
shows it on the RTL before the change::

   BENCH FAIL at 539674.886 ns: frame 6 line 0 pair 0: vid_data a9401006a500400 is pair 0 of line 0 of frame 5, shown after that frame's vblank start
   abandoned_first_word: flip beat 702 cycles after the plane beats, frame 6 has 0 pairs of set 2, 0 black, 66 of frame 5

The line sequencer now writes the start answer's one-bit frame number into
bit 61 of a frame's first word (bit 61 marks a line's first word elsewhere,
and a frame's first word is always a line's first word too). The generator
takes a first word only when its number is that of the frame answered last,
and forgets a held first word when an answer arrives, since every word in the
FIFO at that time was composed for an earlier frame. After the change::

   abandoned_first_word: flip beat 702 cycles after the plane beats, frame 6 has 768 pairs of set 2, 0 black, 0 of frame 5

Two more tests cover what the one-bit number rests on. ``abandoned_twice``
starves and composes late two repeats in a row before the flip; it passes, and
fails on a copy of the RTL whose generator ignores bit 61. ``shortest_compose``
flips every frame with every plane disabled and then with one pair a line at
a one-cycle fabric; it passes, and fails on copies that delay the answer into
the generator by nine or more pixel clocks, so on the shortest composition
path the answer leads the frame's first word by about eight pixel clocks. The
whole bench passes (16 of 16 runs), and the mutants run kills every mutant
that it draws (run fn1).

Supply metal on M7
------------------

Release 1.1's grid feeds every rail and macro bar from vertical M7 straps
(0.288 µm, one of each net every 5.4 µm, every 2.7 µm over the FIFO macro),
because M8 runs horizontally like the rails, and a stack from M9 down to a rail
that lies under an M8 strap of the other net cannot pass it. The straps take
a tenth of M7, and the floorplan check had been widened to pass them. The
check again fails on any supply shape outside the M1 and M2 rails and the M8
and M9 mesh, except a via-stack pad that lies inside the vias that meet it. On
release 1.1's grid it reports::

   FAIL VDD has 45 supply shapes on M7 that are neither M1 or M2 rails nor via-stack pads
   FAIL VSS has 48 supply shapes on M7 that are neither M1 or M2 rails nor via-stack pads

Grids without M7 were tried on this release's floorplan. With stacks from M9
to the rails and narrow M8 straps over every rail in one pdngen grid, pdngen
left 15 rail regions unconnected (PDN-0178, PDN-0179). Vias from M2 to an M8
strap running over the rail were all removed (PDN-0195). Built in two passes,
rails, M9 straps and stacks first and the M8 straps after, every shape was
connected, and run route-11 took that grid (stacks four cuts wide over the
plane and line buffers, the full strap width over the FIFO macro) through
detailed routing with no overflow and 2.1% of M7 used at global routing. Its
sign-off failed on the drop::

   fail drop/VDD: 7.0361 % (at most 2), 49.3 mV at u_pixel_fifo.u_sram.u_ram (257.17, 70.08)
   fail drop/VSS: 11.999 % (at most 2), 84 mV at u_line_buffer.g_bank[5].u_sram.u_ram (228.788, 44.064)
   fail rule/M7.W.2: 6 of 'Max. horizontal width of M7 : 640nm' at (254.26, 57.02) in multihull_dpc, ...

The second pass had taken the stacks' M8 pads for obstructions and left only
scraps of each M8 strap (1,940 M8 segments in the whole VSS network that
sign-off's analysis solved), so M8 spread almost no current across the M9
straps, and the FIFO's full-width stacks broke the M7 width rule. M8 straps
drawn by script over every rail, lying on the stacks' pads, were then added to
route-11's database (runs meshtest and meshtest2, sign-off's ``power`` and
``ir`` alone):

.. list-table::
   :header-rows: 1

   * - Database
     - VDD
     - VSS
   * - route-11 (pdngen's M8 scraps)
     - 7.04%, FIFO macro
     - 12.00%, line-buffer bank 5
   * - meshtest: M8 over every rail
     - 5.42%, line-buffer bank 1
     - 6.52%, line-buffer bank 5
   * - meshtest2: the same, macro stacks four cuts wide
     - 5.09%, line-buffer bank 1
     - 4.71%, line-buffer bank 4
   * - release 1.1 (route-8, M7 carriers)
     - 1.53%, FIFO macro
     - 1.36%, a clock buffer

The rails stop at the macro halos, and so did those M8 straps, so the six
line-buffer macros in the south-east, 84 µm high, were fed across their width
by M9 alone. An M8 mesh over the macros would have to follow each macro's own
bar pitch (0.768 µm) and clear its stacks of the other net, and no such grid
could be tried and signed off in this round. The grid is therefore release
1.1's, and the layer target stands as a miss in ``signoff/pending``
(``supply_layers``) with the floorplan check reporting it; the specification
(Power grid and IR drop) derives the grid.

Route-11's timing misses and the ECO stage
------------------------------------------

Route-11's sign-off met setup in both modes at every corner (+19.4 ps at SS,
on plane 1's write data into its buffer macros) and missed hold by up to
8.2 ps on the scan inputs of seven registers, where a register's output feeds
the next one in its chain (``u_line_buffer.fifo_data[61]`` to a pointer
synchroniser of the pixel FIFO, 8.2 ps at SS; ``g_blend[2]`` to the read
port's entry registers, 5.5 ps at FF), one pin over the slew limit
(``_64972_/B1``, 340.7 ps) and one port register 69.1 ps behind its clock's
mean (``u_event_router.dmc_src[2]``, whose leaf buffer sits behind a repair
buffer on the register trunk).

The timing ECO stage was cut down to these three kinds of repair on the
extracted parasitics: slew, hold with the scan controls free and then in the
shift mode, and port registers more than 40 ps late, each moved to the leaf
net of its own tree within 30 µm whose registers lie nearest the clock's mean.
Only the nets of new or changed cells and the leaf nets whose sinks changed
lose their wires. Run eco-11 on route-11 added 56 hold buffers and four repair
buffers and moved 14 port registers, and its edit read::

   eco before slow: setup WNS 19.4 ps, TNS 0.0 ps, hold WNS -8.2 ps, TNS -15.1 ps
   eco after slow: setup WNS 19.4 ps, TNS 0.0 ps, hold WNS 24.5 ps, TNS 0.0 ps
   eco after fast: setup WNS 152.1 ps, TNS 0.0 ps, hold WNS 5.1 ps, TNS 0.0 ps

Its detailed routing met DRT-1231 on net ``_00574_``, restarted with that
net's wires taken off too, and then stayed at 278 violations for several
iterations, 260 of them M1 and M2 spacings between the rails and the root
nets of clock gates, which the edit had not touched. It was stopped, since
route-11's grid was not kept. The stage now also moves registers only onto
leaf nets (driven by a clock buffer, with no buffer or gate among the loads).

Route-12 and its timing ECO
---------------------------

Run route-12 built this release from an empty build folder with
``make views NUM_CORES=14`` at commit 205fb89 (the flow and RTL of commit
2a20bc3). Synthesis gave 48,970 cells with no removed cell, the floorplan
check passed with the two M7 failures that ``signoff/pending`` lists, and
global routing read::

   global route slow: functional setup WNS 26.1 ps, TNS 0.0 ps, hold WNS 22.4 ps
   global route fast: functional setup WNS 129.4 ps, TNS 0.0 ps, hold WNS 7.3 ps

Detailed routing took 62 minutes and converged (22,488, 3,139, 2,313 ...
2, 1, 1, 0 violations). A first build of the same commit in an earlier
session had read the same global-route figures and the same first violation
counts before the session ended; it was not kept.

Its database was signed off on its own (``-D variant=base``, 78 minutes on
four threads) and gave SIGNOFF FAIL with 26 checks passing, ``drc``,
``lvs``, ``ir``, ``equiv``, ``rtl``, ``gatesim``, ``bench`` (16 of 16) and
``mutants`` among them, and three failing::

   fail hold/scan_shift/FF: -0.001225 ns (at least 0), scan_in[3] to u_line_buffer.held_pair[4]$_DFFE_PP_/SI; 1 of 20477 endpoints miss
   fail port_skew/func/SS/core_clk: 0.097487 ns (at most 0.05), u_event_router.dmc_src[2]$_SDFF_PP0_/CLK at 0.4952, mean 0.3977; 1 of 330 port registers over
   fail cell_area_um2: 8384.3, recorded as 8219.8 (within 164)

``record`` compared the figures with release 1.1's, and setup at SS kept
23.9 ps. The late port register, which drives ``dmc_src[2]`` (pin on the
south edge at x = 90.8 µm), lies at x = 250 µm, and its leaf buffer hangs behind a repair buffer at the end of a
150 µm branch from x = 103 µm; every other clock net within 60 µm belongs
to the line buffer's gated clock, so no leaf net of its own tree lay near
(route-11 had the same register, 69.1 ps late).

The timing ECO's edit (eco-12a) found that register and moved nothing, added
two slew buffers on three nets and six hold buffers (five with the scan
controls free, one in the shift mode), and read::

   eco before fast: setup WNS 149.6 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
   eco after fast: setup WNS 149.6 ps, TNS 0.0 ps, hold WNS 5.2 ps, TNS 0.0 ps

Only 16 nets lost their wires, yet the first pass of detailed routing, which
searches the whole block on a routed database (16 minutes), found 363
violations, and the next passes stayed at 231 and 234, of them 82 M1 and 147
M2 spacings, as in eco-11. The stage was stopped. The clock nets with a
non-default rule (74: the trunks and the gated clocks' root nets) then lost
their wires too, to be routed again from their guides, as the flow's own
detailed routing routes them. In eco-12 the first pass found 375 violations,
none on M1, and routing converged (375, 23, 15, 1, 1, 0) in 42 minutes.
Two comments of the ECO scripts were corrected after eco-12 ran them; their
code is as eco-12 ran it. The
port reach had been widened from 30 to 60 µm for that register, which found
no net there either.

Eco-12's sign-off, run with ``--record`` on ten threads (36 minutes), gave::

   SIGNOFF FAIL multihull_dpc (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail port_skew/func/SS/core_clk: 0.094185 ns (at most 0.05), u_event_router.dmc_src[2]$_SDFF_PP0_/CLK at 0.4941, mean 0.3999; 1 of 330 port registers over
   setup/func/SS : 0.028185 ns (at least 0), g_plane[1].u_fetch.control[3]$_SDFF_PP0_/QN to g_plane[1].u_fetch.g_bank[0].u_bank.u_ram/wd_in[57]
   hold/func/FF : 0.009221 ns (at least 0), g_plane[0].u_fetch.g_staging[1].data[229]$_DFF_P_/QN to u_axi_read.capture_data[151]$_DFF_P_/SI
   hold/scan_shift/FF : 0.008265 ns (at least 0), scan_in[39] to u_timing_gen.vblank_timing_taken$_SDFFE_PP0P_/SI
   slew/func/SS : 0 pins over; worst _64358_/B1 0.2895 ns (at most 0.32)
   drop/VDD : 1.5333 % (at most 2), 10.7 mV at u_pixel_fifo.u_sram.u_ram (257.17, 70.08)
   drop/VSS : 1.2946 % (at most 2), 9.06 mV at u_line_buffer.u_clock_gate.u_icg_u_line_buffer.g_bank[4].u_sram.u_ram (174.366, 85.86)
   all : 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)

The port register is listed in ``signoff/pending``, and a second whole run
without ``--record`` gave ::

   SIGNOFF OPEN multihull_dpc (not signed off): 28 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on eco-12's database
passed: ``check_cells`` found no removed cell in any database from synthesis
to the ECO's final one, the Vt count read ``SLVT 10.9%`` of 56,044
instances, and the scan shift ``SCAN SHIFT PASS`` (40 chains shifted with
256 bits each beyond their length, 0 mismatched); ``RESET XCHECK PASS`` on the
RTL. The floorplan check, on route-12's placed database, passed with the two
M7 failures that ``signoff/pending`` lists.
