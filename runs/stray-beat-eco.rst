Release 1.2: the stray-beat ECO
===============================

Release 1.1 stalled its read port, or took the beat as data, when the fabric
returned a beat for an ID with no burst outstanding. Release 1.2 drops such a
beat and adds an occurrence of the AXI-error event, as a functional ECO on
release 1.1's routed database. The frozen RTL, constraints and flow scripts
stay as they are, so ``make`` rebuilds release 1.1 first (run route-10 here),
and the ECO's patches in ``eco/`` are applied to a copy in the build folder.

The change
----------

The review of the planned change (design review, section Review of the
stray-beat change) showed that classifying a beat in the capture register put
up to eleven gate levels in series with the read port's worst paths, which
keep 22 to 25 ps of setup at SS, and that a burst counted from the request's
acceptance let a beat arriving before the AR handshake be taken as data. The
patch therefore classifies the beat before it is captured, from ``axi_rid``
and registers only, and captures a stray beat with ID 15, which no requester
answers. A burst counts from the edge after its handshake: the request still
offered on the address channel is subtracted from its requester's count, as
are the live last beats in the capture register and the two entries. The
fetchers give their ``pending`` count, saturated at 7, and the ring reader its
``rsp_ready`` register. No register is added, and only the four ID capture
registers and the AXI-error register get a new next-state function.

The ECO stage
-------------

``eco/edit.tcl`` runs on route-10's routed database with the final stage's
extracted parasitics. It reads the synthesised netlists of release 1.1 and of
the patched copy (synthesised with the frozen settings and the restricted
kit), numbers every net by its structure over registers, macros and ports, and
copies into the database the new cone of each register named in the Makefile
(``STRAY_REGISTERS``). Where the database holds a net of the same structure
under the same driver's name, the copy stops there. Gates left driving nothing
are removed, back along their inputs. The new cells start at the mean place
of the cells they connect to, and only they move in legalisation.

Synthesis names a register after a wire that it drives. A first form of the
patch exported the fetchers' ``pending`` register as a port, and the patched
synthesis then called it ``rsp_outstanding``, so the stage found no such
register in the database (``the database has no counterpart of
g_plane\[2\].u_fetch.rsp_outstanding\[7\]$_SDFF_PN0_ QN``). The patch now
exports a saturated copy through a multiplexer, and the stage stops at once
when the two syntheses do not hold the same registers. ABC also maps the whole
design again for every change, so the two syntheses share almost no gate
structure outside registers: compared gate by gate, 3,961 of 20,866 cone roots
differed for a first draft of the patch that changed one unit. The registers to copy are therefore named
from the RTL change, and sign-off's ``equiv`` proves the result against the
patched synthesis.

Setup against hold on the stray check
-------------------------------------

The check sits on the ``axi_rid`` input path, which has 350 ps inside the block
less the uncertainty and setup, and which release 1.1 padded with up to seven
hold buffers (``input399``, ``hold8014`` and the like), because the port's
minimum input delay is 0. ABC maps the copied cone for an input that arrives
at the start of the cycle, so ``axi_rid`` enters it five levels deep. Each ID
bit is also read straight from its port (``capture_id[k] = axi_rid[k] | stray``),
so the same ports feed a path of two gates and one of seven.

- stray-1 took each port's net after its first hold buffer and let the flow's
  hold repair work in both modes: setup at SS fell to -62.3 ps on
  ``axi_rid[1] -> u_axi_read.capture_id[1]``, with two buffers on the port's
  trunk and two more after the check.
- stray-2 took the cone straight from the port, so the old hold buffers went
  with the old path (29 cells removed), but the shift-mode hold repair, which
  sees no functional setup, put three buffers on the port's trunk again:
  -51.5 ps.
- stray-3 repaired hold by hand at the first cell input of each fastest path,
  and put 29 buffers inside the check, where its long path passes: -119.4 ps.
- stray-4 repairs hold in the functional mode alone, with a 5 ps margin, then
  buffers the check's remaining short paths (``axi_rid[3] -> capture_id[2]``,
  -14.3 ps at FF) at the first cell input along them that has 45 ps of setup
  in hand at SS, until every changed register has 15 ps of hold at FF, since
  the shift mode reads these paths about 9 ps worse. Twelve buffers did it:
  setup +25.3 ps at SS and hold +5.9 ps in the shift mode at FF on the changed
  registers before routing.

The functional hold repair with its 5 ps margin also buffered the one path of
release 1.1 under that margin, plane 0's staging ``data[134]`` into the read
port's ``entry0_data[5]``, which took the worst hold at FF from +2.0 to
+7.0 ps before routing.

