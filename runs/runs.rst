Runs
====

Timing is at SS with 5% OCV and 3% setup uncertainty. Before the clock tree
the clocks are ideal and the parasitics are placement estimates. Slack figures
are in ps. A dash marks a figure the run did not produce.

.. list-table::
   :header-rows: 1

   * - Run
     - ``PLANES``
     - Stage reached
     - core_clk WNS
     - core_clk TNS
     - pix_clk WNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells (synthesised / placed)
     - Utilisation, synthesised / last stage
     - Record
   * - trial-1
     - 4
     - detailed placement
     - -234.9
     - -
     - 1,128
     - -
     - -
     - -
     - 60,420 / -
     - -
     - Placement trials at four planes
   * - trial-2
     - 4
     - detailed placement
     - -159.4
     - -
     - 1,180
     - -
     - -
     - -
     - 61,601 / -
     - -
     - Placement trials at four planes
   * - trial-3
     - 4
     - detailed placement
     - -82.0
     - -1,576
     - 1,180
     - -
     - -
     - -
     - 61,601 / 61,208
     - 52.6% / 54.8%
     - Placement trials at four planes
   * - synth-planes
     - 3, 4, 5
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,844 / 61,601 / 75,135
     - -
     - First synthesis and the plane count
   * - place-1
     - 3
     - detailed placement
     - -73.0
     - -1,193
     - 1,088
     - -
     - -
     - -
     - 47,410 / 54,835
     - 44.3% / 46.2%
     - Placement at three planes
   * - place-2
     - 3
     - detailed placement
     - -19.4
     - -19.4
     - -
     - -
     - -
     - -
     - 47,410 / 54,836
     - 44.3% / 46.2%
     - Placement at three planes
   * - place-3
     - 3
     - detailed placement
     - +7.3
     - 0
     - 1,088
     - -
     - -
     - -
     - 47,641 / 54,493
     - 51.6% / 53.9%
     - Placement at three planes
   * - route-1
     - 3
     - global route (stopped by the hold gate)
     - +1.2
     - 0
     - -
     - -7.3 (FF)
     - 0
     - -
     - 47,641 / -
     - -
     - Clock trees and global routing
   * - route-2
     - 3
     - detailed routing started
     - 0.0
     - 0
     - -
     - +4.9 (FF)
     - 0
     - -
     - 47,641 / -
     - -
     - Clock trees and global routing
   * - route-3
     - 3
     - detailed routing, stopped by the check after it
     - -
     - -
     - -
     - -
     - 0
     - 0
     - 47,641 / -
     - -
     - First full pass
   * - route-4
     - 3
     - global route (stopped in detailed routing)
     - -45.3
     - -82.0
     - -
     - +6.5 (FF)
     - 0
     - -
     - 47,754 / -
     - -
     - First full pass
   * - cts-dev
     - 3
     - clock tree (route-4's placement)
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,754 / -
     - -
     - First full pass
   * - gp-dev
     - 3
     - clock tree
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,754 / -
     - -
     - First full pass
   * - route-5
     - 3
     - GDS, whole sign-off
     - +9.0
     - 0
     - -
     - -42.3 (shift, FF); +2.7 (func, FF)
     - 0
     - 0
     - 47,754 / 55,994
     - 51.7% / 56.1%
     - First full pass
   * - eco-1
     - 3
     - ECO on route-5, whole sign-off
     - -20.8
     - -131.8
     - -
     - -111.8 (FF)
     - 0
     - 0
     - 47,754 / -
     - -
     - First full pass
   * - rtl-diag
     - 3
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,754 and 47,766 / -
     - -
     - Closure of the sign-off misses
   * - cts-dev1
     - 3
     - clock tree
     - -78.9 (shift path, scan_en free)
     - -1,206
     - -
     - +15.0
     - -
     - -
     - 47,754 / -
     - -
     - Closure of the sign-off misses
   * - cts-dev2
     - 3
     - clock tree
     - -73.1 (shift path, scan_en free)
     - -1,194
     - -
     - +15.0
     - -
     - -
     - 47,754 / -
     - -
     - Closure of the sign-off misses
   * - grid-1
     - 3
     - drop analysis on cts-dev1
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
     - -
     - Closure of the sign-off misses
   * - route-6a
     - 3
     - clock tree, stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / 54,560
     - 51.7% / 53.9%
     - Closure of the sign-off misses
   * - route-6
     - 3
     - sign-off
     - -43.9
     - -848.9
     - -
     - +6.1 (func FF), -0.8 (scan_shift FF)
     - 0
     - 0
     - 47,766 / 53,893
     - 51.7% / 55.5%
     - Closure of the sign-off misses
   * - eco-1
     - 3
     - ECO on route-6, global route failed (GRT-0116)
     - +10.1 (extracted, before rerouting)
     - 0.0
     - -
     - -32.2 (FF, global-route estimates)
     - congested
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - eco-2
     - 3
     - ECO on route-6, detailed route stopped
     - +10.1 (extracted, before rerouting)
     - 0.0
     - -
     - +10.1 (FF, extracted, before rerouting)
     - -
     - 5,640 after the first pass
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - route-7a
     - 3
     - global route, stopped
     - +3.6 (global route)
     - 0.0
     - -
     - +17.2 (SS), +9.8 (FF)
     - 0
     - -
     - 47,782 / -
     - -
     - Closure of the sign-off misses
   * - route-7
     - 3
     - sign-off (release 1.0)
     - +0.8
     - 0.0
     - -
     - +6.2 (func FF), +3.3 (scan_shift FF)
     - 0
     - 0
     - 47,766 / 54,132
     - 51.7% / 55.6%
     - Closure of the sign-off misses
   * - diag-7
     - 3
     - analysis of route-7's databases
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / 54,132
     - -
     - Closure of the sign-off misses
   * - cts-8
     - 3
     - clock tree (route-7's placement, main build)
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - grt-8
     - 3
     - global route, stopped in the route gate
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - route-8a
     - 3
     - global route, stopped in the route gate
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - route-8b
     - 3
     - global route, stopped in the route gate
     - -
     - -
     - -
     - -
     - -
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - route-8
     - 3
     - sign-off (release 1.1, SIGNOFF PASS)
     - +22.2 (+43.9 at global route)
     - 0.0
     - -
     - +2.0 (func FF and scan_shift FF)
     - 0
     - 0
     - 47,766 / 54,371
     - 51.7% / 55.7%
     - Closure of the sign-off misses
   * - eco-8
     - 3
     - ECO on route-8, detailed route stopped (DRT-1231)
     - +22.2 (extracted, before rerouting)
     - 0.0
     - -
     - +10.3 (FF, extracted, before rerouting)
     - -
     - -
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - eco-8a
     - 3
     - ECO routing of eco-8's edits, stopped in the first pass
     - -
     - -
     - -
     - -
     - -
     - 1,208 at 70% of the first pass
     - 47,766 / -
     - -
     - Closure of the sign-off misses
   * - eco-8b
     - 3
     - ECO on route-8, sign-off (SIGNOFF PASS, not released)
     - +20.3
     - 0.0
     - -
     - +10.1 (func FF and scan_shift FF)
     - -
     - 0
     - 47,766 / 54,501
     - 51.7% / 55.7%
     - Closure of the sign-off misses
   * - route-9
     - 3
     - sign-off from an empty folder (release 1.1 rebuilt, SIGNOFF PASS)
     - +22.2 (+43.9 at global route)
     - 0.0
     - -
     - +2.0 (func FF and scan_shift FF)
     - 0
     - 0
     - 47,766 / 54,371
     - 51.7% / 55.7%
     - Closure of the sign-off misses
   * - route-10
     - 3
     - sign-off from an empty folder (release 1.1 rebuilt, SIGNOFF PASS)
     - +22.2 (+43.9 at global route)
     - 0.0
     - -
     - +2.0 (func FF and scan_shift FF)
     - 0
     - 0
     - 47,766 / 54,371
     - 51.7% / 55.7%
     - Release 1.2: the stray-beat ECO
   * - stray-1
     - 3
     - stray-beat ECO on route-10, edit only (stopped before routing)
     - -62.3 (extracted, new nets with pin loads)
     - -166.2
     - -
     - +2.0 (FF)
     - -
     - -
     - 48,114 / -
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-2
     - 3
     - stray-beat ECO, edit only (stopped before routing)
     - -51.5 (as above)
     - -133.6
     - -
     - +2.0 (FF)
     - -
     - -
     - 48,114 / -
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-3
     - 3
     - stray-beat ECO, edit only (stopped before routing)
     - -119.4 (as above)
     - -307.9
     - -
     - +2.0 (FF)
     - -
     - -
     - 48,114 / -
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-4
     - 3
     - stray-beat ECO routed and finished; sign-off stopped at a combinational loop
     - +22.2 (extracted, new nets with pin loads)
     - 0.0
     - -
     - +7.0 (FF, as above)
     - -
     - 0
     - 48,114 / 54,480
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-5
     - 3
     - stray-beat ECO routed; sign-off failed (setup, slew, a port without a buffer)
     - -294.8
     - -17,285.3
     - -
     - +6.9 (FF)
     - -
     - 0
     - 48,114 / 54,481
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-6
     - 3
     - second repair round on stray-5's routed database, stopped (RSZ-3006)
     - -294.8 (before the round)
     - -17,285.3
     - -
     - +6.9 (FF)
     - -
     - -
     - 48,114 / -
     - -
     - Release 1.2: the stray-beat ECO
   * - stray-7
     - 3
     - release 1.2: stray-beat ECO with taps, routed and signed off (SIGNOFF FAIL: setup at SS, one slew pin)
     - -145.8
     - -544.9
     - -
     - +6.9 (func FF), +2.9 (scan_shift)
     - -
     - 0
     - 48,114 / 54,515
     - 51.7% / 55.8%
     - Release 1.2: the stray-beat ECO
   * - route-11a
     - 3
     - global routing with a grid without M7 (stacks two cuts wide), stopped for the next grid
     - +4.8 (global route, repair margin met)
     - -
     - -
     - -
     - 0
     - -
     - 48,970 / -
     - -
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - route-11
     - 3
     - routed and signed off with a grid without M7 (SIGNOFF FAIL: drop 7.0% and 12.0%, M7.W.2, hold on scan inputs, one slew pin, one port register)
     - +19.4 (+33.4 at global route)
     - 0.0
     - -
     - -8.2 (SS, scan inputs), -5.5 (FF)
     - 0
     - 0
     - 48,970 / 56,101
     - -
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - meshtest, meshtest2
     - 3
     - route-11's database with M8 straps drawn over every rail, sign-off's power and ir only
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - eco-11
     - 3
     - timing ECO on route-11 (60 cells, 14 port registers moved), detailed routing stopped at 278 violations
     - +19.4 (edit, extracted with new nets at pin loads)
     - 0.0
     - -
     - +5.1 (FF, edit)
     - -
     - 278
     - 48,970 / -
     - -
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - route-12
     - 3
     - release 1.3 from an empty folder, through the final stage; signed off on its own (SIGNOFF FAIL: hold in the shift mode at FF, one port register)
     - +23.9 (+26.1 at global route)
     - 0.0
     - -
     - -1.2 (scan_shift FF, one endpoint)
     - 0
     - 0
     - 48,970 / 56,036
     - - / 56.1%
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - eco-12a
     - 3
     - timing ECO on route-12 (8 cells, 16 nets), detailed routing stopped at 234 violations
     - +23.9 (edit)
     - 0.0
     - -
     - +5.2 (FF, edit)
     - -
     - 234
     - 48,970 / -
     - -
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - eco-12
     - 3
     - timing ECO on route-12, clock nets with a non-default rule routed again; release 1.3 (SIGNOFF FAIL on one port register, SIGNOFF OPEN with it pending)
     - +28.2
     - 0.0
     - -
     - +9.2 (func FF), +8.3 (scan_shift FF)
     - 0
     - 0
     - 48,970 / 56,044
     - - / 56.1%
     - Release 1.3: frame numbers, stray beats and the supply layers
   * - route-13
     - 3
     - release 1.4 from an empty folder by one ``make signoff``, through the final stage; port step moved one register 157.7 µm
     - +25.3 (ECO's timing before its edit; +33.9 at global route)
     - 0.0
     - -
     - +0.3 (FF, ECO's timing before its edit)
     - 0
     - 0
     - 48,970 / 56,052
     - - / 56.1%
     - Release 1.4: a port register far from its tree
   * - eco-13
     - 3
     - timing ECO on route-13 (19 cells) in the same ``make signoff``; release 1.4 (SIGNOFF PASS)
     - +25.3
     - 0.0
     - -
     - +5.3 (func and scan_shift FF)
     - 0
     - 0
     - 48,970 / 56,071
     - - / 56.1%
     - Release 1.4: a port register far from its tree
   * - route-14
     - 3
     - one ``make signoff`` of the ECO's 25 ps window, from an empty folder; equal to route-13 through the final stage
     - +25.3 (ECO's timing before its edit)
     - 0.0
     - -
     - +0.3 (FF, ECO's timing before its edit)
     - 0
     - 0
     - 48,970 / 56,052
     - - / 56.1%
     - Release 1.5: port registers after detailed routing
   * - eco-14
     - 3
     - timing ECO on route-14, 20 of 24 port registers moved by their new net's mean offset (SIGNOFF FAIL: hold, clock slew; port registers 42.8 ps)
     - +25.3
     - 0.0
     - -
     - -9.1 (func and scan_shift SS)
     - 0
     - 0
     - 48,970 / 56,076
     - - / 56.1%
     - Release 1.5: port registers after detailed routing
   * - route-15
     - 3
     - release 1.5 from an empty folder by one ``make signoff``; equal to route-13 through the final stage
     - +25.3 (ECO's timing before its edit; +33.9 at global route)
     - 0.0
     - -
     - +0.3 (FF, ECO's timing before its edit)
     - 0
     - 0
     - 48,970 / 56,052
     - - / 56.1%
     - Release 1.5: port registers after detailed routing
   * - eco-15
     - 3
     - timing ECO on route-15 (22 cells), 12 of 24 port registers moved onto the leaf net of a register nearby; release 1.5 (SIGNOFF PASS)
     - +25.3
     - 0.0
     - -
     - +5.4 (func and scan_shift FF)
     - 0
     - 0
     - 48,970 / 56,074
     - - / 56.1%
     - Release 1.5: port registers after detailed routing
