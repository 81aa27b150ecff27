# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_trunk_routed.png)

The picture is the routed top of the trunk pass: eight tiles in two rows of four, each pair around its 12 um spine,
which carries the spine registers and their M7 wiring, the SRAM columns beside the tiles, and the three vertex strips
between and beside the pairs. The routed tile is in `runs/vue_tile_layout.png`.

## Targets and results

The tile is signed off: a whole run of the sign-off command on the routed tile reads `SIGNOFF PASS vue_tile: 28
passed`, with the outline goal that the locked limits now hold (7,446.9 um2 against 7,446 to 7,448). The top is not
signed off. Its last whole run, with DRC and LVS, reads `SIGNOFF FAIL vue_top: 22 passed` on a top of the earlier
pass. The trunk pass, which fixes the next pass's misses at their causes, is routed by this checkout's flow, and the
sign-off's layout, timing and LVS checks on it fail (Status, below). The RTL was frozen at commit `27b636e` and
changed once since, at commit `f18328c`, for the skid stage at `vtx_out` (design review row C1).

The tile's layout figures come from its routed database, built by the flow of commit `d40e0d5`; its run with the
outline goal was made in this checkout at commit `006ee18`. The top's sign-off figures come from the run record "Top:
the first whole sign-off run with DRC and LVS, and the clock leaves balanced", sections "Whole sign-off run of the
routed top" and "Project checks on the same top" (flow of commit `d40e0d5`), unless a row names the trunk pass (run
record "Top: spine registers by query and a clock trunk", flow of commit `c13c49e`). The IR report of both levels and
the figures on final netlists were made on the balanced top of the same earlier record (its section "Detailed
routing and a sign-off run of the balanced top"). Bench figures come from `make test` at commit `be25179`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL and the routed tile's netlist) | tile bench; `make netlist-figures-tile` |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep, on RTL and on the balanced top's netlist with the routed tile's | top bench; `make netlist-figures-top` |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench and top bench, on RTL and on the final netlists) | benches; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.753 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off |
| top's own cells | estimate 15,000, at most 45,000 | trunk pass: 30,306 synthesized, 36,210 routed (CELLS PASS, 2.0% SLVT) | `make check-cells`, trunk pass |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile floorplan, tile sign-off |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off, routed |
| hold at FF, tile | 0 or more | +5.5 ps | tile sign-off, routed |
| clock-pin slew, tile | 60 ps | 20.6 ps (sign-off), 48.2 ps at SS, 39.1 ps at FF (`make tile-clock-check`) | routed tile |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off, routed |
| DRC and LVS, tile | no class beyond a stock block's | pass, 0 violations | tile sign-off, routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | trunk pass: -227.3 ps on 71 endpoints, all on the core reset's fan-out; earlier pass -21.9 ps on scan_out[34] only, flat -100.6 ps | top sign-off checks, trunk pass; earlier pass's whole run and `make check-flat` |
| hold at FF, top | 0 or more | trunk pass: -53.2 ps on 701 endpoints, into tiles 4 and 5 (SRAM inputs meet hold); earlier pass -93.0 ps, flat -114.4 ps | top sign-off checks, trunk pass; earlier pass's whole run |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew, core clock, top | 58.8 ps | trunk pass: passes at every corner (was 70.1 ps at FF on the balanced pass) | top sign-off checks, trunk pass |
| slew and capacitance, top | 320 ps, Liberty's capacitance | trunk pass: 645 pins over the slew limit at SS (1,203 on the balanced pass), 1 over the capacitance limit | top sign-off checks, trunk pass |
| SLVT share | at most 32% | 6.4% (tile, routed), 1.6% (top, routed) | `make check-cells`, routed levels |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | trunk pass: VDD 1.880% (13.2 mV) at 352.69 mW, fed only at the bump array; earlier pass VDD 2.40%, VSS 2.23% at 1.25 times | top sign-off checks, trunk pass; `make check-ir-map`, earlier pass |
| static IR, both levels, per rail | 3% at 1.25 times peak | trunk pass: VDD 0.213% + 2.350% = 2.563%, VSS 0.231% + 2.239% = 2.470% (tile plus top, IR REPORT PASS); balanced top 2.682% and 2.476% | `make ir-report` (runs/ir_report.rst, runs/top_trunk.rst) |
| DRC and LVS, top | no class beyond a stock block's | trunk pass: LVS finds 5 shorts, DRC not run; earlier pass: DRC 0 markers beyond the stock rules on 264 windows, LVS clean | top sign-off checks, trunk pass; earlier pass's whole run |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6; top routed to M7, with 88 router violations (17 shorts) left on the trunk pass | sign-off routing checks |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.7% and 99.6% | sign-off coverage |

## Status

The RTL was frozen at commit `27b636e`, and the skid stage at `vtx_out` (commit `f18328c`) is its one change since,
made for a setup miss that the sign-off reported. The tile outline is fixed at 61.02 x 122.04 um (58.0% for the frozen
netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes, track budget and clock trunk
  (`doc/plan.rst`), the review table with the review of the new floorplan and trunk (`doc/design_review.rst`, rows F1
  to F13), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. CI runs coverage from the freeze on. The top bench holds the last drain beat at
  the port through a core reset.
- The tile is signed off: routed to M6 with 0 router violations, a GDS, and a whole sign-off run that passes every
  check, the outline goal among them (`SIGNOFF PASS vue_tile: 28 passed`). Its views for the top (LEF and one Liberty
  per corner, each written in a session of its own) come from that routed tile.
- Scan chains at both levels, stitched by location and ordered by leaf clock after the tree, with no chain ending on a
  synchronizer's first stage. On the trunk pass every chain ends on a flop beside its `scan_out` port, and the
  floorplan check holds it there. The scan shift simulation passed through all 36 chains (51,313 scan flops) of the
  earlier routed top.
- The spine registers are placed by query in their channels before global placement (the balanced top had 791 of
  1,512 outside them), and the floorplan check holds each one there.
- The core clock runs on a trunk placed in the bands and channels, balanced after the tree at SS and FF by BUFx12
  stages of the trunk's own kind, with no balance after global routing, so hold is repaired on the final tree.
- The hand-off views of both levels (`make tile-handoff`, `make top-handoff`): GDS, LEF, netlist, Liberty and SPEF at
  SS, FF and TT, and a standalone SDC for each mode. The top's Liberty is an estimate (typical-only SRAM view, tile
  abstract).
- The IR report of both levels at 1.25 times peak power (`make ir-report`): the sum of tile and top stays under 3% on
  both rails, on the balanced top and on the trunk pass (VDD 2.563%, VSS 2.470%). Latency and rates on the final netlists (`make netlist-figures`).
- CI takes 17 minutes: its two jobs run side by side and only the tile is placed (run record "CI wall time"). The
  top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels (spine registers and chain ends among them), the four-state reset check, the
  scan shift simulation, the proof behind the multicycle path on the tiles' scan inputs, flat timing across the
  hierarchy, cell counts and Vt share, the IR maps and report, the trunk check and the figures on final netlists.

Open (each stands in `signoff/pending` with its figure, where the sign-off measures it):

- The top is not signed off. Its last whole run, with DRC, was on the earlier pass (early tile views). The balanced
  pass after it failed hold at the SRAM inputs, setup at `vtx_out_ready` and at a tile's `scan_out`, slew on 1,203 pins
  from detoured spine nets, port skew at FF and clock slew on 3 pins.
- The trunk pass (run record "Top: spine registers by query and a clock trunk", flow of commit `c13c49e`) fixed the
  balanced pass's SRAM hold, port skew, `vtx_out_ready` and `scan_out` misses, and halved the slew misses. Its
  sign-off checks (layout, timing and LVS, no DRC) read SIGNOFF FAIL: setup -227.3 ps on the core reset's fan-out
  (its register sits in the east spine's north region and its buffer tree detours), hold -53.2 ps at FF into tiles 4
  and 5 (the routed tile branches, which run down the full spine channels, bring the tile registers 53 to 117 ps after
  the register mean), 645 slew misses, clock slew on 25 pins at TT, and 88 router violations (17 shorts) at the
  tiles' bank edges, which LVS sees as 5 shorts. `make top-clock-check` fails on the tile registers and on the tap
  spread at SS. Its netlist drives 32 `scan_out` bits from two places, so the scan shift simulation and flat timing
  could not run on it; `scan_stitch.tcl` is fixed for the next pass. The review found the spine channel full at the
  foot of the north row (F1).
- The hold ECO on the routed database (`make top-eco`) diverged in its detailed route in every trial that kept the old
  wires (631,812 violations at 30% of the first pass; the cause was not found). It now routes every net from its
  guides, which routed normally in a trial that was stopped at its second pass; it has not finished on any top.
- Flat timing across the hierarchy was last run on the earlier pass: setup -100.6 ps at SS on `scan_out[34]`, hold
  -114.4 ps at FF in function and -94.3 ps in shift (22.7 ps of it out of the tiles).
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.
- `make signoff` has not been run from a clean checkout, so its wall time is not recorded, and no release is made.

## Use

The project needs these tools on the machine: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
its asap7 platform (`$FLOW_HOME`), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog and KLayout. `make model`
also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `make test` | the CI run: lock, design, bench, mutant and coverage checks at both levels, the four-state reset check, the tile through placement with its floorplan and placed-design checks, and the early sign-off of both levels (the top on its synthesized netlist) |
| `make model` | the two Murphi models and their mutants (outside CI) |
| `make signoff` | both levels to GDS with the top's hold ECO, the sign-off command at both levels, the top's placed-design, floorplan and trunk checks, the scan shift and four-state checks, flat timing, cell counts, the IR report and the figures on final netlists |
| `make tile-handoff`, `make top-handoff` | the hand-off views of a routed level, in `build/handoff` |
| `make tile-place`, `make top-place` | one level through placement, in `build/` |

`build/` is a working folder that the flow fills; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `pkg`, `common` (wrappers), `tile`, `top` |
| `views/` | behavioural model of the SRAM macro |
| `tb/` | the tile and top benches and the reference model |
| `tests/` | test inputs written by the project (`cases/`), their generator, the four-state reset check, the scan shift simulation with its chain trace and the scan-input proof, and the bench runs on final netlists |
| `checks/` | the project's own sign-off scripts: flat timing, cell counts and Vt share, IR maps and the IR report of both levels |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, power grid, clock and check scripts of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, plan, review table, integration notes, models |
| `runs/` | run table, run records, pictures |