The loop in stray-4
-------------------

Stray-4 routed and finished, but sign-off's ``structure`` check found
``1 combinational loops not listed under [[allow]] what = "loop":
(stray_eco_83)``: a buffer of the patched synthesis whose input was its own
output. The structural numbering passes through buffers, so a buffer's output
has its input's number, and the copy found the buffer's own output when it
looked up its input. The copy now skips synthesis buffers and connects their
loads to the copy of their input, and the repair buffers where it needs to.
Stray-5 is stray-4 with that fix.

Far registers and ports
-----------------------

Stray-5 routed clean and passed ``structure``, but its sign-off missed setup
at SS by 295 ps on 432 endpoints and slew on 29 pins, and found a port
without a buffer::

   fail setup/func/SS: -0.29476 ns (at least 0), u_axi_read.axi_arid[1]$_DFFE_PN_/QN to u_axi_read.capture_id[1]$_DFF_P_/D; 432 of 20460 endpoints miss
   fail slew/func/SS: 29 pins over; worst stray_eco_75/D 0.4527 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_rid[1]

The copied cones read registers on both sides of the block, the read port's
capture, entry and address registers in the north and the fetchers'
``pending`` counts beside their buffers, and each new cell had been placed at
the mean of its connections. The registers' own nets then ran across the block
to the cone, and the ECO had timed them with their old extracted parasitics
and the new branch's pin load alone, so ``capture_id`` arrived late at every
path behind it. Stray-6 tried a second round of repair on stray-5's routed
database with its own extracted parasitics. The repair found the 435 setup
misses but could not buffer the nets (``makeBufferedNet failed for driver
u_axi_read.capture_id\[0\]$_DFF_P_/QN``), and with release 1.1's cells held
so that they keep their sizes it stopped (``RSZ-3006 Failed to insert buffer
before loads``). It was dropped.

Stray-7 reads every database net that a cone uses through a buffer of its own
(``stray_eco_tap_*``, BUFx4f) placed at the net's driver, a port's at the
port's first load, so the net gains one short branch and the cone's wire
is driven by the buffer. The ports then meet a buffer before any logic. The
cones read 65 such nets. Before routing, with the new nets at their pin loads,
setup at SS read +6.6 ps on ``axi_rid[0] -> u_axi_read.capture_id[1]``,
where the flow's hold repair had put two buffers ahead of the port's tap.

A metal-only form
-----------------

The frozen layout holds no spare cells, so the change could not have been
made in metal alone. A metal-only form would have needed, placed beside the
read port's capture registers before release 1.1's base layers were drawn,
spare gates for the 85 cells of the copied cones (19 AND3, 9 AND4, 8 AND2,
7 AO21, 7 INV, 4 AND5, 4 MAJ, 4 OR2, 4 OR3, 4 OR4, 3 NOR2, 3 OA211, 2 AO22,
2 AO221, 2 XOR2 and one each of NAND2, OA21 and XNOR2, or fewer cells of a
hand mapping onto a smaller spare set), about 20 buffers for the delay and
repair of the ``axi_rid`` paths, and one buffer for each of the 65 nets that
the cones read across the block, or a cone split so that each half sits by the
registers it reads. The spares' inputs would be tied off and their outputs
left open, and the change would then rewire M1 to M7 with every base layer
unchanged (``[frozen]`` ``base_layers``).

Routing and sign-off of stray-7
-------------------------------

