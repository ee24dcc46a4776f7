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

The picture is the routed layout of run `route-8` (the plane buffers under
the AXI strip in the north, the partial-frame buffer in the south-east, the
pixel FIFO on the east edge).

## Status

The block is **signed off**: release 1.1 (tag `v1.1`, commit 86da1a1) is run
`route-8`, and `make signoff` on that commit gives **SIGNOFF PASS** (28
checks pass; `lock`, `frozen`, `antenna`, `rebuilt`, `levels` and `faults`
have nothing to judge, `lock` because the lock folder is present only in
CI), and the own checks pass. The RTL is frozen (commit 7f2292a).

A clean clone of the repository built `route-8` with `make signoff`:
synthesis to placement at commit eb718aa on eight threads, the clock tree at
64e80ee and the route stage at 1a6104f on 14 threads (each restart after a
stop in the route gate; the stamps showed every earlier stage unchanged).
Its first whole sign-off, on 1a6104f, passed every design check and failed
only on the project's records: `electrical` found nothing under its pending
row, and `record` found the setup slack moved by more than 20 ps from
`route-7`'s. Those rows were removed and the record renewed from the run
(commits ebc09bf and 86da1a1), and `make signoff` in the same clone on
86da1a1 then ran the sign-off and the own checks again on the same database
and gave SIGNOFF PASS.

Run `route-9` then built commit 7207ae4 (86da1a1 with documents changed only)
from a fresh clone and an empty build folder, with one command,
`make signoff NUM_CORES=14`, in 3 h 20 min (with ECO runs sharing the
machine for part of it). It reproduced `route-8` exactly:
the same synthesised netlist, placement and clock-tree databases, the same
routed DEF and final netlist, the same counts of routing violations in every
pass of detailed routing, and a sign-off report whose figures all equal
`route-8`'s (the bench's run time aside). It gave **SIGNOFF PASS** (28 checks pass, the same six with
nothing to judge), and every own check passed.

On `route-8`, setup and hold are met in both modes at all three corners
(+22.2 ps of setup at SS, +2.0 ps of hold at FF), no pin exceeds the 320 ps
slew limit (worst 293.3 ps), and the port registers lie within 29.7 ps
(`core_clk`) and 28.2 ps (`pix_clk`) of their clock's mean at SS, against the
specification's 30 ps. The own checks (removed cells, floorplan and scan
targets, Vt count, four-state reset, scan shift through all 40 chains)
pass. The one row left in `signoff/pending` is `size_limit`, a note on the
locked cell limit, which the size check passes.

Release 1.0 (tag `v1.0`, commit 929c7a4) is run `route-7`, which left
`electrical` open (35 slew misses) and the port registers 2 ps beyond 30 ps;
its records stay in the run record.

