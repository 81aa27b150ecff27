# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_strips_routed.png)

The picture is the routed top of the strips pass: eight tiles in two rows of four, each pair around its 12 um spine,
which carries the spine registers and their M7 wiring, the SRAM columns beside the tiles, and the three vertex strips
between and beside the pairs. The routed tile is in `runs/vue_tile_layout.png`.

## Targets and results

The tile is signed off: a whole run of the sign-off command on the routed tile reads `SIGNOFF PASS vue_tile: 28
passed`, with the outline goal that the locked limits now hold (7,446.9 um2 against 7,446 to 7,448). The top is not
signed off. Its last whole run, with DRC and LVS, on the strips pass reads `SIGNOFF FAIL vue_top: 23 passed; failed:
drc; open: routing, lvs, slack, clocks, electrical` (Status, below): setup is met at every corner, and what is left
is hold on 5 port paths (-7.6 ps at FF), 89 slew pins, 5 clock pins at TT, and 72 router shorts at the tiles' sides
with the DRC markers and 2 LVS shorts that they cause. The RTL was frozen at commit `27b636e` and changed three times
since, each time for a miss that the sign-off reported: at commit `f18328c` for the skid stage at `vtx_out` (design
review row C1), at commit `295e64c` for one core reset register for each region of the top (row C2), and at commit
`a2c8122` for the idle flags reduced beside each spine (row C3).

The tile's layout figures come from its routed database, built by the flow of commit `d40e0d5`; its run with the
outline goal was made in this checkout at commit `006ee18`. The top's figures come from the strips pass (run record
"Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires"), built by
the flow of commit `a2c8122` and judged by the sign-off command at the same commit, unless a row names another pass.
The regions pass before it is in the run record "Top: reset per region, the tile branch rebuilt, and repair on
global-route wires" (flow of commit `295e64c`), the trunk pass in "Top: spine registers by query and a clock trunk"
(flow of commit `c13c49e`), and the earlier passes in "Top: the first whole sign-off run with DRC and LVS, and the
clock leaves balanced" (flow of commit `d40e0d5`). Bench figures come from the sign-off run of the strips pass.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL and the routed tile's netlist) | tile bench; `make netlist-figures-tile` |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep, on RTL and on the balanced top's netlist with the routed tile's | top bench; `make netlist-figures-top` |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench and top bench, on RTL and on the final netlists) | benches; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off |
| top's own cells | estimate 15,000, at most 45,000 | strips pass: 30,993 synthesized, 37,655 routed (CELLS PASS, 2.0% SLVT) | `make check-cells`, strips pass |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile floorplan, tile sign-off |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off, routed |
| hold at FF, tile | 0 or more | +5.5 ps | tile sign-off, routed |
| clock-pin slew, tile | 60 ps | 20.6 ps (sign-off), 48.2 ps at SS, 39.1 ps at FF (`make tile-clock-check`) | routed tile |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off, routed |
| DRC and LVS, tile | no class beyond a stock block's | pass, 0 violations | tile sign-off, routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | strips pass: met at every corner and in both modes, +6.7 ps at SS (regions pass -58.2 ps, trunk pass -227.3 ps); flat -6.7 ps on `scan_in[33]` into a scan input, whose port delay the flat run refers to a mean clock arrival that counts the tiles' registers | top sign-off, strips pass; `make check-flat` |
| hold at FF, top | 0 or more | strips pass: -7.6 ps on 5 endpoints, all `vtx_in_data` into `u_vertex_port.request_data`, and -1.4 ps at TT on 1 (regions pass -11.9 ps on 33, trunk pass -53.2 ps on 701); flat -6.8 ps | top sign-off, strips pass |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew, core clock, top | 58.8 ps | strips pass: passes at every corner | top sign-off, strips pass |
| slew and capacitance, top | 320 ps, Liberty's capacitance | strips pass: 89 pins over the slew limit at SS, worst 421.1 ps at the spine near stage's inputs (49 on the regions pass, 645 on the trunk pass), none over the capacitance limit; every port buffered | top sign-off, strips pass |
| SLVT share | at most 32% | 6.4% (tile, routed), 2.0% (top, routed, strips pass) | `make check-cells`, routed levels |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | strips pass: VDD 1.89% (13.2 mV), VSS 1.80% at 351.58 mW, fed only at the bump array | top sign-off, strips pass |
| static IR, both levels, per rail | 3% at 1.25 times peak | strips pass: VDD 0.213% + 2.356% = 2.569%, VSS 0.231% + 2.246% = 2.476% (tile plus top, IR REPORT PASS, 439.5 mW at the top); regions pass 2.568% and 2.477% | `make ir-report` (runs/ir_report.rst, runs/top_strips.rst) |
| DRC and LVS, top | no class beyond a stock block's | strips pass: DRC 14 markers in 4 rules that stock blocks do not break (M5 and M6 bends, M2 and V2 corner spacing), all at the router's shorts, on 264 windows; LVS 2 shorts from the router's shorts | top sign-off, strips pass |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6; top routed to M7, with 72 router violations left on the strips pass, all shorts on 12 nets, each a via stack just inside a tile's side (75 on the regions pass) | sign-off routing checks |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants, strips pass for the top |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.7% and 99.6% | sign-off coverage, strips pass for the top |

