# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_release_routed.png)

The picture is the routed top that the release run built from a clean checkout, after its hold ECO: eight tiles in two
rows of four, each pair around its 12 um spine, which carries the spine registers and their M7 wiring, the SRAM columns
beside the tiles, and the three vertex strips between and beside the pairs. The routed tile is in
`runs/vue_tile_layout.png`.

## Release 1.0

Release 1.0 is commit `75f384a`. Every figure in this README that names no other run comes from its release run:
`make signoff` in a fresh clone of the repository with `build/` a plain empty folder, started at commit `e058b24` on
2026-12-27 at 18:17 UTC and resumed twice in the same folder, its third part at commit `75f384a` (run record "Release
run: make signoff from a clean checkout"). The commits from `e058b24` to `75f384a` changed how the tile's views are
replaced, added the hand-off checks and changed documents; they changed no RTL, constraint or stage script of either
level, and the third part built no database again. To rebuild the release, check out `75f384a`.

Main has moved on from the release in ways that its layout does not show. The register block's RTL was mended for two
defects (Status), the specification states the reset lengths in both clocks and the rules that it left unstated, the
hold ECO's far-load split runs as a mode of its own and its slew mode trims the taps, and a fresh checkout over a kept
`build/` no longer restarts the flow. The top has not yet been laid out and signed off with the mended RTL (Status,
Open).

- The sign-off command on the databases that the run built: `SIGNOFF PASS vue_tile: 27 passed; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS vue_top: 29 passed; not applicable:
  frozen, antenna, rebuilt, faults, record`.
- The release bars on the same databases (the two runs of `make release-check`, the command with `--release`, which
  compares the figures with the record that the run wrote): `SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen,
  macros, antenna, rebuilt, levels, faults` and `SIGNOFF PASS vue_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, faults`.
- One step of the run fails: the project's trunk check (`make top-clock-check`) reads the taps' mean clock arrivals
  28.4 ps apart at SS against the plan's 25 ps (17.0 ps at FF). So the run ends with `make signoff: a step failed`.
  Its cause is known and its fix is not made (Status, Open). Every other step passes: the tile's flow and views, the
  placed-design and floorplan checks of the top and their fault check, the top's ECO and GDS stream check, both
  levels' scan shift, cell counts and Vt share, flat timing in both modes at SS and FF, the IR report of both levels,
  the figures on the final netlists, the four-state reset checks, and both levels' hand-off views with their
  abstract and read-back checks.
- Wall time: the three parts ran for 608 minutes together (147, 328 and 133; a stopped part counts to its last logged
  step). The second part built the top again from synthesis after a fault in the run's own rules, since fixed (Status,
  Open), and the third ran again the steps that have no stamp. From the steps' own times, a run without stops takes
  about 7.6 hours on this 15-core machine: 96 minutes for the tile's flow and views, 4.6 hours for the top's flow from
  synthesis through its ECO's three modes beside the tile's sign-off, and about 1.4 hours for the last lanes, set by
  the top's scan shift (81 minutes in one thread).

## Targets and results

