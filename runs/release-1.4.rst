Release 1.4: a port register far from its tree
==============================================

Release 1.4 is release 1.3's RTL laid out again from synthesis with one
change to the flow: the port step after the clock tree can now move a late
port register that has no leaf net of its own tree within reach. Release
1.3 (runs route-12 and eco-12) was not signed off because one port register
was clocked 94.2 ps after the ``core_clk`` register mean at SS.

The late port register of release 1.3
-------------------------------------

``u_event_router.dmc_src[2]`` launches the output ``evt_dmc_src[2]``, whose
pin lies on the south edge at x = 90.8 µm among the other event outputs. It
is also the first register of scan chain 15. In route-12's placement without
the pins, the register lay at (211.8, 97.1) µm, the pin placer put
``scan_in[15]`` under it at x = 212.3 µm, and global placement then drew the
register to (251.0, 18.0) µm, toward the next flop of its chain (at
x = 252.6 µm before the pins were placed), 178 µm from its port pin. The tree gave it a leaf buffer there, behind a repair buffer at
the end of a 150 µm branch from x = 103 µm. At the clock-tree stage the port
step's last round left one late register, with the worst offset 35.0 ps on
placement parasitics; after global routing it read 97.2 ps, and in
sign-off 97.5 ps before the timing ECO and 94.2 ps after it. Every clock net
within 60 µm of it belongs to the line buffer's gated clock, whose leaves
clock other registers with another enable, so the port step after the tree,
which moved a clock pin only onto a leaf net of the same gate or trunk within
30 µm, and the timing ECO, within 60 µm, left it where it was. Release 1.3's
pending row and README put the register "by its output pin", and its run
record put the pin at x = 250 µm; the pin is at x = 90.8 µm, and that record
now says so.

The mend
--------

``flow/port_clocks.tcl`` keeps its rounds: early port registers get a trim
buffer, then a late one moves its clock pin to an earlier leaf net of its own
gate or trunk within 30 µm. A late port register for which no such net lies
within 30 µm, whether or not another register took it that round, now moves,
cell and clock pin, among the registers of the leaf net of its gate or trunk
that lies nearest its port pins (the mean of the pins its paths start or end
at), and the timing repair that follows the step mends its data paths'
timing; buffers that repair had placed for its old place stay (section What
it left). The
step runs after the tree and again after global routing, so a register that
routing makes late is caught there too. Any port register left away from the
leaves of its own tree is handled so, whatever placed it there.

A first form moved every late register that found no free net within reach
that round. On route-12's placed database it moved at least 16 AXI capture
registers 30.9 to 62.6 µm out of the strip under their pins in the fourth
round (the log was overwritten by the next try), where the old step had found
a net within reach for every late register but ``dmc_src[2]`` over its later
rounds. That try was stopped at the clock-tree stage, and the step now moves
a register only when no net lies within reach at all. On route-12's placed
database it then moved only
``dmc_src[2]``, 157.7 µm to a trimmed leaf net beside the other event
registers, and the worst port register at the clock-tree stage read 19.6 ps
from its clock's mean, where route-12 read 35.0 ps.

Route-13: one make signoff
--------------------------

Run route-13 is ``make signoff NUM_CORES=12`` in a clean clone of commit
9338651 (the mend, and ``signoff/pending`` without the port-skew row) with an
empty build folder. It took 4 h 7 min and ended with exit status 0. The
placement equalled route-12's: the port step at the clock-tree stage read
the same first rounds, then moved ``dmc_src[2]``::

   Port register clocks, round 3: 2 leaf nets trimmed, 0 of 39 late registers moved (0 to a leaf net out of reach), worst 41.0 ps off
   Port register u_event_router.dmc_src\[2\]$_SDFF_PP0_ moved 157.7 um to leaf net port_trim_0_58100_net
   Port register clocks, round 4: 0 leaf nets trimmed, 24 of 39 late registers moved (1 to a leaf net out of reach), worst 41.0 ps off
   Port register clocks, round 5: 0 leaf nets trimmed, 15 of 15 late registers moved (0 to a leaf net out of reach), worst 39.8 ps off
   Port register clocks, round 6: 0 leaf nets trimmed, 0 of 0 late registers moved (0 to a leaf net out of reach), worst 19.6 ps off
   Port register clocks after global routing, round 1: 0 leaf nets trimmed, 0 of 0 late registers moved (0 to a leaf net out of reach), worst 18.2 ps off
   global route slow: functional setup WNS 33.9 ps, TNS 0.0 ps, hold WNS 29.3 ps
   global route fast: functional setup WNS 141.5 ps, TNS 0.0 ps, hold WNS 5.0 ps