## Status

The RTL was frozen at commit `27b636e`. Its three changes since were each made for a setup miss that the sign-off
reported: the skid stage at `vtx_out` (commit `f18328c`), one core reset register for each region of the top
(commit `295e64c`), which leaves the reset timing at the ports as it was, and the idle flags reduced beside each
spine (commit `a2c8122`), which changes no function. The tile outline is fixed at 61.02 x 122.04 um (58.0% for the frozen
netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes, track budget and clock trunk
  (`doc/plan.rst`), the review table with the review of the new floorplan and trunk (`doc/design_review.rst`, rows C1
  to C3 and F1 to F13), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. CI runs coverage from the freeze on. The top bench holds the last drain beat at
  the port through a core reset.
- The tile is signed off: routed to M6 with 0 router violations, a GDS, and a whole sign-off run that passes every
  check, the outline goal among them (`SIGNOFF PASS vue_tile: 28 passed`). Its views for the top (LEF and one Liberty
  per corner, each written in a session of its own) come from that routed tile.
- Scan chains at both levels, stitched by location and ordered by leaf clock after the tree, with no chain ending on a
  synchronizer's first stage. On the trunk pass every chain ends on a flop beside its `scan_out` port, and the
  floorplan check holds it there. The scan shift simulation passes through all 36 chains (51,929 scan flops) of the
  routed regions pass.
- The spine registers are placed by query in their channels before global placement (the balanced top had 791 of
  1,512 outside them), and the floorplan check holds each one there.
- The core clock runs on a trunk placed in the bands and channels, balanced after the tree at SS and FF by BUFx12
  stages of the trunk's own kind. Each spine's tile branch reaches its north pair without crossing the full foot of the
  north row, and each pair is padded on its own. Slew and hold are repaired once more on the global route's wires.
- The core reset's fan-out: one register for each region, on the same edge (setup -227.3 ps on the trunk pass; the
  regions pass has no reset path among its misses).
- Setup at the top: the strips pass meets setup at every corner and in both modes (+6.7 ps at SS), after the idle
  flags were reduced beside each spine and the slices kept their own address, write-mask and bank registers.
- Every `scan_out` port is driven by a buffer after its chain's end flop (the port-buffer rule passes).
- The hand-off views of both levels (`make tile-handoff`, `make top-handoff`): GDS, LEF, netlist, Liberty and SPEF at
  SS, FF and TT, and a standalone SDC for each mode. The top's Liberty is an estimate (typical-only SRAM view, tile
  abstract).
