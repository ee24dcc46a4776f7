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

The picture is the routed layout of run `route-5` (the plane buffers under the
AXI strip in the north, the partial-frame buffer in the south-east, the pixel
FIFO on the east edge).

## Status

The block is **not signed off**. The RTL is frozen (commit 7f2292a), and the
first full pass has run from a clean build to GDS (`make gds`, run `route-5`)
and through the whole `signoff run` in both modes. The verdict is SIGNOFF
OPEN: 24 checks pass, among them functional timing at every corner, the port
budgets, DRC, LVS and routing, and the five that fail (`ir`, `rtl`, `slack`,
`clocks`, `electrical`) stand in `signoff/pending` with their figures and
causes. The largest is the static IR
drop, which the power grid misses by a factor of six. A timing ECO on the
routed database (`make eco`, run `eco-1`) cured the scan-port and clock-slew
misses but broke hold at the partial-frame macros, so the sign-off still reads
route-5's database.

The design is one flat level, so the sign-off timing is the flat timing.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput once primed | 2 pixels a core cycle | 2.000 | testbench `+test=workload` |
| Setup, func, SS (5% OCV, 3% uncertainty) | met | +9.0 ps | `route-5` sign-off |
| Hold, func, SS and FF | met | +28.8 ps at SS, +2.7 ps at FF | `route-5` sign-off |
| Setup and hold, scan_shift, SS to FF | met | setup +235.9 ps; hold -42.3 ps at FF on 7 scan-input paths (open) | `route-5` sign-off |
| Port registers against their clock's mean | within 30 ps | core_clk 25.1 ps; pix_clk 48.2 ps (open) | `route-5` sign-off |
| SRAM clock pins ahead of the register mean (review R7) | 40 to 60 ps at SS | 42.3 to 53.2 ps, no hold buffer on an SRAM input | `route-5` clock tree |
| Synthesised cells | about 50,000 | 47,754 (55,994 placed) | `route-5` |
| Removed cells of the cell list | none in any netlist | none, synthesis to the final database | `make check-cells` |
| Die and core | rectangle of 1.6:1 | die 263.52 x 166.32 um, core 259.2 x 162.0 um | `route-5` |
| Utilisation | 52% at the start | 51.7% synthesised, 54.0% placed, 56.1% routed | `route-5` |
| Scan chains | 40, at most 300 flops, balanced by domain | 38 of 233 or 234 (core_clk), 2 of 296 (pix_clk) | `make scan-shift` |
| SLVT share | at most 35% of instances | 7.9% routed | `make vt-mix` on `route-5` |
| Static IR drop per rail | at most 2% | 12.8% VDD, 12.9% VSS (open) | `route-5` sign-off |
| DRC, LVS | clean | no DRC marker outside the classes that stock blocks break; LVS traced clean | `route-5` sign-off |
| Clock pins, slew at TT | at most 60 ps | 252 ps worst, 52 of 9,457 pins over (open) | `route-5` sign-off |
| Power at the workload | none set | 117.7 mW, 105.2 mW of it in the macros (estimate) | `route-5` sign-off |

The figures come from the runs in `runs/runs.rst`, made with the files of
commit 7198e7f, and the sign-off figures are kept in `runs/signoff.csv`. Coverage (99.2% of lines,
98.4% of branches) and mutants (27 of 30 and 20 of 20) are measured in CI.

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
views (about two and a half hours on eight threads), runs the whole sign-off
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

- The power grid misses the 2% IR-drop limit by a wide margin (see
  `signoff/pending`). Its M8 straps are 0.1 um wide, so the M9 straps that lie
  between the bump columns are fed through almost nothing, and the line-buffer
  macros at the south-east see the worst drop.
- The `rtl` sign-off check does not match 559 registers of the RTL with the
  final netlist (the third carry-save stage of each blend multiplier, the
  fetchers' `src_pair` and the FIFO pointer copies) or the macro clocks behind
  the cloned clock gates, and its random runs show 1,133 registers whose next
  state differs. The testbench passes on the final netlist (`gatesim`) and the
  final netlist is proved equal to the synthesised one (`equiv`), so the cause
  is not yet known.
- The flow holds `scan_mode` and the scan inputs by case analysis, so it
  neither buffers the `scan_mode` net nor repairs hold on the scan-input paths,
  and the scan-out gates drive their ports directly. Registers hung far out on
  trunk nets of gated clocks see slow edges. The ECO stage mends these but
  also delays macro clocks, so it is not part of the flow yet.
- Three mutants survive every run: the core reset request cleared at once
  (`dpc_reset_request`), the pixel-side crossing reset held two cycles instead
  of three (`dpc_cross_reset`), and a plane fetcher's staging `last` bit stuck
  at 0 in slot 0. No legal port sequence shows them: a reset pin held for the
  minimum three cycles already reaches the other domain, the shorter hold only
  starts the generator one pixel clock earlier, and the two beats of a burst
  always alternate staging slots.
- After a starvation of about 1.5 lines the rest of that frame is black,
  because the compositor gains only about 90 ns a line on the display and
  never gets ahead before the frame ends. The next frame is whole.
- The review's throughput case of three full-screen planes needs four planes;
  with three the workload runs two full-screen planes and the cursor.
- The paths from `core_rst_n` to `axi_arvalid` and `axi_rready`, and from
  `pix_rst_n` to `vid_de`, are cut with `set_false_path`, because a 1.0 ns
  bound inside a 1.3 ns output budget leaves a negative target.
- Shift paths still take about 4,300 hold buffers, mostly at the steps between
  clock-gate groups inside a chain.
- In a run of several tests, the memories and the registers without reset
  keep the values of the test before, where a lone run starts them at random.
