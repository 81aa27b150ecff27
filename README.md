# Woolly-VUE

Woolly-VUE is a scratchpad vertex-update engine for a graph-analytics accelerator, in ASAP7 at 850 MHz. An iteration
preloads 8,192 32-bit vertices into 32 two-port SRAMs, applies a stream of up to eight edge updates a cycle with one
reduction operation (INT32 add, min, max or FP32 add), and drains the interval. Eight hardened update tiles (`vue_tile`)
order the updates per bank, hold back same-vertex hazards and run the read-modify-write pipelines. The top (`vue_top`)
holds the SRAMs, the distributor, the vertex port, the AHB-Lite registers and the clock, reset and power structure, and is
fed from an area bump array.

![Routed top with its eight tiles](runs/vue_top_mend_final.png)

The picture is main's routed top after its ECO (run record "Register block mend: DONE after START and hreadyout in the
fabric reset"): eight tiles in two rows of four, each pair around its 12 um spine, which carries the spine registers and
their M7 wiring, the SRAM columns beside the tiles, and the three vertex strips between and beside the pairs. The routed
tile is in `runs/vue_tile_layout.png`, and the top of the newer run with main's RTL in
`runs/vue_top_irq_final.png`.

## Main's run and release 1.0

Every figure in this README that names no other run comes from main's run: `make signoff` in the working checkout, in
two parts in one `build/` folder, the first at commit `3a8a58e` (2026-12-28 20:45 UTC, stopped by the session's end in
the top's first ECO mode) and the second at commit `88ea085` (2026-12-29 00:13 UTC), which kept the stages that had
ended and ran the ECO from its start and the last lanes (run record "Register block mend: DONE after START and
hreadyout in the fabric reset"). The commits between them changed the top bench, documents and run records, and no RTL,
constraint or flow script. Main's run was not made from a clean checkout.

- The sign-off command: `SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
  faults, record` (the tile, built again, gives the release's figures) and `SIGNOFF PASS vue_top: 29 passed; not
  applicable: frozen, antenna, rebuilt, faults, record`, the top with the mended register block and its eight tiles
  placed.
- Two steps fail, so the run ends with `make signoff: a step failed`. The trunk check (`make top-clock-check`) reads
  the SRAM clocks 29.1 ps ahead of the register mean at FF against the plan's 30 ps; its tap and tile bars pass
  (Open). The figures on the final top's netlist (`make netlist-figures`) stopped at the bench's 2,400 s build limit
  while the top's sign-off ran beside it at 12 jobs; run again after it on its own (`make netlist-figures-top`, with
  the limit now 5,400 s, commit `b699806`), the bench built in 2,661 s and the figures pass (`NETLIST FIGURES PASS
  vue_top`: 8 updates a cycle spread, 4 crowded). Every other step passes: the tile's flow, views, sign-off, scan
  shift and hand-off views, the top's placed-design, floorplan and fault checks, its ECO in four modes and GDS stream
  check, both levels' scan shift, cell counts and Vt share, flat timing in both modes at SS and FF, the IR report of
  both levels, the four-state reset checks, and both levels' hand-off views with their abstract and read-back checks.
- The release bars on the same databases (`make release-check`, with `--release`, run after it at 8 jobs): the tile
  passes (`SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults`). The
  top's run was in its DRC when the session that ran it ended, and the machine that held the databases was then
  replaced, so the top has no result under the release bars for main's run.
- Wall time: the second part took 271 minutes, from the routed top through the ECO's four modes (179 minutes) and the
  last lanes (85 minutes, set by the top's scan shift); the first part had taken the top from synthesis to its route in
  2.5 hours.

Main has changed since main's run: `irq` is held low from the first fabric edge after `fabric_rst_n` falls (commit
`d9b1134`, run record "Register block: irq in the fabric reset"), the ECO's clock balance and tap trim keep the SRAM
lead (commit `23c305b`), and the hold mode's repair keeps 100 ps of setup slack at every pin that it buffers (commit
`495a601`). None of these has been signed off (Open). On a replaced machine `make signoff` built both levels again in
the working checkout. Its start at commit `23c305b` left the top at -62.4 ps setup after the hold mode, from two hold
buffers on a shared cone, and was stopped. Its start at commit `495a601` took the top through its ECO in four modes,
with the trunk check passing (SRAM clocks 34.3 ps ahead at FF), but the top's sign-off fails one item: `SIGNOFF FAIL
vue_top (not signed off): 28 passed; failed: clocks`, the clock pin of `scan_out_stage_35` (on `fabric_clk`) at 66.9 ps
of slew at TT against 60. Its flat timing (setup +35.4 ps at SS, hold +5.5 ps at FF), trunk check, cell counts,
four-state checks, figures on the final netlists, IR report (2.566% on VDD for both levels) and hand-off views with
their read-back pass; its scan shift had not ended when the session stopped it (run record "Register block: irq in the
fabric reset", Layout). Its figures are in that record and not in this README.

Release 1.0 is commit `75f384a`, built and signed off by a release run from a clean checkout (run record "Release run:
make signoff from a clean checkout"), with release 1.0's register block (Status). Its figures are in that record. To
rebuild it, check out `75f384a`.

## Targets and results

The figures are main's run's (commit `88ea085`); the tile's equal release 1.0's.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL, and the routed tile's netlist in four starts) | tile sign-off; `make netlist-figures` |
| engine rate, spread updates | 8 a cycle | 8.0 random, 8.0 vertex-order sweep, on RTL and on the final top's netlist with the routed tile's | top sign-off; `make netlist-figures` |
| tile rate, crowded onto one tile | 4 a cycle | 4.0 (tile bench and top bench, on RTL and on the final netlists) | both sign-offs; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | both sign-offs, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off; `make check-cells` |
| top's own cells | estimate 15,000, at most 45,000 | 31,012 synthesized, 37,997 routed, 29,036 in the size check (buffers and ties aside) | top sign-off; `make check-cells` |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile sign-off (outline goal) |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off |
| hold at FF, tile | 0 or more | +5.5 ps (+28.0 ps at SS) | tile sign-off |
| clock-pin slew, tile | 60 ps | 20.6 ps at TT; 48.2 ps at SS, 39.1 ps at FF | tile sign-off; `make tile-clock-check` |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off |
| DRC and LVS, tile | no class beyond a stock block's | DRC passes on the 36 windows of 91 that the command drew (258 rules), LVS passes | tile sign-off |
| core clock at SS, top | 1.176 ns, slack 0 or more | +30.1 ps (`scan_in[34]` into the drain skid stage's scan input, in function mode); flat +24.9 ps in function mode at SS (+628.2 ps in shift) | top sign-off; `make check-flat` |
| hold at FF, top | 0 or more | +3.2 ps at FF, +4.6 ps at SS, +6.8 ps at TT, in both modes; flat +5.5 ps at FF in function mode and +4.6 ps in shift, +25.6 ps into the tiles and +31.8 ps out of them | top sign-off; `make check-flat` |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew, top | 58.8 ps for `core_clk`, 125 ps for `fabric_clk` | `core_clk` 21.8, 19.4 and 17.9 ps at SS, TT and FF; `fabric_clk` 61.6, 51.9 and 46.8 ps | top sign-off |
| clock-pin slew, top | 60 ps | 50.6 ps at TT (`u_vertex_port.g_slice[5].u_slice.ram_wr_data[5]/CLK`) | top sign-off |
| slew and capacitance, top | 320 ps, Liberty's capacitance | no pin over either limit; worst slew 318.9 ps at SS (`u_distributor.g_spine[0].u_spine.near_index_q[53]/D`), worst load 14.5 fF against 23.0 | top sign-off |
| clock trunk (the plan's bars) | taps within 25 ps, tiles within 15 ps of the mean, SRAMs 30 ps ahead | taps 9.5 ps apart at SS, 9.7 ps at FF; tiles -6.3 to -0.8 ps at SS and +3.7 to +10.7 ps at FF; SRAMs 59.0 ps ahead or more at SS, 29.1 ps at FF (miss) | `make top-clock-check` |
| SLVT share | at most 32% | 6.4% (tile), 2.1% (top) | `make check-cells` |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | VDD 1.997% (14.0 mV), VSS 1.798% (12.6 mV), fed only at the bump array | top sign-off |
| static IR, both levels, per rail | 3% at 1.25 times peak | VDD 0.213% + 2.496% = 2.709%, VSS 0.231% + 2.246% = 2.477% (tile plus top at 439.5 mW; IR REPORT PASS; the top's VDD drop lies 0.004 points under its 2.5% share) | `make ir-report` |
| DRC and LVS, top | no class beyond a stock block's | DRC passes on the 264 windows of 1,320 that the command drew (258 rules); LVS passes (the GDS traced to the database's 43,287 nets, the SRAM a black box) | top sign-off |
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
`reset_hready` runs fail on release 1.0's RTL and pass on main's. Main's run laid that top out and signed it off
(`SIGNOFF PASS vue_top: 29 passed`). A third defect of the same block came after it: a CTRL write cut by the pin, or a
DONE that arrived in the two fabric edges before the synchronized reset, raised `irq` for a cycle during the reset. The
pin now also holds `irq` low (commit `d9b1134`, row S2), and the top bench's `reset_irq` run fails on the RTL before it
and passes on main's, where the top bench keeps its coverage (99.7% of lines, 99.6% of branches) and mutant figures
(29 of 30, 20 of 20). The tile outline is fixed at 61.02 x 122.04 um
(58.0% for the frozen netlist; derivation in `doc/plan.rst`).

Closed:

- The specification (`doc/interface.rst`), the plan with its derived sizes, track budget and clock trunk
  (`doc/plan.rst`), the review table with the review of the new floorplan and trunk (`doc/design_review.rst`, rows C1
  to C3 and F1 to F13), the integration notes (`doc/integration.rst`) and the models note (`doc/models.rst`).
- Two Murphi models of the messages and of the tile pipeline (`make model`), with three mutants that they catch.
- Full-size RTL of both levels, a reference model, FP32 vectors from a committed generator, and both benches, with
  coverage above 99% at both levels. The top bench holds the last drain beat at the port through a core reset.
- Both levels signed off in main's run, with the register block's first two mends: `SIGNOFF PASS` at both levels, the top with
  its eight tiles placed. Release 1.0's run did the same from a clean checkout with release 1.0's RTL.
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
  (slew mode), and repairs hold at FF alone against the port reference that the sign-off picks (fast mode). In main's
  run the taps' mean arrivals lie 9.5 ps apart at SS and 9.7 ps at FF, within the plan's 25 ps (release 1.0: 28.4 ps).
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
  flow (`make handoff-readback`) the views give the sign-off's figures inside each level (on main's run, the top +30.7
  ps setup at SS and +3.8 ps hold at FF against the sign-off's +30.1 and +3.2).
- Cell counts and Vt share at both levels (`make check-cells`).
- CI takes about 18 minutes (its last run, 1,075 s): its two jobs run side by side and only the tile is placed (run record
  "CI wall time"). The top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`).
- A fresh checkout over a kept `build/` keeps every stage whose inputs kept their content: `make flow-dates`, which the
  first stage of each level runs, gives each unchanged RTL, constraint and flow file its recorded date back, and the
  ECO modes follow a checksum of their scripts. Main's run resumed this way after a session's end, from the routed
  top.

Open (the trunk check stands in `signoff/pending` with its figure):

- Main's RTL and ECO have not been laid out: main's run holds the RTL of commit `3a8a58e`, without the `irq` mend, and
  the ECO without the SRAM lead floor. The top must be laid out again from synthesis and signed off, with the trunk
  check, the four-state reset check and the figures on the final netlists, and this README and the integration notes
  made true of that run. The run at commit `495a601` took the new top through its ECO, and its sign-off fails on the
  clock slew at `scan_out_stage_35` (66.9 ps at TT against 60): that flop's `fabric_clk` net is driven by a buffer
  105 um away, and no ECO mode looks at `fabric_clk` or at clock slew at TT. Its trunk check, cell counts, flat
  timing, four-state checks, figures on the final netlists, IR report and hand-off views pass; its scan shift did not
  end.
- The trunk check fails on one bar on main's top: the SRAM clocks lead the register mean by 29.1 ps at FF (at
  `g_tile[4].g_bank[3]`) against the plan's 30 ps; the taps (9.5 ps apart at SS) and the tiles pass, and the SRAMs lead
  by 59.0 ps or more at SS. Cause, from the ECO's clock reports: the hold mode's clock balance took 13 pad stages off
  the trunk to bring the taps together, which moved the registers' mean arrival 4.9 ps earlier at FF, while the SRAM
  columns' branches kept their arrival; neither the balance nor the trim holds the SRAM lead as a bound. The bar is the
  plan's margin for hold at the SRAM inputs, and the sign-off's hold check passes there at every corner. The balance
  and the trim now raise the taps' target so that the mean stays 3 ps beyond the bar (commit `23c305b`), which no run
  has tried yet. The release run's top missed
  a different bar of the same check (its taps, 28.4 ps apart at SS), which the split mode and the trim mended.
- Besides the trunk check, one step of main's run failed: the figures on the final top's netlist, whose bench build
  passed the former 2,400 s limit beside the top's sign-off. Run again on its own with a 5,400 s limit, it passes; the
  whole `make signoff` has not run with the new limit.
- The top's static IR drop on VDD passes with almost no margin: 1.997% at peak against 2.0% and 2.496% at 1.25 times
  against its 2.5% share, at a placement buffer in the north band beyond the last bump row (release 1.0's top: 1.88%
  and 2.352%, at an SRAM). The sum of both levels, 2.709%, is within the specification's 3%.
- Main's run is not a run from a clean checkout: it ran in the working checkout in two parts, the second resuming from
  the routed top. The top's release bars were not run to the end on its databases, which are lost with the machine.
- The fabric reset pin reaches five fabric registers ahead of its synchronizer on main's RTL (the data phase, the
  second ERROR cycle, DONE, `irq` and the START toggle; four on main's run, without `irq`), which the sign-off takes on
  the crossing's written reason without checking its structure. The bench's `reset_hready` run cuts transfers at three
  points of a fabric cycle, and its `reset_irq` run follows `irq` through the reset.
- The ECO's fast mode repairs hold in a session of the FF corner alone, so the hold buffers that it adds are checked
  against setup at SS only by the sign-off after it. The hold mode, which sees both corners, timed its new nets by wire
  load and made a -62.4 ps setup miss on one start (run record "Register block: irq in the fabric reset").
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
