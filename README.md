# Multihull-DPC

Multihull-DPC is the variable-refresh plane compositor of the internal-panel
pipe of a laptop processor. It composes a primary plane, an overlay and a
cursor into the two-pixel-a-clock stream of a 2880x1800 eDP panel, refreshes
the panel at 48 to 120 Hz by stretching vertical blanking, repeats the frame
when no flip arrives, hands the panel to self-refresh and leaves it with a
selective update of the damaged band. Planes and configuration are read over
one AXI4 read port, and events reach the host and the display microcontroller
through an interrupt router. The block is one flat level on ASAP7, restricted
by the yield-approved cell list, with a 1.0 GHz core clock, a 350 MHz pixel
clock and 16 SRAM macros (`PLANES` = 3).

![Routed layout](runs/routed.png)

The picture is release 1.2's routed layout (run `stray-7`) with the routing
on M1 to M4 alone, so that the macros and their channels show: the nine
plane-buffer macros under the AXI strip in the north, the six partial-frame
buffer macros in the south-east and the pixel FIFO on the east edge. The M5
to M7 routing and the M8 and M9 supply mesh are hidden.

## Status

Two releases stand in this repository. Release 1.1 is the frozen design,
and release 1.2 adds one functional change to it as an ECO on its routed
database.

| Release | What it is | Commit | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | first routed release | 929c7a4 | `route-7` | open: 35 slew misses, port registers 2 ps beyond 30 ps |
| 1.1 | frozen RTL (commit 7f2292a), frozen flow | 86da1a1 | `route-8`, rebuilt as `route-10` | **SIGNOFF PASS** |
| 1.2 | release 1.1 with stray read beats dropped and reported | this commit | `stray-7` | **not signed off**: setup at SS -145.8 ps on 4 endpoints, one pin over the slew limit (open in `signoff/pending`) |

Release 1.1 is **signed off**. Run `route-10` built it again from an empty
build folder with `make final NUM_CORES=14` at commit 7ee7cde (1 h 29 min), and its routing passed the same violation
counts as `route-8` and `route-9` (22,178, 3,488, 2,184, 105, 5, 1, 1, 0).
Its sign-off (the bench and configuration of commit d084a14) gave **SIGNOFF PASS**
with 29 checks passing, `lock` among them, and `frozen`, `antenna`,
`rebuilt`, `levels` and `faults` with nothing to judge. Every figure equals
`route-8`'s, and every own check passed: no removed cell from the synthesised
netlist to the final database, `check_floorplan: passed`, SLVT 11.6% of 54,371
instances, `RESET XCHECK PASS` and `SCAN SHIFT PASS` (40 chains). The
sums of its final DEF and netlist are `779f742c32e98fc7` and
`5d3948d3712dd628` (first 16 hex digits of SHA-256); those of `route-9` were
not kept, so the comparison rests on the violation counts and the sign-off
figures.

Release 1.2 is **not signed off**. It is release 1.1 with one functional
change: a read beat whose ID has no burst outstanding at its requester, or
an ID that the block never issues, is accepted and dropped and adds an
occurrence of the AXI-error event, where release 1.1 stalled the read port or
took the beat as data (integration notes, section Stray beats). The RTL and
bench changes are patches in `eco/`, applied by `make` to a copy in the build
folder, and the frozen RTL, constraints and flow scripts are unchanged, so
`make` still builds release 1.1 first. `eco/edit.tcl` synthesises nothing
itself: it copies into release 1.1's routed database the cones of the five
registers that the patch changes (the four ID capture registers and the
AXI-error register), taken from the patched copy's synthesis with the frozen
settings, removes the gates that then drive nothing, places the new cells
with every other cell locked and routes again only the nets that changed.
Run `stray-7` did this in about 50 minutes on 14 threads (edit 4 minutes,
routing 37 with one DRT-1231 restart, final stage and GDS 8).

Its sign-off (`signoff/multihull_dpc_stray.toml`, the same locked limits,
design = the patched copy, `files.synth` = its synthesis) passed 25 checks,
among them `equiv` and `rtl` on the changed logic, `gatesim`, `bench` with
the stray-beat tests, `frozen`, `drc`, `lvs`, `ir` and `clocks`, and failed
on:

- `slack`: setup at SS -145.8 ps on the four `capture_id` registers, on the
  stray check's paths from the read port's address registers; TT and FF meet;