The figures are release 1.0's. Main's top, with the mended register block, has not been signed off (Status, Open).

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL, and the routed tile's netlist in four starts) | tile sign-off; `make netlist-figures` |
| engine rate, spread updates | 8 a cycle | 8.0 random, 8.0 vertex-order sweep, on RTL and on the final top's netlist with the routed tile's | top sign-off; `make netlist-figures` |
| tile rate, crowded onto one tile | 4 a cycle | 4.0 (tile bench and top bench, on RTL and on the final netlists) | both sign-offs; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | both sign-offs, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off; `make check-cells` |
| top's own cells | estimate 15,000, at most 45,000 | 30,993 synthesized, 38,345 routed, 29,029 in the size check (buffers and ties aside) | top sign-off; `make check-cells` |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile sign-off (outline goal) |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off |
| hold at FF, tile | 0 or more | +5.5 ps (+28.0 ps at SS) | tile sign-off |
| clock-pin slew, tile | 60 ps | 20.6 ps at TT; 48.2 ps at SS, 39.1 ps at FF | tile sign-off; `make tile-clock-check` |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off |
| DRC and LVS, tile | no class beyond a stock block's | DRC passes on the 36 windows of 91 that the command drew (258 rules), LVS passes | tile sign-off |
| core clock at SS, top | 1.176 ns, slack 0 or more | +44.5 ps (`vtx_out_ready` into the drain skid stage); flat +40.4 ps in function mode at SS (+610.6 ps in shift) | top sign-off; `make check-flat` |
| hold at FF, top | 0 or more | +7.0 ps at FF, +14.2 ps at SS, +13.0 ps at TT, in both modes; flat +5.5 ps at FF in function mode and +7.0 ps in shift, +23.5 ps into the tiles and +26.4 ps out of them | top sign-off; `make check-flat` |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew, top | 58.8 ps for `core_clk`, 125 ps for `fabric_clk` | `core_clk` 32.9, 24.2 and 21.2 ps at SS, TT and FF; `fabric_clk` 78.8, 68.1 and 62.7 ps | top sign-off |
| clock-pin slew, top | 60 ps | 59.4 ps at TT (`scan_out_stage_35/CLK`, a `fabric_clk` register) | top sign-off |
| slew and capacitance, top | 320 ps, Liberty's capacitance | no pin over either limit; worst slew 318.9 ps at SS (`input647/A`), worst load 14.8 fF against 23.0 | top sign-off |
| clock trunk (the plan's bars) | taps within 25 ps, tiles within 15 ps of the mean, SRAMs 30 ps ahead | taps 28.4 ps apart at SS (miss), 17.0 ps at FF; tiles -11.0 to -2.6 ps at SS and +1.0 to +9.2 ps at FF; SRAMs 83.3 ps ahead or more at SS, 45.8 ps at FF | `make top-clock-check` |
| SLVT share | at most 32% | 6.4% (tile), 2.0% (top) | `make check-cells` |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | VDD 1.88% (13.2 mV), VSS 1.80% (12.6 mV), fed only at the bump array | top sign-off |
| static IR, both levels, per rail | 3% at 1.25 times peak | VDD 0.213% + 2.352% = 2.565%, VSS 0.231% + 2.245% = 2.476% (tile plus top at 439.5 mW; IR REPORT PASS) | `make ir-report` |
| DRC and LVS, top | no class beyond a stock block's | DRC passes on the 264 windows of 1,320 that the command drew (258 rules); LVS passes (the GDS traced to the database's 43,637 nets, the SRAM a black box) | top sign-off |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6, top to M7; the top's route and each ECO mode's route end with 0 violations, and the routing checks pass | both sign-offs |
| scan | shift through every chain | tile: 4 chains, 5,730 flops; top: 36 chains, 52,021 flops with the routed tile's netlist, each flop on exactly one chain | `make scan-tile`, `make scan-top` |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent, Open) | both sign-offs |
| coverage | 90% of lines and branches | tile 100% and 100%; top 99.7% and 99.6% | both sign-offs |

## Status

