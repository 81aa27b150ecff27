# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed update tile: lane queues west, bank lanes east](runs/vue_tile_layout.png)

The picture is the routed tile (flops coloured by unit: lane inputs and queues west, grant in the middle, bank lanes 0 to
3 in bands east, bank 0 at the bottom, each facing its SRAM).

## Targets and results

The tile is signed off: a whole run of the sign-off command on the routed tile reads `SIGNOFF PASS vue_tile: 27
passed`. The top is routed to a GDS and has had a whole run, with DRC and LVS, which reads `SIGNOFF FAIL vue_top: 22
passed`: DRC and LVS pass, and slack, clocks, electrical, routing and macros stay open (below). The RTL is frozen at
commit `27b636e`, and every figure below was measured on it.

The tile's layout figures come from its routed database, built by the flow of commit `d40e0d5` and judged by its
whole run (run record "Top: spine traffic, global routing over the tiles, and the tile's clock gate", section "The
tile from this checkout"). The top's come from the run record "Top: the first whole sign-off run with DRC and LVS,
and the clock leaves balanced", section "Whole sign-off run of the routed top": a top laid out by the flow of commit
`d40e0d5` on early tile views (the abstract of the tile's global-route database and Liberty from its clock tree
database) and judged with the routed tile's views; flat timing, cell counts, IR maps and the scan simulation of that
top are in the section "Project checks on the same top". Bench figures come from `make test`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 | tile bench, RTL; gatesim on the routed netlist passes |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep | top bench, RTL |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench), 4.000 (top bench) | benches, RTL |
| crowded tile, random vertices | reported | 2.683 (tile), 2.753 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off |
| top's own cells | estimate 15,000, at most 45,000 | 28,084 synthesized, 33,474 routed (CELLS PASS) | `make check-cells`, routed top |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile floorplan, tile sign-off |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off, routed |
| hold at FF, tile | 0 or more | +5.5 ps | tile sign-off, routed |
| clock-pin slew, tile | 60 ps | 20.6 ps (sign-off), 48.2 ps at SS, 39.1 ps at FF (`make tile-clock-check`) | routed tile |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off, routed |
| DRC and LVS, tile | no class beyond a stock block's | pass, 0 violations | tile sign-off, routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | -21.9 ps, on the output scan_out[34] only; every register path meets; flat -100.6 ps (same output), -44.2 ps into the tiles | top sign-off, routed; `make check-flat` |
| hold at FF, top | 0 or more | -93.0 ps, 316 endpoints (-85.7 ps and 120 at SS); flat -114.4 ps | top sign-off, routed; `make check-flat` |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| SLVT share | at most 32% | 6.4% (tile, routed), 1.6% (top, routed) | `make check-cells`, routed levels |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | VDD 1.919% (13.4 mV), VSS 1.784%, at 351.1 mW (each tile counted with its own run's 14.44 mW), fed only at the bump array; VDD 2.40%, VSS 2.23% at 1.25 times (438.8 mW) | top sign-off, routed; `make check-ir-map`, routed |
| DRC and LVS, top | no class beyond a stock block's | pass: 0 markers beyond the stock rules on the 264 windows drawn, 0 shorts, 0 opens | top sign-off, routed |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6; top routed to M7, 2 M6 shorts left at a tile edge | sign-off routing checks |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.7% and 99.6% | sign-off coverage |

## Status

The RTL is frozen at commit `27b636e`. A later RTL change needs a reason from a report, a review or a failing test.
The tile outline is fixed at 61.02 x 122.04 um (58.0% for the frozen netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes (`doc/plan.rst`), the review table
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. CI runs coverage from the freeze on.
- The tile is signed off: routed to M6 with 0 router violations, a GDS, and a whole sign-off run that passes every
  check (`SIGNOFF PASS vue_tile: 27 passed`), its scan outputs buffered. Its views for the top (LEF and one Liberty per
  corner, each written in a session of its own) come from that routed tile.
- Scan chains at both levels: the tile's 4 chains and the top's chains 32 to 35 are stitched by location and ordered by
  leaf clock after the tree, and no chain ends on a synchronizer's first stage. The scan shift simulation passes
  through the tile's chains on the routed tile and through all 36 chains (51,313 scan flops) of the routed top.
- The top's DRC (0 markers beyond the stock rules on the 264 windows drawn) and LVS (0 shorts, 0 opens, every port
  labelled) pass in its whole run; its cell counts and Vt share pass, and the IR maps at 1.25 times the workload's
  power read 2.40% on VDD and 2.23% on VSS against 2.5%.
- The top's floorplan follows the distributor: spine `s` runs down pair `s`, its near tiles in the north row, each
  spine with its own registers, and the floorplan check holds the spine positions.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels, the four-state reset check, the scan shift simulation, the proof behind the
  multicycle path on the tiles' scan inputs, flat timing across the hierarchy, cell counts and Vt share, and the IR maps.

Open (each stands in `signoff/pending` with its figure):

- The top's whole sign-off run fails on its routed database of the earlier pass: 2 M6 shorts at the edge of tile 5;
  setup -21.9 ps on the output scan_out[34]; hold -93.0 ps on up to 316 endpoints; 1,120 pins over the slew limit and
  9 over the capacitance limit; port skew 180.5 ps against 58.8 ps; and the tile abstract it was laid out on (from
  the tile's global-route database) differs from the routed tile's in its obstructions. About 1,240 spine nets detour,
  because the placer puts spine 0's near stage in the middle strip and horizontal top wiring cannot cross a tile; a
  move of the spine stages into their channels made global routing too slow to finish and is not in the flow.
- The next pass of the top (routed tile views; clock leaves balanced after the tree and again on global-route
  parasitics) routed clean, and the layout and timing checks of the sign-off command on it read SIGNOFF FAIL: hold
  -130.7 ps on SRAM inputs (their clocks came 122 ps after their registers at FF), setup -53.8 ps on `vtx_out_ready`
  and -90.0 ps on a tile's `scan_out` driving a top port, 1,203 pins over the slew limit from spine nets that went
  round the tile row, port skew 70.1 ps at FF and 3 clock pins over the clock slew limit.
- The trunk pass fixes those causes and is being routed: `vtx_out_ready` behind a skid stage (RTL), every spine
  register placed by query in its channel, every scan chain ending on a flop beside its port, and the core clock on a
  placed trunk with twelve taps, balanced after the tree against SS and FF (run record "Top: spine registers by query
  and a clock trunk"). Its global route has no overflow, but setup reads -394.1 ps there on the core reset's fan-out,
  which met timing on placement parasitics. A review of the new floorplan and trunk added rows F1 to F13 to
  `doc/design_review.rst`, among them a spine channel that is full at the foot of the north row.
- The hold ECO on the routed database (`make top-eco`) diverged in its detailed route in every trial that kept the old
  wires (631,812 violations at 30% of the first pass, cause not found), and now routes every net from its guides.
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.
- Flat timing across the hierarchy on the routed levels fails: setup -100.6 ps at SS on `scan_out[34]`, hold -114.4 ps
  at FF in function and -94.3 ps in shift (22.7 ps of it out of the tiles).
- `make signoff` has not been run from a clean checkout, so its wall time is not recorded. On this machine the tile
  took 2 hours 20 minutes from synthesis to its views, with the top's runs beside it.

## Use

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench, mutant and coverage checks at both levels, the four-state reset check, both levels through placement, the floorplan and placed-design checks, and the early sign-off |
| `make model` | the two Murphi models and their mutants (outside CI) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, the scan shift and four-state checks, flat timing, cell counts and the IR maps |
| `make tile-place`, `make top-place` | one level through placement, in `build/` |

`build/` is a working folder that the flow fills; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `pkg`, `common` (wrappers), `tile`, `top` |
| `views/` | behavioural model of the SRAM macro |
| `tb/` | the tile and top benches and the reference model |
| `tests/` | test inputs written by the project (`cases/`), their generator, the four-state reset check and the scan shift simulation with its chain trace and the scan-input proof |
| `checks/` | the project's own sign-off scripts: flat timing, cell counts and Vt share, IR maps |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, power grid, clock and check scripts of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, plan, review table, integration notes, models |
| `runs/` | run table, run records, pictures |