The edit added 173 cells (85 from the cones, 65 taps, 8 delay buffers on the
stray check's short paths and 15 repair buffers), removed 29 and moved or
resized none of release 1.1's. It took the wires off 243 nets, and fill gave
way in 233 places (the rest kept its names and places). Detailed routing
stopped at once on the same pin as eco-8 (``[ERROR DRT-1231] Pin
g_blend\[1\]...stage2_src_sum\[5\]$_DFF_P_/SE does not have access point``,
net7431, which the ECO does not touch) and, after the restart, passed with
1,532, 389, 374, 2, 6 and 0 violations (28 minutes, 31.5 GB at its peak).
The whole stage took 49 minutes on 14 threads: edit 4, routing 37, final
stage and GDS 8. Sign-off counts 455 nets rerouted: the router's repair of
its first pass's violations rerouted neighbours of the changed nets as well.

Sign-off of stray-7 passed 25 checks, among them ``equiv`` (every point of
the database proved against the patched synthesis), ``rtl`` (against the
patched RTL), ``gatesim``, ``bench``, ``frozen``, ``drc``, ``lvs``, ``ir``
and ``clocks``, and failed on these::

   fail setup/func/SS: -0.14578 ns (at least 0), u_axi_read.axi_arid[3]$_SDFFCE_PP1N_/QN to u_axi_read.capture_id[1]$_DFF_P_/D; 4 of 20460 endpoints miss
   fail slew/func/SS: 1 pins over; worst stray_eco_134/D 0.4008 ns (at most 0.32)
   fail nets_rerouted: 455 (at most 300)
   fail keep/dpc_sync: the design has 0 instances of this module
   error run: runs/signoff.csv has no row for multihull_dpc-stray

The last two were the configuration's (two ``[[mutants.keep]]`` names that
flattening leaves without instances, and no recorded figures yet), and are
mended. A second whole sign-off of the same database with the pending rows
gave SIGNOFF FAIL with 26 checks passing, ``slack``, ``electrical`` and
``goals`` open, and ``record`` failing on ``bench_pixels_per_cycle``, which the
record run (``--only`` the layout and timing checks) had not written; it is
recorded now, and no whole run has been made since. The setup and slew misses are the cause of the first three attempts
in another form: the stray check's room logic joins registers on both sides
of the block, and the ECO sizes and buffers it on pin loads alone before
routing. The stage read +6.6 ps on these paths before routing. The next
attempt is to repair the new nets on global-route parasitics after the
incremental global route and before detailed routing.

.. list-table:: Five worst paths of each mode and corner, release 1.1 (route-10) and release 1.2 (stray-7), ps
   :header-rows: 1

   * - Mode, corner, check
     - Route-10
     - Stray-7
   * - func SS setup
     - +22.2, +22.6, +24.8, +26.1, +28.5 (plane 1's staging to its buffer macros; ``entry_valid[0]`` to plane 2's staging)
     - -145.8, -141.2, -136.2, -121.7 (``axi_arid[3]`` to ``capture_id``), +12.7 (``entry_valid[0]`` to plane 2's staging)
   * - func SS hold
     - +21.1, +21.5, +22.7, +23.1, +24.8
     - +21.4, +22.3, +23.4, +24.9, +25.5
   * - func TT setup
     - +132.4 (``axi_arready``), +143.6 to +144.7 (``axi_rdata``)
     - +41.4, +44.8, +58.0, +60.6 (``axi_rid[1]`` to ``capture_id``), +132.4
   * - func TT hold
     - +13.7 (plane 0's staging ``data[134]`` to ``entry0_data[5]``), +14.2, +14.5, +16.3, +17.2
     - +14.6, +16.4, +16.5, +17.5, +17.8
   * - func FF setup
     - +167.4, +186.2, +186.4, +187.0, +187.5
     - +106.5, +109.2, +124.8, +125.5 (``axi_rid[1]`` to ``capture_id``), +166.8
   * - func FF hold
     - +2.0 (``data[134]`` to ``entry0_data[5]``), +5.0, +7.0, +7.9, +8.7
     - +6.9, +7.8, +8.7, +9.0, +9.2
   * - scan_shift SS setup
     - +270.0, +279.4, +282.7, +289.3, +290.7
     - +269.6, +279.4, +282.7, +289.3, +290.7
   * - scan_shift SS hold
     - +4.9 and above
     - +2.9 (``scan_in[21]``), +7.7, +18.7, +19.9, +20.7
   * - scan_shift FF hold
     - +2.0 and above
     - +2.9, +5.0, +6.2 and above

The ECO's hold repair at a 5 ps margin took the path from plane 0's staging
``data[134]`` into ``entry0_data[5]`` off the list at FF (from +2.0 ps), and
the taps on the read port's registers cost ``entry_valid[0]`` to plane 2's
staging 12 ps of its 24.8 ps at SS. Shift-mode hold on ``scan_in[21]`` went
from above +4.9 to +2.9 ps at SS; that path is outside the change and was
not traced.

What was not done
-----------------

- ``make signoff`` was not run from a clean checkout with release 1.2 added;
  release 1.1 was built from an empty folder (route-10) and the ECO stages
  were run in that build folder, the edit and routing by ``make stray``.
- The registers that the patch changes are named in the Makefile, not found
  by comparing the two syntheses; ``equiv`` shows that the list was
  complete for this patch.
- The ECO has no failing case of its own checks (a register missing from one
  synthesis stops it with ``ECO 10`` or ``ECO 12``); the renamed ``pending``
  register of the first patch showed the stop once, during development.