- `electrical`: one pin over the slew limit (`stray_eco_134/D`, 400.8 ps);
- `goals`: 455 nets rerouted against the ECO's own target of 300;
- `mutants`: two `[[mutants.keep]]` entries named modules that flattening
  leaves without instances (`dpc_sync`, `dpc_sram_*`), since removed;
- `record`: no recorded figures for the ECO yet, since recorded.

The first three stand in `signoff/pending`. A second whole sign-off of the
same database, with those rows and the mended configuration, gave SIGNOFF
FAIL with 26 checks passing (`mutants` 15 of 15 among them), `slack`,
`electrical` and `goals` open, and `record` failing on the one figure that
the record run had left out (`bench_pixels_per_cycle`), since recorded too;
a whole run after that has not been made. Their cause is that the ECO
times the copied cones' new nets with pin loads alone until routing, and the
room logic between the read port and the fetchers came out with long routed
wires (run record Release 1.2: the stray-beat ECO). Own checks on `stray-7`
all pass: no removed cell at any stage of the ECO, `check_floorplan: passed`,
SLVT 11.6% of 54,515 instances, `RESET XCHECK PASS` on the patched RTL and
`SCAN SHIFT PASS` through all 40 chains, and the port registers lie within
29.5 ps (`core_clk`) and 28.2 ps (`pix_clk`) of their clock's mean at SS.
The hand-off views of release 1.2 are built from its database by
`make views-stray`; they carry the setup miss.

| ECO figure (`[frozen]`, run `stray-7`) | Target | Measured |
|---|---|---|
| Cells added | at most 200 (85 cone cells, 65 taps, delay and repair buffers) | 173 |
| Cells removed | at most 40 | 29 (the old data-input logic and the hold buffers on `axi_rid`) |
| Cells resized | none set | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 300 | **455** |
| Ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged (`frozen` passes) |


The design is one flat level, so the sign-off timing is the flat timing.

