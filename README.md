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

The picture is release 1.5's routed layout (run `route-15` with its timing
ECO `eco-15`) with the routing on M1 to M4 alone, so that the macros and
their channels show: the nine plane-buffer macros under the AXI strip in the
north, the six line-buffer macros in the south-east and the pixel FIFO on the
east edge. The M5 to M7 routing and the M7 to M9 supply grid are hidden.

## Status

| Release | What it is | Commit | Run | Sign-off |
|---|---|---|---|---|
| 1.0 | first routed release | 929c7a4 | `route-7` | open: 35 slew misses, port registers 2 ps beyond 30 ps |
| 1.1 | first release with SIGNOFF PASS | 86da1a1 | `route-8`, rebuilt as `route-10` | SIGNOFF PASS; not signed off: supply straps on M7 |
| 1.2 | release 1.1 with stray read beats dropped, as an ECO on its routed database; superseded | a9c5961 | `stray-7` | not signed off: setup at SS -145.8 ps, one slew pin |
| 1.3 | stray beats and frame numbers in the RTL, new layout from synthesis; superseded | d22cb75 | `route-12`, ECO `eco-12` | SIGNOFF OPEN, not signed off: one port register 94.2 ps after its clock's mean |
| 1.4 | release 1.3's RTL laid out again, with late port registers moved onto their own tree; superseded | 9d789ba | `route-13`, ECO `eco-13` | SIGNOFF PASS; not signed off: supply straps on M7, one port register 0.6 ps beyond the specification's 30 ps |
| 1.5 | release 1.4 with the timing ECO moving port registers beyond 25 ps | this commit | `route-15`, ECO `eco-15` | SIGNOFF PASS; not signed off: supply straps on M7 |

Release 1.5 is not signed off: the sign-off command passes, but its supply
straps on M7 miss the layer target (`supply_layers` in `signoff/pending`).
It is release 1.4's RTL, which drops and
reports stray read beats (integration notes, section Stray beats) and writes
each frame's one-bit number into its first pixel-FIFO word (specification,
section Busy compositor), laid out again from synthesis. Its flow differs
from release 1.4's in one step: the timing ECO on the routed database moves
the clock pin of each port register more than 25 ps from its clock's mean
onto the leaf net of a register nearby that lies nearer the mean
(specification, section Clock trees). Run `route-15` is one `make signoff
NUM_CORES=12` in a clean clone of commit 2b43ec3, whose RTL, flow and
sign-off configuration are this commit's, with an empty build folder: 2 h
23 min in all, of which synthesis to the routed database and its final stage
took 1 h 29 min (detailed routing 50 minutes, converged to 0 violations),
the timing ECO 34 minutes (routing 24), the views 2 minutes, the whole
sign-off on twelve threads 17 minutes and the own checks 2 minutes. The ECO
moved 12 of the 24 port registers that lay more than 25 ps from the mean,
the four beyond 30 ps among them, and added 22 cells (one slew buffer, 21
hold buffers).

That run's sign-off of the ECO's database gave `SIGNOFF PASS multihull_dpc:
28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`
(`lock` is not applicable in a clone outside the project's work area;
`signoff lock` in the project passed). Setup and hold are met in both modes
at every corner (+25.3 ps of setup at SS, +5.4 ps of hold at FF in both
modes), the port registers lie within 28.2 ps (`core_clk`) and 11.6 ps
(`pix_clk`) of their clock's mean at SS, no pin is over the slew limit, and
`drc`, `lvs`, `ir`, `equiv`, `rtl`, `gatesim`, `bench` (16 of 16),
`coverage`, `mutants` (30 of 30) and `record` pass. The own checks in the
same run gave: no removed cell at any stage, synthesis to the ECO's final
database; `check_floorplan: passed, 2 failures listed in signoff/pending`
(the M7 supply straps, below); SLVT 10.9% of 56,074 instances; `RESET
XCHECK PASS`; and `SCAN SHIFT PASS` through all 40 chains. Two targets are
missed although the sign-off command passes (table below): the supply straps on M7 break
the specification's layer split (`supply_layers`, an own row of
`signoff/pending`), and the pixel FIFO's write clock is 6.0 ps beyond the
window of review R7.

