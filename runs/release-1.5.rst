Release 1.5: port registers after detailed routing
==================================================

Release 1.5 is release 1.4's RTL and flow with one change to the timing ECO
on the routed database: it now moves every port register more than 25 ps
from its clock's mean, and judges where to move it by the register nearest
it. Release 1.4 (runs route-13 and eco-13) gave SIGNOFF PASS, but one port
register, ``u_axi_read.capture_data[114]``, was clocked 30.6 ps after the
``core_clk`` register mean at SS, 0.6 ps beyond the specification's 30 ps
(section Timing budgets, row Port reference); sign-off's own bar is 50 ps.

Cause
-----

The port step (``flow/port_clocks.tcl``) runs for the last time after global
routing, on its parasitics, and left every port register within 18.2 ps of
its clock's mean there. Detailed routing and extraction moved the clock
arrivals again, and nothing after them looked at a port register less than
40 ps from the mean: the timing ECO (``flow/eco.tcl``) moved only registers
more than 40 ps late. On route-14's routed database, which gave route-13's
figures at every stage before the ECO, 24 ``core_clk`` port registers read more than 25 ps after the
mean before the ECO, all of them AXI capture registers, four beyond 30 ps
(``capture_data[114]`` 30.6, ``[119]`` 30.4, ``[118]`` 30.3, ``[145]``
30.2 ps).

Route-14: the window at 25 ps, candidates by their mean
-------------------------------------------------------