The RTL was frozen at commit `27b636e`. Its three changes since were each made for a setup miss that the sign-off
reported: the skid stage at `vtx_out` (commit `f18328c`, design review row C1), one core reset register for each region
of the top (commit `295e64c`, row C2), which leaves the reset timing at the ports as it was, and the idle flags reduced
beside each spine (commit `a2c8122`, row C3), which changes no function. After release 1.0 the register block was mended
for two defects (commits `ead3210` and `3a8a58e`, rows S2 and S3): a finished iteration's DONE could be set again after
a START that completed within about 9 fabric cycles of the last drain beat, and `hreadyout` followed the synchronized
fabric reset, so it could be low at up to 4 fabric edges while `fabric_rst_n` was low. The core now drops a DONE that it
recorded before it took the START and the snapshot carries the START acknowledge parity, and the pin itself drives
`hreadyout` high and `hresp` low while it is low and keeps a START from being taken. The top bench's `done_start` and
`reset_hready` runs fail on release 1.0's RTL and pass on main's, and the top bench keeps its coverage (99.7% of lines,
99.6% of branches) and mutant figures (29 of 30, 20 of 20) on main's RTL. The tile outline is fixed at 61.02 x 122.04 um
(58.0% for the frozen netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes, track budget and clock trunk
  (`doc/plan.rst`), the review table with the review of the new floorplan and trunk (`doc/design_review.rst`, rows C1
  to C3 and F1 to F13), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. The top bench holds the last drain beat at the port through a core reset.
- Both levels signed off from a clean checkout: the release run's sign-off runs read `SIGNOFF PASS` at both levels,
  the top with its eight tiles placed. The tile it built is byte for byte the tile that was signed off in the
  working checkout (the same final DEF).
- The tile: routed to M6 with 0 router violations, with the outline goal that the locked limits hold (7,446.9 um2
  against 7,446 to 7,448). Its views for the top (LEF and one Liberty per corner, each written in a session of its own,
  without the clock port's driving cell) come from the routed tile.
- Scan chains at both levels, stitched by location and ordered by leaf clock after the tree, with no chain ending on a
  synchronizer's first stage. Every top chain ends on a flop beside its `scan_out` port, which a buffer drives, and the
  floorplan check holds it there. The scan shift simulation passes through all chains of both levels.
- The spine registers are placed by query in their channels before global placement, and the floorplan check holds
  each one there.
- The core clock runs on a trunk placed in the bands and channels, with the tree builder only below its twelve taps.
  The hold ECO on the routed top sets the trunk's pad stages again on the extracted parasitics, splits far clock
  leaves and repairs hold at SS and FF, then at FF alone against the port reference that the sign-off picks.
- Setup, hold, slew, capacitance, port skew and clock slew at the top, in both modes and at every corner, with flat
  timing across the hierarchy passing in both modes at SS and FF.
- DRC, LVS and the routing checks at both levels; the GDS stream check on the top.
- Static IR at both levels, fed only from the bump array, and the sum of both levels at 1.25 times the peak workload's
  power under 3% per rail (`make ir-report`; runs/ir_report.rst).
- Latency and rates on the final netlists (`make netlist-figures`): latency 9 cycles, tile rate 4 a cycle, engine rate
  8 a cycle, crowded rate 4 a cycle.
- The hand-off views of both levels (`make tile-handoff`, `make top-handoff`): GDS, LEF, netlist, Liberty and SPEF at
  SS, FF and TT, and a standalone SDC for each mode. The top's Liberty is an estimate (typical-only SRAM view, tile
  abstract). Each LEF agrees with its GDS (`make handoff-lef-gds`), and read back into OpenSTA with nothing from the
  flow (`make handoff-readback`) the views give the sign-off's figures inside each level (the top +44.3 ps setup at SS and +7.0 ps hold at FF against the sign-off's +44.5 and +7.0).