Release 1.4 (commit 9d789ba, runs `route-13` and `eco-13`) gave SIGNOFF
PASS, is not signed off for the same M7 straps, and is superseded: one of its port registers lay 30.6 ps from the `core_clk`
mean at SS, 0.6 ps beyond the specification's 30 ps. Run `route-14`, the
first layout of the ECO's wider window, failed sign-off on hold and clock
slew, since the ECO then chose a net by its mean offset and moved registers
up to 60 µm from their new net's driver (run record Release 1.5).

Release 1.3 (commit d22cb75) is superseded: it was not signed off, because
one port register, placed far from its port pin, was clocked 94.2 ps after
the `core_clk` mean (run record Release 1.4). Release 1.1, at commit
86da1a1, is the first release with SIGNOFF PASS: run `route-10` rebuilt it
from an empty build folder with SIGNOFF PASS and every own check passing.
It has the same M7 straps, so it is not signed off either. Release 1.2 was an ECO of release
1.1 and is superseded; its patches and edit scripts stay in `eco/`, with
`signoff/multihull_dpc_stray.toml`, outside the build and CI, and run at
commit a9c5961 (`make stray` and `make views-stray` there).

The design is one flat level, so the sign-off timing is the flat timing.

| Target | Specification | Release 1.5 (`route-15`, `eco-15`) | Release 1.1 (`route-10`) |
|---|---|---|---|
| Throughput once primed | 2 pixels a core cycle | 2.000 (`+test=workload`) | 2.000 |
| Setup, func (5% OCV, 3% uncertainty) | met | +25.3 ps at SS, +127.7 at TT, +160.8 at FF | +22.2 ps at SS, +132.4 at TT, +167.4 at FF |
| Hold, func | met | +11.6 ps at SS, +9.7 at TT, +5.4 at FF | +21.1 ps at SS, +13.7 at TT, +2.0 at FF |
| Setup and hold, scan_shift | met | setup +305.5 ps at SS; hold +5.4 ps at FF | setup +270.0 ps at SS; hold +2.0 ps at FF |
| Port registers against their clock's mean at SS | within 30 ps (sign-off's bar: 50 ps) | core_clk 28.2 ps (`u_axi_read.capture_data[151]`), pix_clk 11.6 ps | core_clk 29.7 ps, pix_clk 28.2 ps |
| Slew at every pin | at most 320 ps | none over (worst 283.5 ps at SS) | none over (worst 293.3 ps at SS) |
| Clock pins, slew at TT | at most 60 ps | 29.1 ps worst | 28.0 ps worst |
| SRAM clock pins ahead of the register mean (review R7) | 40 to 60 ps at SS | **missed**: 44.7 to 66.0 ps in the final report (the FIFO's write clock 6.0 ps beyond) | 38.6 to 54.5 ps at the tree (one macro 1.4 ps short) |
| Synthesised cells | about 50,000 | 48,970 (56,074 placed) | 47,766 (54,371 placed) |
| Removed cells of the cell list | none in any netlist | none, synthesis to the ECO's final database | none, synthesis to the final database |
| Die and core | rectangle of 1.6:1 | die 263.52 x 166.32 µm, core 259.2 x 162.0 µm | the same |
| Utilisation | 52% at the start | 56.1% routed | 51.7% synthesised, 55.7% routed |
| Scan chains | 40, at most 300 flops, balanced | 40 of 197 to 240 flops (9,449 scan flops), all shifted clean | 37 of 239 or 240 (core_clk), 3 of 197 or 198 (pix_clk), all shifted clean |
| SLVT share | at most 35% of instances | 10.9% | 11.6% |
| Supply layers | signals on M1 to M7, power on M8 and M9 | **missed**: VDD and VSS straps on M7, 0.288 µm wide, 10.7% of M7's width (`supply_layers` in `signoff/pending`) | the same M7 straps (not checked then) |
| Static IR drop per rail | at most 2% | 1.53% VDD, 1.30% VSS | 1.53% VDD, 1.36% VSS |
| DRC, LVS | clean | clean (`drc`: 258 rules of the deck; `lvs` traced metal and vias to the cells' pins, the kit having no LVS deck) | clean |
| Equivalence | proved | with the synthesised netlist: all; with the RTL: all but 11 of 9,758 registers, those on 64 random runs | with the synthesised netlist: all; with the RTL: all but 9 of 9,757 registers |
| Mutants | caught | 30 of 30 (20 of 20 control) | not kept in this table |
| Power at the workload | none set | 118.1 mW, 105.2 mW of it in the macros (estimate) | 117.8 mW, 105.2 mW of it in the macros (estimate) |

The release 1.5 figures are the sign-off of `eco-15`'s database in run
`route-15`'s `make signoff`, whose figures a second whole run with
`--record` wrote into `runs/signoff.csv`; the SRAM clock offsets come from
the final stage's report of the same database, and the Vt share, the scan
shift and the floorplan check from the project's own checks in the same
`make signoff`. The release 1.1 figures are `route-10`'s sign-off, equal to
`route-8`'s; release 1.3's are in the run record Release 1.3.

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
the four-state reset check and its failing case, the removed-cell check and
its failing case, the sign-off comparison's failing case, the flow through
detailed placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), the
floorplan and scan target check and its failing case, the Vt count, and
`signoff run --early` on the placed database.

`make signoff` builds the release from a clean checkout: the flow to the
routed database and its final stage, the timing ECO on it (`make eco`), the
hand-off views (`make views`), then the whole sign-off of the ECO's database
and the project's own checks: the removed-cell check on every stage, the
floorplan and scan targets, the Vt count, the four-state reset check and the
scan shift through all 40 chains. Release 1.5 was built and passed the
sign-off command in one such run, `make signoff NUM_CORES=12` in a clean clone with an empty
build folder (run `route-15`, 2 h 23 min on this machine's 15 cores).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `multihull_dpc.sv` is the top |
| `model/` | reference model of the composition |
| `tb/` | self-checking top-level testbench and the two-clock macro model |
| `tests/` | own checks (reset X check, scan shift) and their test cases |
| `flow/` | ORFS configuration, constraints by mode, the Tcl hooks and the timing ECO stage |
| `eco/` | release 1.2's RTL and bench patches and its functional ECO, run at commit a9c5961 |
| `scripts/` | cell-list script and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and the sign-off figures |

## Known weaknesses

- Detailed routing moves clock arrivals after the port step's last round, and
  only the timing ECO mends a port register afterwards. It moves a register
  more than 25 ps from its clock's mean only onto a leaf net of its own gate
  or trunk with a register within 15 µm that lies within 20 ps of the mean,
  one register a net. In `eco-15` twelve AXI capture registers between 25.1
  and 29.2 ps found no such net and stayed; the worst reads 28.2 ps in
  sign-off. A register that routing carries beyond 30 ps with no such net
  would stay beyond it; the ECO names it in its log, and sign-off's bar of
  50 ps would not show it.
- A port register that the port step moves far keeps the buffers of its old
  place on its data nets. `u_event_router.dmc_src[2]` moved 157.7 µm to the
  other event registers near its pin, but its output net still runs out to
  the buffers that repair had placed at its old place, at x = 252 µm, and
  back to the pin at x = 90.8 µm. Its output meets its budget in sign-off,
  but its clock-to-output in the views is 786.7 ps slow and 508.5 ps fast,
  where the other outputs read at most 606.9 ps and 345.3 ps. Removing those
  buffers when the register moves, so that repair buffers the nets again, is
  not in the flow and needs a new layout.
- The pixel FIFO's write clock is 66.0 ps ahead of the `core_clk` register
  mean at SS in the final stage's report of `eco-15`, 6.0 ps beyond the 40 to
  60 ps that review R7 set; hold at its inputs is met in sign-off.
- Supply metal on M7 misses the layer target: the grid's VDD and VSS straps
  on M7 (0.288 µm, one of each net every 5.4 µm, every 2.7 µm over the pixel
  FIFO) take 10.7% of M7's width over the core. Grids without M7 missed the
  static drop limit of 2% at sign-off on route-11's database (7.0% and 12.0%
  with pdngen's M8 straps, 5.1% and 4.7% with an M8 strap over every rail),
  and no M8 mesh over the macros that follows their own bar pitch has been
  tried (run record Release 1.3, section Supply metal on M7).
- Hold at FF keeps 5.4 ps in both modes, on one path (blend stage 1's
  `stage1_dst[42]` into the scan input of the damage tracker's
  `band_first[0]`). The ECO repairs hold to 5 ps on the extracted
  parasitics; before it, the flow's own timing read 0.3 ps at FF. A
  chip-level re-timing of the block with other parasitics may eat that
  margin.
- The timing ECO routes on a routed database. There the router's first pass
  searches the whole block (16 to 18 minutes here), and with the clock nets'
  routed wires left in place it stayed at 230 to 280 M1 and M2 spacing
  violations near the gated clocks' root nets (eco-11, eco-12a), whose cause
  was not established; the stage therefore routes every clock net with a
  non-default rule again from its guides. The ECO repairs slew at a 10%
  margin and hold at 5 ps on the extracted parasitics, with the new nets at
  their pin loads until routing. A port register whose clock pin it moves is
  timed there with the new net's pin loads only, so its clock arrival reads
  up to a few picoseconds early until routing; the move takes a late
  register earlier, which gives its inputs more hold time, not less.
- The flow's own final report times every path with the scan controls free at
  the functional period, which no sign-off mode does, and reads setup at SS
  of -180.5 ps there (`eco-15`) on shift paths; the flow's
  repair and the ECO's report time setup with the controls held low, as
  sign-off's `func` mode does.
- The frame number in the pixel FIFO is one bit. It tells an abandoned
  frame's first word from the next frame's only because the generator also
  forgets a held first word when a start answer arrives, and because the
  answer reaches the generator before the answered frame's first word does.
  `abandoned_twice` (two starved repeats in a row) and `shortest_compose`
  (the shortest composition path) pass, and the second fails once the answer
  is delayed by nine or more pixel clocks, so the order holds by about eight
  pixel clocks at the specified clocks; other clock ratios were not run.
- The block does not reject `vrr_lead` = 0, which the interface forbids;
  with it, a repeated frame lasts `vtotal_max` + 1 lines.
- The route gate repairs slew with the scan controls free at a 30% margin,
  chosen on `route-7`, where no pin estimated under 224 ps read over
  300.8 ps extracted and one functional net read 1.34 times its estimate. A
  net whose extracted slew exceeds its estimate by more than 1.43 times would
  still miss; the ECO's slew repair on the extracted parasitics covers those.
- The flow repairs functional setup with the scan controls held low, as
  sign-off's `func` mode times it, and hold with them free and then in the
  `scan_shift` mode. The shift constraints also time the functional D inputs
  from the ports, so the shift pass buffers some functional inputs (50 on the
  AXI capture registers in run `route-7a`, which took setup at global route
  from +50.0 to +3.6 ps), and functional setup is repaired again after it by
  moves that keep hold buffers.
- The flow's global-route estimate reads setup better than extraction (by
  up to 44 ps in `route-6`, on the write data into the plane-buffer macros;
  +33.9 ps at global route against +25.3 ps in sign-off after the ECO in
  `route-15`), so the
  flow repairs setup with a 50 ps margin and slew with a 20% margin.
- The static drop is judged at the typical corner, as sign-off does. The kit
  gives no temperature coefficient for its metal, so the drop at SS and 100 C
  is estimated (about 11 mV on the worst macro, limit 12.6 mV) and not
  measured. Electromigration is not judged, because the kit gives no current
  limits.
- In the `rtl` check, 11 of 9,758 registers' next states, the blend
  stages' `stage2_src_carry` (bit 17), rest on 64 random runs of 20,000
  cycles rather than a proof (`route-15`).
- In release 1.1's synthesis, 193 register bits of the RTL were removed as
  constant (the edge bits of the blend multipliers' carry-save stages,
  `axi_arid[2]`) and 93 that nothing reads (87 bits of the ring's packet
  register, plane 0's alpha); the synthesis of releases 1.3 to 1.5 was
  not counted again. The pixel crossing reset is synchronised twice into `core_clk`, and
  Yosys merges the two chains. The RTL was not changed for these.
- One mutant survived the full mutant run of release 1.1: a fetcher's staging
  `last` bit stuck at 0 in slot 0. No legal AXI sequence can show it,
  because slot 0 only ever holds the first beat of a two-beat burst (run
  record Closure of the sign-off misses). In `route-15`'s sign-off the
  `mutants` check killed every mutant that it drew.
- The outcome of a pixel reset during a take rests on reading the RTL only.
- A ring packet behind a blocked fetcher beat has no latency bound. Release
  1.1, unlike 1.2 to 1.5, stalls the read port or takes as data a read beat
  for an ID with nothing outstanding.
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
