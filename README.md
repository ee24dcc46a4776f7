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

The picture is the routed layout of run `route-7`, the release run (the
plane buffers under the AXI strip in the north, the partial-frame buffer in
the south-east, the pixel FIFO on the east edge).

## Status

The block is **not signed off**. The RTL is frozen (commit 7f2292a). Release
1.0 (tag `v1.0`) is run `route-7`: a clean clone of the repository built the design from
synthesis to GDS and the hand-off views with `make signoff` (flow of commit
f7e79e0; the route stage was started again in the same clone after
`route-7a`, and the stamps showed every earlier stage unchanged). Its whole
sign-off, on commit 0122710 with the record renewed from the run, gives
SIGNOFF OPEN (27 checks pass), and one check stays open in
`signoff/pending`:

- `electrical`: 35 pins over the 320 ps slew limit at SS, worst 391.8 ps: 16
  on the scan-control nets, which the flow's repair after global routing
  leaves alone because it holds the scan controls by case analysis, and 19
  on one functional net of 73 loads, not yet traced.

Setup and hold are met in both modes at all three corners, with +0.8 ps of
setup at SS and +3.3 ps of shift hold at FF. Every other sign-off check
passes on `route-7` or has nothing to judge (`lock` only where the lock
folder is present, as in CI). Two own rows are open: the port registers lie up to
32.0 ps (`core_clk`) and 31.7 ps (`pix_clk`) from their clock's mean against
the specification's 30 ps (sign-off's bars, 50 and 142.9 ps, pass). The own
checks (removed cells, floorplan and scan targets, Vt count, four-state
reset, scan shift through all 40 chains) pass on `route-7`.

Since release 1.0 the flow has changed for the open items (commits eb718aa
to 1a6104f; run record Closure of the sign-off misses, sections diag-7 and
route-8): the port-register step had left out the registers that drive
output ports, which hold both worst port registers of `route-7`, and now
counts them, moves late registers to an earlier leaf net of their clock gate
and runs again after global routing; and the route gate repairs slew with the
scan controls free at a 30% margin. Run `route-8` builds the design with this
flow from a clean clone; its sign-off has not run yet, so the figures below
are `route-7`'s.

The design is one flat level, so the sign-off timing is the flat timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput once primed | 2 pixels a core cycle | 2.000 | testbench `+test=workload` |
| Setup, func, SS (5% OCV, 3% uncertainty) | met | +0.8 ps; +132.0 ps at TT, +166.1 ps at FF | `route-7` sign-off |
| Hold, func, SS to FF | met | +23.9 ps at SS, +16.8 ps at TT, +6.2 ps at FF | `route-7` sign-off |
| Setup and hold, scan_shift, SS to FF | met | setup +289.0 ps; hold +3.3 ps at FF | `route-7` sign-off |
| Port registers against their clock's mean | within 30 ps | core_clk 32.0 ps, pix_clk 31.7 ps at SS (open) | `route-7` sign-off |
| Slew at every pin | at most 320 ps | 35 pins over at SS, worst 391.8 ps (open) | `route-7` sign-off |
| SRAM clock pins ahead of the register mean (review R7) | 40 to 60 ps at SS | 38.6 to 54.5 ps at the tree (one macro 1.4 ps short) | `route-7` clock tree |
| Synthesised cells | about 50,000 | 47,766 (54,132 placed) | `route-7` |
| Removed cells of the cell list | none in any netlist | none, synthesis to the final database | `make check-cells` on `route-7` |
| Die and core | rectangle of 1.6:1 | die 263.52 x 166.32 um, core 259.2 x 162.0 um | `route-7` |
| Utilisation | 52% at the start | 51.7% synthesised, 54.0% placed, 55.6% routed | `route-7` |
| Scan chains | 40, at most 300 flops, balanced | 37 of 239 or 240 (core_clk), 3 of 197 or 198 (pix_clk), all shifted clean | `make scan-shift` on `route-7` |
| SLVT share | at most 35% of instances | 11.6% routed | `make vt-mix` on `route-7` |
| Static IR drop per rail | at most 2% | 1.53% VDD (10.7 mV at the FIFO macro), 1.34% VSS (9.39 mV) | `route-7` sign-off |
| DRC, LVS | clean | `drc` passes (258 rules of the deck); `lvs` traced the metal and vias to the cells' pins clean (the kit has no LVS deck) | `route-7` sign-off |
| Clock pins, slew at TT | at most 60 ps | 27.9 ps worst | `route-7` sign-off |
| Equivalence with the RTL | proved | every output, register, clock, reset and macro input against the synthesised netlist; against the RTL all but 7 of 9,757 registers proved, those 7 on 64 random runs | `route-7` sign-off |
| Power at the workload | none set | 117.7 mW, 105.2 mW of it in the macros (estimate) | `route-7` sign-off |

