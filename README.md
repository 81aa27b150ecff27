# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Update tile after the clock tree: lane queues west, bank lanes east](runs/vue_tile_layout.png)

The picture is the tile of the first pass after global routing (flops coloured by unit: lane inputs and queues west, grant in
the middle, bank lanes 0 to 3 in bands east, bank 0 at the bottom, each facing its SRAM).

## Targets and results

Nothing is signed off. The RTL of both levels is that of commit `505d252`, and every figure below was measured on it, except
the tile's synthesized cell count, which comes from the trial run before an equivalent portability rewrite. The
bench figures come from `make test`; the layout figures come from the runs recorded in `runs/` (see `runs/index.rst`).
Layout figures before routing are the flow's own, with estimated parasitics.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 | tile bench, RTL and gate-level (unrouted netlist) |
| engine rate, spread updates | 8 a cycle | 8.0000 random (17,500-cycle window), 8.0000 vertex-order sweep | top bench, RTL |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench), 4.000 (top bench) | benches, RTL |
| crowded tile, random vertices | reported | 2.683 (tile), 2.671 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,243 synthesized, 25,193 in the size check | tile synthesis |
| top's own cells | estimate 15,000, at most 45,000 | 24,016 synthesized, 25,197 in the size check | top synthesis |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% before scan and repair | tile floorplan |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +88.6 ps after the clock tree | tile first pass, not routed |
| hold at FF, tile | 0 or more | +9.1 ps after the clock tree | tile first pass, not routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | -240.5 ps placed, -156.2 ps at global route | top first pass, not routed |
| clock-pin slew at SS, tile | 60 ps | 54.2 ps | tile first pass, not routed |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| SLVT share | at most 32% | 5.1% (tile), 1.0% (top) after the clock tree | first passes |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | 0.97% at peak, 1.22% at 1.25 times (estimated currents) | early IR run, placed top |
| static IR, tile | 0.4% at peak | about 0.35% (flow estimate, not the sign-off check) | tile trial |
| routing layers | tile to M6, top to M7, M8 and M9 power | held by the floorplan checks; neither level detail-routed | floorplan checks |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | tile 100% and 100% | sign-off coverage |

## Status

The RTL is frozen at commit `27b636e`. A later RTL change needs a reason from a report, a review or a failing test.
The tile outline is fixed at 61.02 x 122.04 um (58.0% for the frozen netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes (`doc/plan.rst`), the review table
  (`doc/design_review.rst`), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches. The benches
  pass on the RTL at both levels and on the tile's gate-level netlists.
- Both levels through placement on the designed floorplans, with the bump-array grid at the top and the early IR run.
  The tile's bank pins face their SRAMs in both rows (0 um off).
- The tile's sign-off functional and logic checks pass on its unrouted final netlist: gatesim, equiv, rtl, structure and
  crossings.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels, the four-state reset check (both levels pass on the RTL) and the scan shift
  simulation (the tile's 4 chains pass after the clock tree).

Open (each stands in `signoff/pending` with its figure):

- Detailed routing of the tile stopped after its first iteration with 11,189 violations on M2 and M3. The cause we see
  is 66% utilization after 5,172 hold buffers on the scan inputs. So the tile has no routed database, no sign-off timing
  and no GDS with signal wires.
- The placed top misses setup by 240.5 ps. The worst paths are `scan_in` into the tiles in function mode, the drain
  output multiplexer of `vue_drain_buffer` (its read pointer fans out to 1,536 mux inputs) and port registers away from
  the mean clock arrival. Synthesis also merges the eight `tile_reset_n` fan-out flops into one. These call for RTL changes
  in `vue_drain_buffer` and `vue_top` before the freeze.
- The top's own scan chains are not stitched, and the top was stopped in hold repair after global route.
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.

## Use

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench and mutant checks at both levels, the four-state reset check, both levels through placement, the floorplan and placed-design checks, and the early sign-off |
| `make model` | the two Murphi models and their mutants (outside CI) |
| `make signoff` | both levels to GDS, the sign-off command at both levels, the scan shift and four-state checks |
| `make tile-place`, `make top-place` | one level through placement, in `build/` |

`build/` is a working folder that the flow fills; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `pkg`, `common` (wrappers), `tile`, `top` |
| `views/` | behavioural model of the SRAM macro |
| `tb/` | the tile and top benches and the reference model |
| `tests/` | test inputs written by the project (`cases/`), their generator, and the four-state reset check |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, power grid, clock and check scripts of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, plan, review table, integration notes, models |
| `runs/` | run table, run records, pictures |