- Cell counts and Vt share at both levels (`make check-cells`).
- CI takes about 17 minutes (its last run, 1,031 s): its two jobs run side by side and only the tile is placed (run record
  "CI wall time"). The top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`).
- A fresh checkout over a kept `build/` keeps every stage whose inputs kept their content: `make flow-dates`, which the
  first stage of each level runs, gives each unchanged RTL, constraint and flow file its recorded date back, and the
  ECO modes follow a checksum of their scripts. Tried on the top's synthesis only.

Open (each stands in `signoff/pending` with its figure, where the release run left it open):

- The top has not been laid out and signed off with the mended register block. `make signoff` started at commit
  `3a8a58e` in the working checkout (run record "Register block mend: DONE after START and hreadyout in the fabric
  reset"), with the tile built again and signed off (`SIGNOFF PASS vue_tile: 27 passed`, figures equal to the
  release's). When this README was written the top was routed with 0 violations and no overflow
  (setup +36.0 ps and hold -7.7 ps before its hold ECO, from the run at commit `3a8a58e`) and in the first of its
  ECO's modes. Its sign-off, trunk check,
  flat timing, scan shift, netlist figures and hand-off views have not run.
- The fabric reset pin reaches four fabric registers ahead of its synchronizer (the data phase, the second ERROR cycle,
  DONE and the START toggle), which the sign-off takes on the crossing's written reason without checking its structure.
  The bench's `reset_hready` run cuts transfers at three points of a fabric cycle.

- The trunk check fails on the release run's top: the taps' mean arrivals are 28.4 ps apart at SS against the plan's
  25 ps. The bar is the plan's: the sign-off's port skew and clock checks pass, hold passes at every corner and flat
  timing passes. Cause, read from the hold ECO's log: the far-load split, run just before the clock balance, added 15
  buffers to 9 clock leaves, and the balance timed their nets without wire, since they are routed only with the
  ECO's other nets. The five taps with such buffers came 0.2 to 8.9 ps later once routed than the balance estimated,
  the others within 1.1 ps, and the two latest (8.9 and 8.2 ps after the estimate) set the spread; the balance had
  planned 19.7 ps. A second cause: the column node's net that feeds both west spine taps came out of the hold ECO's
  route with 3.1 fF more wire, though the balance did not change it, and that tap came 7.5 ps later than the split explains.
  Since the release, the split runs as an ECO mode of its own, routed before the balance; tried on a copy of the
  release's routed top (8 threads), it moves the split taps as the release's final route did, and the balance then
  plans 19.4 ps. The second part of the fix, a trim of the taps after the hold mode's route, is written: slew mode,
  on the hold mode's extraction, sizes the two pad stages nearest each tap buffer. It has not run on a routed top, and
  neither part has run through a whole run (run record "Release run: make signoff from a clean checkout", section
  "Why the trunk check fails on this top"). The top that was built stage by stage in the working checkout passed the
  same check with 20.5 ps.
- The release run is not one uninterrupted run: each session's end stopped it, and its second part built the top again
  from synthesis, since the tile's views were written again with new dates (fixed at commit `c7236b2`). Every stage
  that ran twice gave the same result.
- The hand-off SDC gives each port delay one reference register, chosen over SS, FF and TT together, where the sign-off
  picks one for each corner. Read back, the port paths move by a few ps against the sign-off run (integration notes,
  section Hand-off views).
- In shift mode OpenSTA, with the kit's Liberty as shipped, passes no clock edge through a clock gate whose SE is held
  at 1, so the registers behind the clock gates go untimed without a warning. The read-back reads a copy of the
  sequential Liberty with that one condition taken off each ICG cell (integration notes, section Hand-off views); a
  chip team timing the block in shift mode needs the same copy.
- The 3 nm wire ends that KLayout's DEF reader joins (seen on a first hold ECO) have not come back since, but their
  cause in the route is not known; `make top-gds-check` fails on them.
- The sign-off's DRC reads a draw of the die's windows (its own rule): 264 of 1,320 on the top and 36 of 91 on the
  tile. The others were not run.
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.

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
| `make handoff-lef-gds` | each level's hand-off LEF abstract against its GDS: size, pins with labels, no pin left out, metal under the obstructions |
| `make handoff-readback` | both levels' hand-off views read back into OpenSTA: worst setup and hold of each mode at SS and FF |
| `make release-check` | both levels' sign-off with the release bars (`--release`) on what `make signoff` built and recorded |
| `make top-eco`, `make top-clock-check`, `make top-gds-check` | the routed top's ECO in its modes (four since release 1.0: split, hold, slew, fast), the clock trunk check and the GDS stream check on its variant |
| `make tile-place`, `make top-place` | one level through placement, in `build/` |

`build/` is a working folder that the flow fills; nothing in it is committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `pkg`, `common` (wrappers), `tile`, `top` |
| `views/` | behavioural model of the SRAM macro |
| `tb/` | the tile and top benches and the reference model |
| `tests/` | test inputs written by the project (`cases/`), their generator, the four-state reset check, the scan shift simulation with its chain trace and the scan-input proof, the bench runs on final netlists and the hand-off views' read-back |
| `checks/` | the project's own sign-off scripts: flat timing, cell counts and Vt share, IR maps and the IR report of both levels |
| `model/` | Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the setup, floorplan, power grid, clock and check scripts of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, plan, review table, integration notes, models |
| `runs/` | run table, run records, pictures, and the summary script of a `make signoff` run |