- The IR report of both levels at 1.25 times peak power (`make ir-report`): the sum of tile and top stays under 3% on
  both rails, on the balanced top, the trunk pass, the regions pass and the strips pass (VDD 2.569%, VSS 2.476%). The
  strips pass's own static IR at peak power passes in the sign-off (VDD 1.89%, VSS 1.80% against 2%). Latency and rates on the final netlists (`make netlist-figures`).
- CI takes 17 minutes: its two jobs run side by side and only the tile is placed (run record "CI wall time"). The
  top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels (spine registers and chain ends among them), the four-state reset check, the
  scan shift simulation, the proof behind the multicycle path on the tiles' scan inputs, flat timing across the
  hierarchy, cell counts and Vt share, the IR maps and report, the trunk check and the figures on final netlists.

Open (each stands in `signoff/pending` with its figure, where the sign-off measures it):

- The top is not signed off. The whole run on the strips pass (DRC and LVS included, 84.5 minutes at 6 threads) reads
  `SIGNOFF FAIL vue_top: 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical`:
  - hold -7.6 ps at FF on 5 endpoints and -1.4 ps at TT on 1, all `vtx_in_data` into `u_vertex_port.request_data`,
    left for the hold ECO.
  - 89 slew pins at SS, the spine near stage's inputs and the gates before them: repair on global-route wires used a
    10% margin, and these nets came out longer once routed. The margin is 30% for the next pass.
  - clock slew 79.5 ps at TT on 5 pins, one leaf of the east outer north tap whose 10 loads run 85 um along the east
    strip. The leaf buffers that the tree builder left beside a tile (134.2 ps on 21 pins on the regions pass) were
    moved to their registers.
  - 72 router violations on 12 nets, each a via stack just inside a tile's west or east side under an M7 track just
    past the 0.6 um M7 strip; DRC reads them as 14 markers in 4 rules and LVS as 2 shorts. The strip is 2 um for the
    next pass.
- `make top-clock-check` fails: the tile registers come 24 to 56 ps after the register mean at SS once routed (46 to
  74 on the regions pass), and the tap means 49.4 ps apart. The balance runs on estimated clock wires, and the
  estimates do not follow the extraction alike for the register trees and the tile branches. The hold ECO now sets the
  pad stages again on the extracted parasitics first (`flow/vue_top/clock_rebalance.tcl`); on the regions pass's
  database, before routing, it left the tap means 15.0 ps apart and the tiles -4.8 to +2.5 ps on the mean at SS. It
  has not run through a route.
- The hold ECO (`make top-eco`) on the strips pass stopped in its detailed route with DRT-1231, a pin without access
  point beside its new buffers. The stage now also routes again the nets of cells beside new ones, retries on
  DRT-1231, and routes again the nets of the flow's last router violations with M7 blocked over 2 um; that version has
  not run. The strips pass's routed database was then removed by a `make top-eco` whose hook files had changed for the
  next pass, so the ECO is to run on the next pass. The regions pass's ECO (without these changes) brought hold to
  -0.2 ps at FF.
- Flat timing on the strips pass fails: setup -6.7 ps at SS in function mode on `scan_in[33]` into a scan input (the
  flat run refers the port delays to a mean clock arrival that counts the tiles' registers; the top alone reads +6.7
  ps), and hold -6.8 ps at FF in both modes (+8.4 ps into the tiles). Shift-mode setup at SS passes.
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.
- `make signoff` has not been run from a clean checkout, so its wall time is not recorded, and no release is made.
  Its steps run one after the other, and the stage times measured so far add up to more than eight hours: the
  tile's detailed route alone took 2 hours 15 minutes at 6 threads, the top's 2 hours at 8, its hold ECO about 1.5
  hours and the top's whole sign-off run 1.4 hours. The schedule has to run the tile's sign-off beside the top's flow
  and give the longest stages more threads before a release run can end in a working day.
- The stage stamps of both levels follow the content of their scripts, but the stock flow's own rules follow the
  dates of the RTL and constraints, so on a kept `build/` a fresh checkout runs synthesis and the stages after it
  again (the tile's synthesis and placement ran again so in this checkout). A run from an empty `build/` is not
  affected.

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