| Target | Specification | Release 1.1 (`route-10`) | Release 1.2 (`stray-7`) |
|---|---|---|---|
| Throughput once primed | 2 pixels a core cycle | 2.000 (`+test=workload`) | 2.000 |
| Setup, func (5% OCV, 3% uncertainty) | met | +22.2 ps at SS, +132.4 at TT, +167.4 at FF | **-145.8 ps at SS** (4 endpoints, `axi_arid[3]` to `capture_id`), +41.4 at TT, +106.5 at FF |
| Hold, func | met | +21.1 ps at SS, +13.7 at TT, +2.0 at FF | +21.4 ps at SS, +14.6 at TT, +6.9 at FF |
| Setup and hold, scan_shift | met | setup +270.0 ps at SS; hold +2.0 ps at FF | setup +269.6 ps at SS; hold +2.9 ps at SS and FF |
| Port registers against their clock's mean at SS | within 30 ps | core_clk 29.7 ps, pix_clk 28.2 ps | core_clk 29.5 ps, pix_clk 28.2 ps |
| Slew at every pin | at most 320 ps | none over (worst 293.3 ps at SS) | **one pin over**: `stray_eco_134/D` at 400.8 ps at SS |
| Clock pins, slew at TT | at most 60 ps | 28.0 ps worst | 28.0 ps worst |
| SRAM clock pins ahead of the register mean (review R7) | 40 to 60 ps at SS | 38.6 to 54.5 ps at the tree (one macro 1.4 ps short) | unchanged (no clock cell touched) |
| Synthesised cells | about 50,000 | 47,766 (54,371 placed) | 48,114 in the patched synthesis; 54,515 placed |
| Removed cells of the cell list | none in any netlist | none, synthesis to the final database | none, at every stage of the ECO |
| Die and core | rectangle of 1.6:1 | die 263.52 x 166.32 µm, core 259.2 x 162.0 µm | unchanged (`[frozen]` outline) |
| Utilisation | 52% at the start | 51.7% synthesised, 55.7% routed | 55.8% routed |
| Scan chains | 40, at most 300 flops, balanced | 37 of 239 or 240 (core_clk), 3 of 197 or 198 (pix_clk), all shifted clean | unchanged chains, all shifted clean |
| SLVT share | at most 35% of instances | 11.6% | 11.6% |
| Static IR drop per rail | at most 2% | 1.53% VDD, 1.36% VSS | 1.53% VDD |
| DRC, LVS | clean | clean (`drc`: 258 rules of the deck; `lvs` traced metal and vias to the cells' pins, the kit having no LVS deck) | clean |
| Equivalence | proved | with the synthesised netlist: all; with the RTL: all but 9 of 9,757 registers, those on 64 random runs | with the patched synthesis: all; with the patched RTL: all |
| Power at the workload | none set | 117.8 mW, 105.2 mW of it in the macros (estimate) | 117.8 mW (estimate) |

The release 1.1 figures are `route-10`'s sign-off, equal to `route-8`'s
(commit 1a6104f's flow and constraints, unchanged since) and kept in
`runs/signoff.csv`. The release 1.2 figures are run `stray-7`'s sign-off, on the database that `make stray` built at commit 35346ea (its sign-off configuration as at this commit). Coverage
and mutants of release 1.1 are measured in CI, and the ECO's sign-off draws
its mutants from the units that the patch changes.

## Tools

The checks need the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts at `$FLOW_HOME` with
OpenROAD and Yosys, Verilator, Icarus Verilog, Tcl and GNU Make.

## Test command

```
make ci
```

`.ci/run` installs what is missing and calls it. It runs
`signoff run signoff/multihull_dpc.toml --only lock,design,bench,mutants,coverage`,
the bench of release 1.2's patched copy
(`signoff run signoff/multihull_dpc_stray.toml --only design,bench`), the
four-state reset check, the removed-cell check and its failing case, the
flow through detailed placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan target check and its failing case, the Vt count, and
`signoff run --early` on the placed database.

`make signoff` builds release 1.1 from a clean checkout to GDS and its
hand-off views, then release 1.2 (`make stray`: the patched copy, its
synthesis and the ECO on release 1.1's routed database) and its views, and
runs the whole sign-off and the project's own checks on both: the
removed-cell check on every stage, the floorplan and scan targets, the Vt
count, the four-state reset check (on the patched RTL for release 1.2) and
the scan shift through all 40 chains. Release 1.1 took about 1 h 30 min to
the final stage on 14 threads in `route-10` (3 h 20 min with its sign-off in
`route-9`, with ECO runs beside it), the ECO stage about 50 minutes, and each
sign-off about 25 minutes. `make signoff` as a whole has not been run from a
clean checkout since release 1.2 was added.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `multihull_dpc.sv` is the top |
| `model/` | reference model of the composition |
| `tb/` | self-checking top-level testbench and the two-clock macro model |
| `tests/` | own checks (reset X check, scan shift) and their test cases |
| `flow/` | ORFS configuration, constraints by mode, the Tcl hooks and the timing ECO stage |
| `eco/` | release 1.2: the RTL and bench patches, the functional ECO on the routed database |
| `scripts/` | cell-list script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off figures |

## Known weaknesses

- The port registers keep little margin against the specification's 30 ps:
  29.7 ps (`core_clk`, `u_axi_read.capture_data[26]`) and 28.2 ps (`pix_clk`,
  `vid_su_first[11]`) at SS in `route-8`. The port step after the tree and
  after global routing only trims early registers and moves late ones onto a
  nearby earlier leaf net of their own gate; in `route-8` two late registers
  had no such net within 30 µm, and detailed routing still moves the clock
  arrivals by some picoseconds after the last step. Up to release 1.0 the
  step left out the registers that drive output ports (it read their paths
  from the wrong end), which held both worst port registers of `route-7`.
- Hold at FF keeps 2.0 ps in `route-8`, in both modes, on the path from
  plane 0's staging register `data[134]` into the AXI read port's entry
  register `entry0_data[5]`; setup at SS keeps 22.2 ps. Global routing read
  +43.9 ps of setup, and detailed routing took 21.7 ps of it.
- The route gate repairs slew with the scan controls free at a 30% margin,
  chosen on `route-7`, where no pin estimated under 224 ps read over
  300.8 ps extracted and one functional net read 1.34 times its estimate. A
  net whose extracted slew exceeds its estimate by more than 1.43 times would
  still miss; `route-8`'s worst pin reads 293.3 ps.
- The flow repairs functional setup with the scan controls held low, as
  sign-off's `func` mode times it, and hold with them free and then in the
  `scan_shift` mode. The shift constraints also time the functional D inputs
  from the ports, so the shift pass buffers some functional inputs (50 on the
  AXI capture registers in run `route-7a`, which took setup at global route
  from +50.0 to +3.6 ps), and functional setup is repaired again after it by
  moves that keep hold buffers.
- The flow's global-route estimate reads setup better than extraction (by
  up to 44 ps in `route-6`, on the write data into the plane-buffer macros),
  so the flow repairs setup with a 50 ps margin and slew with a 20% margin.
- The timing ECO stage (`make eco`, then `make eco-signoff`) ran on `route-8`
  (eco-8b) and took 1 h 58 min on eight threads for 130 cells, because its
  edit took the wires off the nets of every cell beside a changed one (779
  nets) to avoid DRT-1231. Its database was not released. The functional ECO
  of release 1.2 takes the wires off the changed nets alone and meets the
  same DRT-1231 (net7431, untouched) with one restart.
- The functional ECO names the registers that the patch changes
  (`STRAY_REGISTERS` in the Makefile) rather than finding them, because ABC
  maps the whole design anew for any change, so the two syntheses share
  almost no gate structure outside the registers. A register left off the
  list would leave the database with its old function; sign-off's `equiv`
  check against the patched synthesis is what shows that none was.
- The ECO's new nets are timed with their pin loads alone until routing.
  In `stray-5` that let the cones load far registers' nets, and the routed
  database missed setup at SS by 295 ps and slew on 29 pins; `stray-7`
  reads each database net through a buffer at its driver. A second repair
  round on the routed database's extracted parasitics was tried and could not
  buffer those nets (`makeBufferedNet failed`, and with release 1.1's cells
  held, RSZ-3006), so it is not part of the stage.
- The static drop is judged at the typical corner, as sign-off does. The kit
  gives no temperature coefficient for its metal, so the drop at SS and 100 C
  is estimated (about 11 mV on the worst macro, limit 12.6 mV) and not
  measured. Electromigration is not judged, because the kit gives no current
  limits. The grid's review finished after run route-6 had started, and it
  changed the derivation, not the grid.
- In the `rtl` check, nine bits of the blend stages' `stage2_src_carry`
  (bit 17) rest on 64 random runs of 20,000 cycles rather than a proof
  (`route-8`; seven in `route-7`).
- Synthesis removes 193 register bits of the RTL as constant (the edge bits
  of the blend multipliers' carry-save stages, `axi_arid[2]`) and 93 that
  nothing reads (87 bits of the ring's packet register, plane 0's alpha). The
  pixel crossing reset is synchronised twice into `core_clk`, and Yosys
  merges the two chains. The RTL was not changed for these.
- One mutant survives: a fetcher's staging `last` bit stuck at 0 in slot 0.
  No legal AXI sequence can show it, because slot 0 only ever holds the first
  beat of a two-beat burst (run record Closure of the sign-off misses).
- The outcome of a pixel reset during a take rests on reading the RTL only.
- In release 1.1, a read beat for an ID that the block issued but has
  nothing outstanding on (an AXI violation by the fabric) stalls the read
  port or is taken as data, and a stray `rlast` beat on an idle fetcher
  wraps its outstanding count to 255, which stops that fetcher until a core
  reset (read from the RTL, not simulated). Release 1.2 drops such beats. In
  both, a ring packet behind a blocked fetcher beat has no latency bound.
- The interface states that the read-port rotation starts at fetcher 0 after a
  core reset; no test can show it at the ports, because only the ring reader
  can be waiting then.
- With two planes' bursts in strict turn while the blend reads them, each
  plane is at its write limit and `axi_rready` falls for single cycles (22 in
  run `+test=rready_turns +seed=37`); the specification claimed none until
  the test showed it, and now states the rule.
- After a starvation of about 1.5 lines the rest of that frame is black,
  because the compositor gains only about 90 ns a line on the display and
  never gets ahead before the frame ends. The next frame is whole.
- The review's throughput case of three full-screen planes needs four planes;
  with three the workload runs two full-screen planes and the cursor.
- The paths from `core_rst_n` to `axi_arvalid` and `axi_rready`, and from
  `pix_rst_n` to `vid_de`, are cut with `set_false_path`, because a 1.0 ns
  bound inside a 1.3 ns output budget leaves a negative target.
- In a run of several tests, the memories and the registers without reset
  keep the values of the test before, where a lone run starts them at random.
