# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Placed update tile: lane queues west, bank lanes east](runs/tile_placed.png)

The picture is the placed tile of the trial run (flops coloured by unit: lane inputs and queues west, grant in the middle,
bank lanes 0 to 3 in bands east).

## Targets and results

Figures come from the runs named in the last column, on the RTL of commit `HEAD_RTL`. Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 | tile bench, RTL |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep | top bench, RTL |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench), 4.000 (top bench) | benches, RTL |
| crowded tile, random vertices | reported | 2.683 (tile), 2.671 (top) | benches, RTL |
| tile cells | estimate 27,000 | 27,243 | tile synthesis |
| top's own cells | estimate 15,000, at most 30,000 | 24,016 | top synthesis |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% | tile floorplan |
| core clock at SS, tile | 1.176 ns | WNS +95.7 ps after the clock tree, not routed | tile trial |
| core clock at SS, top | 1.176 ns | not measured | open |
| hold at FF, tile | 0 ps or more | +9.8 ps after the clock tree, not routed | tile trial |
| channels between tiles | at most 12 um | spines 11.99 um, row channel 11.83 um | top floorplan |
| SLVT share | at most 32% | 5.1% after the tile's clock tree | tile trial |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | 1.22% at peak, 1.52% at 1.25 times (estimated tile currents) | early IR run |
| static IR, tile | 0.4% at peak | about 0.35% (estimate, not the sign-off check) | tile trial |
| routing layers | tile to M6, top to M7, M8 and M9 power | set in both flows, not routed | flows |

## Status

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes (`doc/plan.rst`), the review table
  (`doc/design_review.rst`) and the integration notes (`doc/integration.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches. The benches
  pass on the RTL, with 100% line and branch coverage at the tile. The mutant bars pass at both levels.
- Both levels through placement on the designed floorplans, with the bump-array grid at the top and the early IR run.

Open:

- Clock tree, routing, GDS, views and the whole sign-off run at both levels.
- Scan shift simulation through every chain on the final netlists.
- Four survivors of the top's mutant draw need better tests.
- The engine loses one cycle in about 150,000 to credit stalls with uniform random indices (a study on a scratch copy
  measured one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's random figure
  is 8.0000 on its seed.

## Use

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench and mutant checks at both levels, the four-state reset check, both levels through placement, the floorplan and placed-design checks, and the early sign-off |
| `make model` | the two Murphi models and their mutants (outside CI) |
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