Run route-14 is ``make signoff NUM_CORES=12`` in a clean clone of commit
7067f83 with an empty build folder (2 h 23 min). That commit kept the ECO's
choice of net, the leaf net of the register's own gate or trunk whose driver
lies within 60 µm and whose registers' mean offset lies nearest the clock's
mean, and lowered the bar to 25 ps, early or late. Route-14 equalled
route-13 up to the ECO (detailed routing 22,427, 3,010, 2,246, 66, 6, 6, 0
violations; global route's port step again 18.2 ps). The ECO then moved 20
of the 24 registers, several of them onto the port step's trim nets, which a
BUFx4 drives, 55 to 60 µm from the register. Its sign-off gave::

   SIGNOFF FAIL multihull_dpc (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   hold/func/SS: -0.009134 ns (at least 0), g_plane[0].u_fetch.row_bursts[4]$_DFF_P_/QN to u_axi_read.capture_data[26]$_DFF_P_/SI; 1 of 20437 endpoints miss
   slew/func/TT: 62.962 ps (at most 60), u_axi_read.capture_data[173]$_DFF_P_/CLK; 2 of 9449 pins over
   port_skew/func/SS/core_clk: 0.042783 ns (at most 0.05), u_axi_read.capture_data[102]$_DFF_P_/CLK at 0.4373, mean 0.3945; 0 of 330 port registers over

Reading the ECO's database on its extracted parasitics showed the cause: a
net's mean offset is no estimate of the arrival at a register joined to it
far from its driver. ``capture_data[102]`` went from 27.7 ps to 42.8 ps,
59.7 µm from the driver of ``port_trim_0_58079_net``, whose other registers,
within 3 µm of the driver, read 28.1 to 30.1 ps; ``capture_data[173]``
reached 42.5 ps on another trim net, 59.0 µm away, with a clock slew of
63 ps at TT. The added wire also made the trim nets' own registers later:
``capture_data[26]``, on a trim net that took a register 56 µm away, read
31.1 ps, and its scan input missed hold. The own checks of that run passed
(no removed cell, floorplan with the 2 listed failures, reset X check, SLVT
10.9% of 56,076 instances, scan shift through 40 chains).

The mend
--------

Commit 2b43ec3 changes how the ECO chooses. For each port register more than
25 ps from its clock's mean at either corner, farthest first, the ECO looks
at every leaf net of the register's own clock gate or trunk, and takes the
register on that net nearest the moved one, if it lies within 15 µm. That
register's offset is the estimate, since the router joins the new pin to the
net near it, and 15 µm of wire adds about 3 fF. The net whose estimate lies
nearest the mean, and within 20 ps of it, takes the register. Each net takes
one register, and no net that holds a port register beyond the window takes
one, since the added load would carry that register further. A register with
no such net stays, and the ECO reports it.

On route-14's routed database this chose 12 of the 24 registers, among them
the four beyond 30 ps, each to a net whose nearest register read +16.5 to
+19.9 ps::

   DRY u_axi_read.capture_data\[114\]$_DFF_P_ +30.6 -> clknet_leaf_96_core_clk_regs est +18.0
   DRY u_axi_read.capture_data\[119\]$_DFF_P_ +30.4 -> clknet_leaf_85_core_clk_regs est +19.8
   DRY u_axi_read.capture_data\[118\]$_DFF_P_ +30.3 -> clknet_leaf_101_core_clk_regs est +19.9
   DRY u_axi_read.capture_data\[145\]$_DFF_P_ +30.2 -> clknet_leaf_81_core_clk_regs est +19.6

The other twelve, at 25.1 to 29.2 ps, found no such net and stayed; their
nets took no register. A run of the mended ECO on a copy of route-14's
database, on three threads beside route-15's detailed routing, was killed
for want of memory (the two routers needed about 26 and 30 GB of the
machine's 48) and gave no result; route-15 is the only run of the mend.

Route-15: one make signoff
--------------------------

Run route-15 is ``make signoff NUM_CORES=12`` in a clean clone of commit
2b43ec3 with an empty build folder. It took 2 h 23 min and ended with exit
status 0: synthesis to the final stage 1 h 29 min (clock tree 10 minutes,
global routing 18, detailed routing 50, with the same counts as route-13),
the timing ECO 34 minutes (routing 24), the views 2 minutes, the whole
sign-off on twelve threads 17 minutes and the own checks 2 minutes. The ECO
log read::

   eco before slow: setup WNS 25.3 ps, TNS 0.0 ps, hold WNS 11.9 ps, TNS 0.0 ps
   eco before fast: setup WNS 160.1 ps, TNS 0.0 ps, hold WNS 0.3 ps, TNS 0.0 ps
   ECO: port register u_axi_read.capture_data\[134\]$_DFF_P_ is +29.2 ps from its clock's mean, with no free leaf net of its tree whose nearest register within 15 um lies nearer the mean
   ECO: 12 of 24 port registers more than 25 ps from their clock's mean moved to a leaf net nearer it
   eco after fast: setup WNS 160.1 ps, TNS 0.0 ps, hold WNS 5.7 ps, TNS 0.0 ps
   ECO: 58 nets to route again

It added one slew buffer and 21 hold buffers, and routed again from 681
violations to 0. The sign-off of the ECO's database gave::

   SIGNOFF PASS multihull_dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   port_skew/func/SS/core_clk: 0.028182 ns (at most 0.05), u_axi_read.capture_data[151]$_DFF_P_/CLK at 0.4226, mean 0.3944; 0 of 330 port registers over
   port_skew/func/SS/pix_clk: 0.011584 ns (at most 0.14285), u_timing_gen.vid_su_first[7]$_SDFF_PP0_/CLK at 0.2387, mean 0.2271; 0 of 90 port registers over
   setup/func/SS: 0.025321 ns (at least 0), g_plane[1].u_fetch.oldest$_SDFFE_PP0P_/QN to g_plane[1].u_fetch.g_bank[1].u_bank.u_ram/wd_in[25]
   hold/func/FF: 0.005445 ns (at least 0), g_blend[1].u_blend.stage1_dst[42]$_DFF_P_/QN to u_damage.band_first[0]$_SDFFCE_PP0P_/SI
   slew/func/TT: 29.086 ps (at most 60), u_axi_read.capture_data[136]$_DFF_P_/CLK; 0 of 9449 pins over
   slew/func/SS: 0 pins over; worst g_plane[2].u_fetch.g_staging[0].data[213]$_DFF_P_/D 0.2835 ns (at most 0.32)
   drop/VDD: 1.5327 % (at most 2), 10.7 mV at u_pixel_fifo.u_sram.u_ram (257.17, 70.08)
   drop/VSS: 1.296 % (at most 2), 9.07 mV at clkbuf_2_2__f_u_line_buffer.buffer_clk (175.176, 36.18)
   rtl registers: 9747 of 9758 registers' next states proved equal to the RTL
   mutants all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)

So every port register lies within 28.2 ps of the ``core_clk`` mean and
11.6 ps of the ``pix_clk`` mean at SS (23.2 and 12.2 ps at TT, 20.6 and
12.9 ps at FF). ``lock`` had nothing to compare in the clone, which lies
outside the project's work area. The own checks in the same run printed
``check_cells: 0 removed cells`` for every database from synthesis to the
ECO's final one, ``check_floorplan: passed, 2 failures listed in
signoff/pending``, ``RESET XCHECK PASS``, ``vt mix of 6_final.odb: 15549
LVT, 34386 RVT, 6139 SLVT of 56074 instances, SLVT 10.9%`` and ``SCAN SHIFT
PASS`` (40 chains shifted with 256 bits each beyond their length, 0
mismatched). A second whole sign-off of the same database with ``--record``
on twelve threads (18 minutes) gave ``SIGNOFF PASS multihull_dpc: 27
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults,
record`` and wrote its figures into ``runs/signoff.csv``; ``signoff lock``
in the project read ``LOCK PASS``.

The final stage's report of the ECO's database puts the macro clock pins
44.7 to 66.0 ps ahead of the register mean at SS and 30.5 to 44.4 ps at FF,
with one hold buffer on a macro input. The views' rising clock-to-output
arcs equal eco-13's: 321.3 to 786.7 ps slow and 192.0 to 508.5 ps fast, the
largest on ``evt_dmc_src[2]``.

What it left
------------

Twelve ``core_clk`` port registers stayed between 25 and 30 ps in the ECO,
since no leaf net nearby qualified; the worst, ``capture_data[151]``, reads
28.2 ps in sign-off, 1.8 ps inside the specification's bar. The ECO judges a
move on the extracted parasitics of the nets before it, and a register that
detailed routing carries beyond 30 ps with no qualifying net within 15 µm
would stay there; the ECO reports such a register by name. The other
weaknesses of release 1.4 stand: ``evt_dmc_src[2]``'s output detour, the
pixel FIFO's write clock (66.0 ps, beyond review R7's 60 ps) and the M7
supply straps.