The design is one flat level, so the sign-off timing is the flat timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput once primed | 2 pixels a core cycle | 2.000 | testbench `+test=workload` |
| Setup, func, SS (5% OCV, 3% uncertainty) | met | +22.2 ps; +132.4 ps at TT, +167.4 ps at FF | `route-8` sign-off |
| Hold, func, SS to FF | met | +21.1 ps at SS, +13.7 ps at TT, +2.0 ps at FF | `route-8` sign-off |
| Setup and hold, scan_shift, SS to FF | met | setup +270.0 ps; hold +2.0 ps at FF | `route-8` sign-off |
| Port registers against their clock's mean | within 30 ps | core_clk 29.7 ps, pix_clk 28.2 ps at SS (23.5 and 26.2 at TT, 20.6 and 25.1 at FF) | `route-8` sign-off |
| Slew at every pin | at most 320 ps | none over; worst 293.3 ps at SS | `route-8` sign-off |
| SRAM clock pins ahead of the register mean (review R7) | 40 to 60 ps at SS | 38.6 to 54.5 ps at the tree (one macro 1.4 ps short) | `route-8` clock tree |
| Synthesised cells | about 50,000 | 47,766 (54,371 in the final database) | `route-8` |
| Removed cells of the cell list | none in any netlist | none, synthesis to the final database | `make check-cells` on `route-8` |
| Die and core | rectangle of 1.6:1 | die 263.52 x 166.32 um, core 259.2 x 162.0 um | `route-8` |
| Utilisation | 52% at the start | 51.7% synthesised, 54.0% placed, 55.7% routed | `route-8` |
| Scan chains | 40, at most 300 flops, balanced | 37 of 239 or 240 (core_clk), 3 of 197 or 198 (pix_clk), all shifted clean | `make scan-shift` on `route-8` |
| SLVT share | at most 35% of instances | 11.6% routed | `make vt-mix` on `route-8` |
| Static IR drop per rail | at most 2% | 1.53% VDD (10.7 mV at the FIFO macro), 1.36% VSS (9.54 mV) | `route-8` sign-off |
| DRC, LVS | clean | `drc` passes (258 rules of the deck); `lvs` traced the metal and vias to the cells' pins clean (the kit has no LVS deck) | `route-8` sign-off |
| Clock pins, slew at TT | at most 60 ps | 28.0 ps worst | `route-8` sign-off |
| Equivalence with the RTL | proved | every output, register, clock, reset and macro input against the synthesised netlist; against the RTL all but 9 of 9,757 registers proved, those 9 on 64 random runs | `route-8` sign-off |
| Power at the workload | none set | 117.8 mW, 105.2 mW of it in the macros (estimate) | `route-8` sign-off |

The `route-8` figures come from the files of commit 1a6104f (flow and
constraints unchanged since), and its sign-off figures are kept in
`runs/signoff.csv`. Coverage and mutants are measured in CI; CI last passed
on commit 7207ae4 (the release-1.1 documents) in 1,287 s, and a local run of `.ci/run` with
an empty home passed on f7e79e0 in 1,411 s on six threads. `route-7`, the
release-1.0 run, took about four hours on eight threads to the views (34
minutes to the end of the clock-tree stage, 30 for global routing, 2 h 36 min
for detailed routing, 11 for the final stage, GDS and views), then about half
an hour of sign-off. In `route-8` the tree took 17 minutes, global routing 39
and detailed routing 1 h 36 min on 14 threads, and the sign-off 24 minutes.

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
the four-state reset check, the removed-cell check and its failing case, the
flow through detailed placement (which fails on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply),
the floorplan and scan target check and its failing case, the Vt count, and
`signoff run --early` on the placed database.

`make signoff` builds everything from a clean checkout to GDS and the hand-off
views (about four hours on eight threads, two and a half of them in
detailed routing; 3 h 20 min with the sign-off on 14 threads in `route-9`),
runs the whole sign-off
and then the project's own checks: the removed-cell check on every stage, the
floorplan and scan targets, the Vt count, the four-state reset check and the
scan shift through all 40 chains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `multihull_dpc.sv` is the top |
| `model/` | reference model of the composition |
| `tb/` | self-checking top-level testbench and the two-clock macro model |
| `tests/` | own checks (reset X check, scan shift) and their test cases |
| `flow/` | ORFS configuration, constraints by mode, the Tcl hooks and the ECO stage |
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
- The ECO stage (`make eco`, then `make eco-signoff`) completed on `route-8`
  only in this form (runs eco-8 to eco-8b): its routing first stopped with
  DRT-1231 on a pin of a net it had not touched, and now takes such a net's
  wire off and routes again; a pass of the router then searches the whole
  die, so the stage took 1 h 58 min on eight threads for 130 new cells. Its
  database gave SIGNOFF PASS with hold at FF +10.1 ps and setup at SS
  +20.3 ps, but the views and own checks were not built from it, so the
  signed-off database is still `route-8`'s (+2.0 ps of hold at FF).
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
- A read beat for an ID that the block issued but has nothing outstanding
  on (an AXI violation by the fabric) stalls the read port, and a ring packet
  behind a blocked fetcher beat has no latency bound.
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
