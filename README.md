# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_irq_final.png)

The picture is main's routed top after its ECO (run record "Register block: irq in the fabric reset"): eight tiles in
two rows of four, each pair around its 12 um spine, which carries the spine registers and their M7 wiring, the SRAM
columns beside the tiles, and the three vertex strips between and beside the pairs. The routed tile is in
`runs/vue_tile_layout.png`.

## Main's run and release 1.0

Every figure in this README that names no other run comes from main's run: `make signoff` at commit `b44695e`
(2026-12-30 01:36 UTC) in the working checkout on a replaced machine. It was the third start in one `build/` folder
(run record "Register block: irq in the fabric reset", Layout): the tile's flow and views had been built at commit
`6bb8cdd` and the top from synthesis to its route at commit `23c305b`, and the third start kept those stages by their
stamps, since their inputs had kept their content, ran the top's ECO from its first mode, since its scripts had
changed, and ran every lane after it. The commits between `23c305b` and `b44695e` changed the top bench, the ECO's
scripts and documents, and no RTL or constraint. Main's run was not made from a clean checkout.

- The sign-off command: `SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults, record` (the tile gives the release's figures) and `SIGNOFF PASS vue_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record`, the top with all three register-block mends and its eight tiles placed.
- Every step passes: the tile's flow, views, sign-off, scan shift and hand-off views, the top's placed-design,
  floorplan and fault checks, its ECO in four modes and GDS stream check, the trunk check, both levels' scan shift,
  cell counts and Vt share, flat timing in both modes at SS and FF, the IR report of both levels, the four-state reset
  checks on the RTL, the figures on the final netlists, and both levels' hand-off views with their abstract and read-back checks.
- The release bars on the same databases (`make release-check`, with `--release`, run after it at 12 jobs): `SIGNOFF
  PASS vue_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults` and `SIGNOFF PASS
  vue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults`, each with its figures equal to those that
  `make signoff` recorded.
- The four-state reset checks on the final netlists were not in `make signoff` at `b44695e` (its `make xcheck` reads
  the RTL alone); run by hand on the same databases after it, they pass at both levels. `make xcheck-final` now runs
  them in `make signoff`.
- Wall time of the third start: 160 minutes, of which the top's ECO in four modes took 101 and the last lanes 56 (set
  by the top's scan shift in one thread).

Release 1.0 is commit `75f384a`, built and signed off by a release run from a clean checkout (run record "Release run:
make signoff from a clean checkout"), with release 1.0's register block (Status). Its figures are in that record. To
rebuild it, check out `75f384a`. The run before main's, at commit `88ea085`, signed off the top with the first two
register-block mends and without the `irq` mend; its figures are in the run record "Register block mend: DONE after
START and hreadyout in the fabric reset".

## Targets and results

The figures are main's run's (commit `b44695e`); the tile's equal release 1.0's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL, and the routed tile's netlist in four starts) | tile sign-off; `make netlist-figures` |
| engine rate, spread updates | 8 a cycle | 8.0 random, 8.0 vertex-order sweep, on RTL and on the final top's netlist with the routed tile's | top sign-off; `make netlist-figures` |
| tile rate, crowded onto one tile | 4 a cycle | 4.0 (tile bench and top bench, on RTL and on the final netlists) | both sign-offs; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | both sign-offs, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off; `make check-cells` |
| top's own cells | estimate 15,000, at most 45,000 | 30,828 synthesized, 38,103 routed, 28,883 in the size check (buffers and ties aside) | top sign-off; `make check-cells` |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile sign-off (outline goal) |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off |
| hold at FF, tile | 0 or more | +5.5 ps (+28.0 ps at SS) | tile sign-off |
| clock-pin slew, tile | 60 ps | 20.6 ps at TT; 48.2 ps at SS, 39.1 ps at FF | tile sign-off; `make tile-clock-check` |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off |
| DRC and LVS, tile | no class beyond a stock block's | DRC passes on the 36 windows of 91 that the command drew (258 rules), LVS passes | tile sign-off |
| core clock at SS, top | 1.176 ns, slack 0 or more | +43.1 ps (`edge_data[382]` into `u_edge_in.head_lane_valid[7]`, in function mode); flat +35.2 ps in function mode at SS (+598.4 ps in shift) | top sign-off; `make check-flat` |
| hold at FF, top | 0 or more | +0.7 ps at FF (`vtx_in_data[29]` into `u_vertex_port.request_data[29]`), +8.4 ps at SS, +4.9 ps at TT, in both modes; flat +5.5 ps at FF in function mode and +1.7 ps in shift, +26.4 ps into the tiles and +33.4 ps out of them | top sign-off; `make check-flat` |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew, top | 58.8 ps for `core_clk`, 125 ps for `fabric_clk` | `core_clk` 21.9, 20.0 and 19.1 ps at SS, TT and FF; `fabric_clk` 92.7, 75.5 and 66.6 ps | top sign-off |
| clock-pin slew, top | 60 ps | 35.8 ps at TT (`g_tile[7].tile_reset_n$_DFF_P_/CLK`) | top sign-off |
| slew and capacitance, top | 320 ps, Liberty's capacitance | no pin over either limit; worst slew 313.6 ps at SS (`u_distributor.g_spine[0].u_spine.near_operand_q[174]/D`), worst load 14.3 fF against 23.0 | top sign-off |
| clock trunk (the plan's bars) | taps within 25 ps, tiles within 15 ps of the mean, SRAMs 30 ps ahead | taps 21.0 ps apart at SS, 16.6 ps at FF; tiles -4.6 to +1.4 ps at SS and +1.7 to +7.2 ps at FF; SRAMs 65.6 ps ahead or more at SS, 34.3 ps at FF | `make top-clock-check` |
| SLVT share | at most 32% | 6.4% (tile), 2.1% (top) | `make check-cells` |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | VDD 1.883% (13.2 mV), VSS 1.797% (12.6 mV), fed only at the bump array | top sign-off |
| static IR, both levels, per rail | 3% at 1.25 times peak | VDD 0.213% + 2.352% = 2.565%, VSS 0.231% + 2.245% = 2.476% (tile plus top at 439.7 mW; IR REPORT PASS) | `make ir-report` |
| DRC and LVS, top | no class beyond a stock block's | DRC passes on the 264 windows of 1,320 that the command drew (258 rules); LVS passes (the GDS traced to the database's 43,393 nets, the SRAM a black box) | top sign-off |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6, top to M7; the top's route and each ECO mode's route end with 0 violations, and the routing checks pass | both sign-offs |
| scan | shift through every chain | tile: 4 chains, 5,730 flops; top: 36 chains, 52,023 flops with the routed tile's netlist, each flop on exactly one chain | `make scan-tile`, `make scan-top` |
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
`reset_hready` runs fail on release 1.0's RTL and pass on main's. A third defect of the same block came after them: a
CTRL write cut by the pin, or a DONE that arrived in the two fabric edges before the synchronized reset, raised `irq`
for a cycle during the reset. The pin now also holds `irq` low (commit `d9b1134`, row S2), and the top bench's
`reset_irq` test fails on the RTL before it and passes on main's, where the top bench keeps its coverage (99.7% of
lines, 99.6% of branches) and mutant figures (29 of 30, 20 of 20). Main's run laid the top with all three mends out
and signed it off (`SIGNOFF PASS vue_top: 29 passed`), with the four-state reset checks and the figures on its final
netlists passing. The tile outline is fixed at 61.02 x 122.04 um
(58.0% for the frozen netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes, track budget and clock trunk
  (`doc/plan.rst`), the review table with the review of the new floorplan and trunk (`doc/design_review.rst`, rows C1
  to C3 and F1 to F13), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. The top bench holds the last drain beat at the port through a core reset.
- Both levels signed off in main's run, with all three register-block mends: `SIGNOFF PASS` at both levels, the top
  with its eight tiles placed. Release 1.0's run did the same from a clean checkout with release 1.0's RTL.
- The tile: routed to M6 with 0 router violations, with the outline goal that the locked limits hold (7,446.9 um2
  against 7,446 to 7,448). Its views for the top (LEF and one Liberty per corner, each written in a session of its own,
  without the clock port's driving cell) come from the routed tile.
- Scan chains at both levels, stitched by location and ordered by leaf clock after the tree, with no chain ending on a
  synchronizer's first stage. Every top chain ends on a flop beside its `scan_out` port, which a buffer drives, and the
  floorplan check holds it there. The scan shift simulation passes through all chains of both levels.
- The spine registers are placed by query in their channels before global placement, and the floorplan check holds
  each one there.
- The core clock runs on a trunk placed in the bands and channels, with the tree builder only below its twelve taps.
  The ECO on the routed top splits far clock leaves (split mode), sets the trunk's pad stages again on the extracted
  parasitics and repairs hold at SS and FF (hold mode), trims the pad stages nearest each tap on the hold mode's route
  (slew mode), and repairs hold at FF alone against the port reference that the sign-off picks (fast mode). The
  balance and the trim keep the SRAM clocks 3 ps beyond the plan's 30 ps lead as a floor, and the hold and slew modes
  split the net of a clock pin over the sign-off's 60 ps clock slew limit at SS or FF where that pin is its only load. In main's run the taps' mean
  arrivals lie 21.0 ps apart at SS and 16.6 ps at FF, within the plan's 25 ps (release 1.0: 28.4 ps), and the SRAM
  clocks lead the register mean by 34.3 ps or more at FF, where the floor did not bind; the trunk check passes.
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
  flow (`make handoff-readback`) the views give the sign-off's figures inside each level (on main's run, the top +42.2
  ps setup at SS and +0.5 ps hold at FF against the sign-off's +43.1 and +0.7).
- Cell counts and Vt share at both levels (`make check-cells`).
- CI takes about 16 minutes (its last run, 971 s): its two jobs run side by side and only the tile is placed (run record
  "CI wall time"). The top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`).
- A fresh checkout over a kept `build/` keeps every stage whose inputs kept their content: `make flow-dates`, which the
  first stage of each level runs, gives each unchanged RTL, constraint and flow file its recorded date back, and the
  ECO modes follow a checksum of their scripts. Main's run resumed this way from the routed top.

Open (no `signoff/pending` file: both levels pass the sign-off command):

- Main's run is not a run from a clean checkout: it ran in the working checkout in three starts, the last resuming
  from the routed top.
- The top's hold margin at FF is thin: +0.7 ps in the sign-off (`vtx_in_data[29]` into
  `u_vertex_port.request_data[29]`, a port path timed against the port budget) and +0.5 ps in the hand-off views'
  read-back. The ECO's fast mode, which repairs hold at FF with a 5 ps margin, ended at +4.6 ps worst hold in its own
  session on its own extraction of the final route. The sign-off's FF session counts the port delays from
  `u_vertex_port.g_slice[5].u_slice.return_data[28]`, whose clock arrives 276.1 ps after the port, 18.6 ps ahead of
  the register mean; which register the fast mode's session took was not read, so the cause of the 3.9 ps between the
  two is not known.
- The fabric reset pin reaches five fabric registers ahead of its synchronizer (the data phase, the second ERROR
  cycle, DONE, `irq` and the START toggle), which the sign-off takes on
  the crossing's written reason without checking its structure. The bench's `reset_hready` run cuts transfers at three
  points of a fabric cycle, and its `reset_irq` run follows `irq` through the reset.
- The ECO's fast mode repairs hold in a session of the FF corner alone, so the hold buffers that it adds are checked
  against setup at SS only by the sign-off after it. The hold mode, which sees both corners, timed its new nets by wire
  load and made a -62.4 ps setup miss on one start (run record "Register block: irq in the fabric reset").
- The ECO's clock slew pass splits only a clock net with one load. A clock pin over the limit on a net of several loads
  gets a warning in the ECO's log and is left to the split mode's far-leaf rule and to the sign-off.
- The top bench saw DONE reach the register up to 9 fabric cycles after the last drain beat. Where that beat falls just
  after a fabric edge this may lie past the specification's bound of 7 fabric and 4 core cycles. The bound was not
  measured at that point.
- The tap trim prints a line for each pad stage that it tries, also for a stage that it leaves as it was (from BUFx12
  to BUFx12); its count of resized stages is right.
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
| `make signoff` | both levels to GDS with the top's hold ECO, the sign-off command at both levels, the top's placed-design, floorplan and trunk checks, the scan shift, the four-state checks on the RTL and the final netlists (`make xcheck`, `make xcheck-final`), flat timing, cell counts, the IR report and the figures on final netlists |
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