The `route-7` figures come from the files of commit f7e79e0, and its sign-off figures are kept in
`runs/signoff.csv`. Coverage and mutants are measured in CI; CI last passed
on commit 929c7a4 (release 1.0) in 1,437 s, and a local run of `.ci/run` with
an empty home passed on f7e79e0 in 1,411 s on six threads, beside `route-7`'s
detailed routing. The release run took about four hours on eight threads to the
views (34 minutes to the end of the clock-tree stage, 30 for global routing,
2 h 36 min for detailed routing, 11 for the final stage, GDS and views), then
about half an hour of sign-off.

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
detailed routing), runs the whole sign-off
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

- Up to release 1.0 the port-register step after the tree left out the
  registers that drive output ports (it read their paths from the wrong end),
  and both worst port registers of `route-7` drive outputs: `axi_arid[3]`
  32.0 ps early and `vid_data[0]` 31.7 ps late. The step now counts them,
  moves late registers to an earlier leaf net of their own gate, and runs
  again after global routing; in `route-8` two late registers had no earlier
  net within 30 µm, and 31.3 ps remained on global-route estimates, which
  read the offsets 1.1 to 1.4 times as far as extraction did on `route-7`.
- Setup at SS keeps 0.8 ps and shift hold at FF 3.3 ps in `route-7`. The
  flow repairs setup to a 50 ps margin; global routing read +39.9 ps after
  the hold passes, and detailed routing brought the AXI read port's entry
  registers down to +0.8 ps.
- Repair after global routing holds the scan controls by case analysis, so
  in `route-7` it left the `scan_en` and `scan_mode` nets alone: 16 of the 35
  slew misses lay on them (343.8 ps already at global route). The other 19
  lay on one functional net of 73 loads that read 251.8 ps at global route
  and 338.0 ps extracted. The route gate now repairs slew with the scan
  controls free at a 30% margin (on `route-7`, no pin estimated under 224 ps
  read over 300.8 ps extracted); a net whose extracted slew exceeds its
  estimate by more than 1.43 times would still miss.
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
- The ECO stage (`make eco`) has not completed on a database of this size:
  its second run on `route-6` repaired setup, hold and slew on the extracted
  parasitics, but its detailed routing was stopped in the second pass (5,640
  violations after the first, 28 GB) to leave memory for the release run, and
  its sign-off has not run. The stage's own measure of the port registers'
  offset (34.4 ps on `route-6`) and sign-off's (47.8 ps) were not reconciled.
- The static drop is judged at the typical corner, as sign-off does. The kit
  gives no temperature coefficient for its metal, so the drop at SS and 100 C
  is estimated (about 11 mV on the worst macro, limit 12.6 mV) and not
  measured. Electromigration is not judged, because the kit gives no current
  limits. The grid's review finished after run route-6 had started, and it
  changed the derivation, not the grid.
- In the `rtl` check, seven bits of the blend stages' `stage2_src_carry`
  rest on 64 random runs of 20,000 cycles rather than a proof (`route-7`).
- Synthesis removes 193 register bits of the RTL as constant (the edge bits
  of the blend multipliers' carry-save stages, `axi_arid[2]`) and 93 that
  nothing reads (87 bits of the ring's packet register, plane 0's alpha). The
  pixel crossing reset is synchronised twice into `core_clk`, and Yosys
  merges the two chains. The RTL was not changed for these.
- One mutant survives: a fetcher's staging `last` bit stuck at 0 in slot 0.
  No legal AXI sequence can show it, because slot 0 only ever holds the first
  beat of a two-beat burst (run record Closure of the sign-off misses).
- The reference model's damage band differs from the RTL for an inverted
  band (the RTL takes the whole screen); no test reaches that case. The
  outcome of a pixel reset during a take rests on reading the RTL only.
- A read beat for an ID that the block issued but has nothing outstanding
  on (an AXI violation by the fabric) stalls the read port, and a ring packet
  behind a blocked fetcher beat has no latency bound.
- Several outcomes stated in the interface are not exercised by the
  testbench: the read-port rotation order and two-cycle pacing, dropping of
  unknown IDs, when `axi_rready` falls, a clear and an occurrence at one edge
  at count 3, the exact four-edge event latency, overlapping resets, a pixel
  reset in self-refresh, a link drop in mid-frame, self-refresh entry against
  a late flip, inverted damage bands, a ring slot changing under its read, a
  change of the ring location and a malformed packet while a flip is pending.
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
