# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_next_routed.png)

The picture is the routed top of the next pass after its hold ECO: eight tiles in two rows of four, each pair around its
12 um spine, which carries the spine registers and their M7 wiring, the SRAM columns beside the tiles, and the three
vertex strips between and beside the pairs. The routed tile is in `runs/vue_tile_layout.png`.

## Targets and results

The tile is signed off: a whole run of the sign-off command on the routed tile reads `SIGNOFF PASS vue_tile: 28 passed`,
with the outline goal that the locked limits now hold (7,446.9 um2 against 7,446 to 7,448). The top is not signed off.
On the next pass the flow's detailed route ended with 0 violations. A whole sign-off run on its first hold ECO found two
faults of the ECO stage (the database lost the router's patch wires to an extraction before it was written, and the
route left wire ends that the GDS stream drops) and was stopped before its DRC ended. With the first fixed, the ECO ran
again (the second did not recur, and `make top-gds-check` now fails on it), and a sign-off run of the checks routing,
LVS, slack, clocks and electrical on its database passes each of them (`--only`; its verdict line reads FAIL only
because their pending rows held nothing): setup +46.3 ps at SS, hold +1.3 ps at FF, no pin over the slew or the clock
slew limit, no router violation, and the GDS traced to the database's nets. Open at the top: DRC on that database, a
whole run, flat hold at FF, and the project's trunk check (tiles 6 and 7 at -19.0 ps at SS against 15 ps) (Status,
below). The last whole run with a verdict is the strips pass's: `SIGNOFF FAIL vue_top: 23 passed; failed: drc; open:
routing, lvs, slack, clocks, electrical`. The RTL was frozen at commit `27b636e` and changed three times since, each
time for a miss that the sign-off reported: at commit `f18328c` for the skid stage at `vtx_out` (design review row C1),
at commit `295e64c` for one core reset register for each region of the top (row C2), and at commit `a2c8122` for the
idle flags reduced beside each spine (row C3).

The tile's layout figures come from its routed database, built by the flow of commit `d40e0d5`; its run with the outline
goal was made in this checkout at commit `006ee18`. The top's figures come from the next pass (run record "Top: 2 um M7
strips, slew margin at global route, and the hold ECO with clock balance on extracted wires"): the flow of commit
`9ba7f53` to global route, its detailed route in this checkout, and the hold ECO of commit `db0e217` run again on it,
judged by the sign-off command's routing, LVS, slack, clocks and electrical checks at commit `2f61d68`. Rows that name
the first hold ECO come from the whole run on it at commit `a5a1358`, which was stopped before its DRC ended, and rows
that name the strips pass (run record "Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance
on calibrated clock wires", flow of commit `a2c8122`) from that pass's whole run. The regions pass before it is in the
run record "Top: reset per region, the tile branch rebuilt, and repair on global-route wires" (flow of commit
`295e64c`), the trunk pass in "Top: spine registers by query and a clock trunk" (flow of commit `c13c49e`), and the
earlier passes in "Top: the first whole sign-off run with DRC and LVS, and the clock leaves balanced" (flow of commit
`d40e0d5`). Bench, mutant and coverage figures come from the whole run on the first hold ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL and the routed tile's netlist) | tile bench; `make netlist-figures-tile` |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep, on RTL and on the balanced top's netlist with the routed tile's | top bench; `make netlist-figures-top` |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench and top bench, on RTL and on the final netlists) | benches; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off |
| top's own cells | estimate 15,000, at most 45,000 | next pass after its hold ECO run again: 30,993 synthesized, 38,067 routed (CELLS PASS, 2.1% SLVT) | `make check-cells`, next pass |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile floorplan, tile sign-off |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off, routed |
| hold at FF, tile | 0 or more | +5.5 ps | tile sign-off, routed |
| clock-pin slew, tile | 60 ps | 20.6 ps (sign-off), 48.2 ps at SS, 39.1 ps at FF (`make tile-clock-check`) | routed tile |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off, routed |
| DRC and LVS, tile | no class beyond a stock block's | pass, 0 violations | tile sign-off, routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | next pass after its hold ECO run again: met at every corner and in both modes, +46.3 ps at SS (strips pass +6.7 ps, regions pass -58.2 ps); flat +65.7 ps in function mode at SS on the first hold ECO | top sign-off (`--only` routing, LVS, slack, clocks, electrical), next pass; `make check-flat` |
| hold at FF, top | 0 or more | next pass after its hold ECO run again: +1.3 ps at FF, +10.6 ps at SS, +5.6 ps at TT (first hold ECO +0.4 ps at FF; strips pass -7.6 ps on 5 endpoints); flat -7.3 ps at FF in function mode (TNS -40.7 ps) and -3.4 ps in shift mode on `vtx_in_data` into `request_data`, +38.8 ps into the tiles and +20.6 ps out of them | top sign-off (`--only`), next pass; `make check-flat` with the ECO's own SPEF |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew and clock slew, top | 58.8 ps, 60 ps | next pass after its hold ECO run again: both pass at every corner (first hold ECO: clock slew 75.5 ps at TT on 4 pins; strips pass 79.5 ps on 5) | top sign-off, next pass |
| slew and capacitance, top | 320 ps, Liberty's capacitance | next pass after its hold ECO run again: no pin over either limit (first hold ECO: 3 pins, worst 838.4 ps on a net that the detailed router took 387 um round the tiles; strips pass 89 pins); every port buffered | top sign-off, next pass |
| SLVT share | at most 32% | 6.4% (tile, routed), 2.1% (top, routed, next pass) | `make check-cells`, routed levels |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | first hold ECO of the next pass: VDD 1.88%, VSS 1.80%, fed only at the bump array (strips pass 1.89% and 1.80%) | top sign-off, next pass (not run on the second hold ECO) |
| static IR, both levels, per rail | 3% at 1.25 times peak | next pass after its hold ECO: VDD 0.213% + 2.354% = 2.567%, VSS 0.231% + 2.245% = 2.476% (tile plus top, IR REPORT PASS); strips pass 2.569% and 2.476% | `make ir-report` (runs/ir_report.rst, runs/top_next.rst) |
| DRC and LVS, top | no class beyond a stock block's | next pass after its hold ECO run again: LVS passes (the GDS traced to the database's nets, the SRAM a black box); DRC not judged (started on its own, not ended at this commit); first hold ECO: 9 wires missing from the GDS; strips pass: DRC 14 markers in 4 rules, LVS 2 shorts | top sign-off, next pass |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6; top routed to M7: on the next pass the flow's route and the second hold ECO's route end with 0 violations and pass the routing check (72 violations on the strips pass; the first hold ECO's database had lost its patch wires) | sign-off routing checks, next pass |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants, next pass for the top |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.7% and 99.6% | sign-off coverage, strips pass for the top (passes on the next pass) |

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
  floorplan check holds it there. The scan shift simulation passes through all 36 chains of the routed next pass
  after its hold ECO (52,021 scan flops, each on exactly one chain; the regions pass had 51,929).
- The spine registers are placed by query in their channels before global placement (the balanced top had 791 of
  1,512 outside them), and the floorplan check holds each one there.
- The core clock runs on a trunk placed in the bands and channels, balanced after the tree at SS and FF by BUFx12
  stages of the trunk's own kind. Each spine's tile branch reaches its north pair without crossing the full foot of the
  north row, and each pair is padded on its own. Slew and hold are repaired once more on the global route's wires.
- The core reset's fan-out: one register for each region, on the same edge (setup -227.3 ps on the trunk pass; the
  regions pass has no reset path among its misses).
- Setup and hold at the top: after its hold ECO the next pass meets both at every corner and in both modes (+46.3 ps
  setup at SS, +1.3 ps hold at FF on the second run); the strips pass met setup (+6.7 ps) after the idle flags were
  reduced beside each spine and the slices kept their own address, write-mask and bank registers.
- Router shorts at the tiles' sides: with M7 blocked over 2 um inside each tile's west and east edges, the next pass's
  detailed route ended with 0 violations in 61 minutes at 12 threads (72 shorts on the strips pass), and the sign-off's
  routing and LVS checks pass on it and on the second hold ECO's database.
- Slew and clock slew at the top: the second hold ECO leaves no pin over the slew limit or the clock slew limit (89 and
  5 on the strips pass), after its split of detoured nets and its buffers for far clock registers.
- The clock trunk's balance on the routed top: the hold ECO sets the pad stages again on the extracted parasitics.
  `make top-clock-check` passed on the first hold ECO (tap means 20.2 ps apart at SS, tile registers -11.7 to +11.2 ps
  on the register mean; 49.4 ps and +24.3 to +56.2 ps on the strips pass), and fails by 4 ps on the second (Open).
- Every `scan_out` port is driven by a buffer after its chain's end flop (the port-buffer rule passes).
- The hand-off views of both levels (`make tile-handoff`, `make top-handoff`): GDS, LEF, netlist, Liberty and SPEF at
  SS, FF and TT, and a standalone SDC for each mode. The top's Liberty is an estimate (typical-only SRAM view, tile
  abstract).
- The IR report of both levels at 1.25 times peak power (`make ir-report`): the sum of tile and top stays under 3% on
  both rails, on the balanced top, the trunk pass, the regions pass, the strips pass and the next pass after its hold
  ECO (VDD 2.567%, VSS 2.476%). The
  strips pass's own static IR at peak power passes in the sign-off (VDD 1.89%, VSS 1.80% against 2%).
- Latency and rates on the final netlists (`make netlist-figures`).
- CI takes 17 minutes: its two jobs run side by side and only the tile is placed (run record "CI wall time"). The
  top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels (spine registers and chain ends among them), the four-state reset check, the
  scan shift simulation, the proof behind the multicycle path on the tiles' scan inputs, flat timing across the
  hierarchy, cell counts and Vt share, the IR maps and report, the trunk check and the figures on final netlists.

Open (each stands in `signoff/pending` with its figure, where the sign-off measures it):

- The top is not signed off. On the next pass (run record "Top: 2 um M7 strips, slew margin at global route, and the
  hold ECO with clock balance on extracted wires") the whole sign-off run on the first hold ECO's database was stopped
  after 41 minutes, before its DRC ended, without a verdict. It had found that `eco.tcl` extracted the routed database
  before writing it, which drops the router's patch wires (24,369 M2 and 1,932 M3 minimum-area markers), and that the
  ECO's route had left 10 wire ends of 3 nm at pins, which KLayout's DEF reader joins without their extension (9 wires
  missing from the GDS). The stage now writes before it extracts, and `make top-gds-check` fails on such ends; on the
  ECO's second run none came back, but their cause in the route is not known, so they may return.
- The second hold ECO passes the sign-off's routing, LVS, slack, clocks and electrical checks in a run of those checks
  alone. Its DRC was started on its own after them and had not ended at this commit, so DRC on it is not judged. No
  whole run has judged it.
- `make top-clock-check` fails on the second hold ECO: tiles 6 and 7 come 19.0 ps before the register mean at SS
  against 15 ps (-11.7 ps on the first run, with the same plan). The balance counts fixed stage delays, and the east
  row pair's three removed stages had taken 25 to 33 ps more than those figures. Measuring each chain's delay on the
  extraction first is the next step.
- The ECO's slew mode has not run through a route: its first run read the first hold ECO's database without patch
  wires and diverged (628,371 violations at 30% of its first iteration), and was stopped. The second hold ECO left no
  pin over the slew limit, so slew mode had nothing to mend there; the make target runs it after hold mode.
- Flat timing fails hold at FF on `vtx_in_data` into `u_vertex_port.request_data`, where the top alone reads +1.3 ps,
  since the flat run takes the port delays' reference register from a mean over the tiles' registers too: on the
  second hold ECO -7.3 ps in function mode (TNS -40.7 ps) and -3.4 ps in shift mode, with the ECO's own extraction
  standing in for the sign-off's SPEF, which the `--only` run did not write; on the first -5.0 and -3.0 ps. Into the
  tiles +38.8 ps and out of them +20.6 ps. Setup passes at SS (+65.7 ps in function mode on the first hold ECO).
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.
- `make signoff` has not been run from a clean checkout, so its wall time is not recorded, and no release is made.
  Its schedule now runs the tile's flow first, then the tile's sign-off beside the top's flow and ECO, with 12 threads
  for the flows and the top's sign-off (`RELEASE_THREADS`) and 3 for the lane beside them. On the next pass the top's
  stages took about 55 minutes to global route at 8 threads, 61 for the detailed route and 74 for the hold ECO at 12;
  with the tile's flow (its detailed route took 2 hours 15 minutes at 6 threads) and the top's whole sign-off run
  (about 75 minutes), a release run is estimated at 6 to 7 hours, not yet measured.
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
| `make top-eco`, `make top-clock-check`, `make top-gds-check` | the routed top's ECO in its two modes, the clock trunk check and the GDS stream check on its variant |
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