Synthesis to the final stage took 2 h 26 min, detailed routing 79 minutes
(22,427, 3,010, 2,246, 66, 6, 6, 0 violations), 17 minutes more than
route-12's on 14 threads. The timing ECO (57 minutes: edit 4, routing 45,
final stage and GDS 9) added one slew buffer and 18 hold buffers, moved no
port register, and routed 35 nets again (477, 16, 7, 3, 3, 0)::

   eco before fast: setup WNS 160.1 ps, TNS 0.0 ps, hold WNS 0.3 ps, TNS 0.0 ps
   eco after fast: setup WNS 160.1 ps, TNS 0.0 ps, hold WNS 5.4 ps, TNS 0.0 ps

The sign-off of the ECO's database, on twelve threads (29 minutes), gave::

   SIGNOFF PASS multihull_dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   port_skew/func/SS/core_clk: 0.030629 ns (at most 0.05), u_axi_read.capture_data[114]$_DFF_P_/CLK at 0.425, mean 0.3944; 0 of 330 port registers over
   port_skew/func/SS/pix_clk: 0.011584 ns (at most 0.14285), u_timing_gen.vid_su_first[7]$_SDFF_PP0_/CLK at 0.2387, mean 0.2271; 0 of 90 port registers over
   setup/func/SS: 0.025321 ns (at least 0), g_plane[1].u_fetch.oldest$_SDFFE_PP0P_/QN to g_plane[1].u_fetch.g_bank[1].u_bank.u_ram/wd_in[25]
   hold/func/FF: 0.00533 ns (at least 0), g_plane[0].u_fetch.g_staging[1].data[131]$_DFF_P_/QN to u_axi_read.capture_data[93]$_DFF_P_/SI
   slew/func/SS: 0 pins over; worst g_plane[2].u_fetch.g_staging[0].data[213]$_DFF_P_/D 0.2835 ns (at most 0.32)
   drop/VDD: 1.5327 % (at most 2), 10.7 mV at u_pixel_fifo.u_sram.u_ram (257.17, 70.08)
   drop/VSS: 1.296 % (at most 2), 9.07 mV at clkbuf_2_2__f_u_line_buffer.buffer_clk (175.176, 36.18)
   mutants all: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)

A second whole sign-off of the same database with ``--record`` on 14
threads (29 minutes) gave ``SIGNOFF PASS multihull_dpc: 27 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record`` and
wrote its figures into ``runs/signoff.csv``. ``lock`` had nothing to compare
in the clone, which lies outside the
project's work area; ``signoff lock`` in the project read ``LOCK PASS``. The
own checks in the same run printed ``check_cells: 0 removed cells`` for every
database from synthesis to the ECO's final one, ``check_floorplan: passed,
2 failures listed in signoff/pending``, ``RESET XCHECK PASS``, ``vt mix of
6_final.odb: 15549 LVT, 34383 RVT, 6139 SLVT of 56071 instances, SLVT 10.9%``
and ``SCAN SHIFT PASS`` (40 chains shifted with 256 bits each beyond their
length, 0 mismatched).

What it left
------------

The worst port register, ``u_axi_read.capture_data[114]``, is 30.6 ps from
the ``core_clk`` mean at SS, 0.6 ps beyond the specification's 30 ps; it was
within 18.2 ps on global-route parasitics, and the timing ECO moves only
port registers more than 40 ps late. The moved register ``dmc_src[2]`` kept
the output buffers that repair had placed at its old place: its output net
runs from (99.6, 24.6) µm through buffers at x = 129 µm and y = 82 µm, then
x = 252 µm and x = 238 µm, to the inverter and output buffer by its pin at
x = 90.8 µm. Its output met its budget, but its clock-to-output in the views
is 786.7 ps slow (route-12: 733.4 ps) against at most 606.9 ps on every other
output. Its scan input now comes from ``dmc_src[1]``, since the chain order
after the port step follows the clock arrival. Both are listed in the README
as weaknesses; neither was mended in this release.
