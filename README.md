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
with the outline goal that the locked limits now hold (7,446.9 um2 against 7,446 to 7,448). The top's routed database of
the next pass, after the three modes of its hold ECO (run record "Top: 2 um M7 strips, slew margin at global route, and
the hold ECO with clock balance on extracted wires", sections "The hold ECO a third time" and "The ECO's fast mode"),
reads in a whole run of the sign-off command `SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt,
faults, record`. The project's own checks pass on the same database: the trunk check, flat timing in both modes at SS
and FF, cell counts and Vt share, the GDS stream check, the scan shift simulation, the IR report of both levels and the
figures on the final netlists, and the hand-off views of both levels were built from it and read back. This database
was built in this checkout stage by stage, not by one `make signoff` from a clean checkout, which has not yet run to
its end (Status, below), so the top is not released. The RTL was
frozen at commit `27b636e` and changed three times since, each time for a miss that the sign-off reported: at commit
`f18328c` for the skid stage at `vtx_out` (design review row C1), at commit `295e64c` for one core reset register for
each region of the top (row C2), and at commit `a2c8122` for the idle flags reduced beside each spine (row C3).

The tile's layout figures come from its routed database, built by the flow of commit `d40e0d5`; its run with the outline
goal was made in this checkout at commit `006ee18`. The tile's timing views were written again at commit `8ab366c`
without the clock port's driving cell. The top's figures come from the next pass: the flow of commit `9ba7f53` to global
route, its detailed route in this checkout, the hold ECO's hold and slew modes of commits `ecb2afd` to `871e831` and its
fast mode of commit `b0f3195` on it, judged by the sign-off command at commit `de6a0e5` and the project's checks at the
same commit; its scan shift simulation, figures on final netlists and hand-off views with their read-back ran at commit
`0b4fc0a`. Rows that name the third hold ECO before its fast mode come from the whole run on it at commit `871e831`.
Rows that name the second hold ECO come from the `--only` run on it at commit `2f61d68`, rows that name the first from
the whole run on it at commit `a5a1358` (stopped before its DRC ended), and rows that name the strips pass (run record
"Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires", flow of
commit `a2c8122`) from that pass's whole run. The regions pass before it is in the run record "Top: reset per region,
the tile branch rebuilt, and repair on global-route wires" (flow of commit `295e64c`), the trunk pass in "Top: spine
registers by query and a clock trunk" (flow of commit `c13c49e`), and the earlier passes in "Top: the first whole
sign-off run with DRC and LVS, and the clock leaves balanced" (flow of commit `d40e0d5`). Bench, mutant and coverage
figures come from the whole run on the next pass after its ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| latency, west edge to bank write | at most 12 cycles | 9 (RTL and the routed tile's netlist, four starts) | tile bench; `make netlist-figures-tile` |
| engine rate, spread updates | 8 a cycle | 8.0000 random, 8.0000 vertex-order sweep, on RTL and on the final top's netlist with the routed tile's | top bench; `make netlist-figures-top` (commit `0b4fc0a`) |
| tile rate, crowded onto one tile | 4 a cycle | 4.000 (tile bench and top bench, on RTL and on the final netlists) | benches; `make netlist-figures` |
| crowded tile, random vertices | reported | 2.683 (tile), 2.703 (top) | benches, RTL |
| tile cells | estimate 27,000, at most 81,000 | 27,238 synthesized, 28,747 placed and routed, 25,193 in the size check | tile sign-off |
| top's own cells | estimate 15,000, at most 45,000 | next pass after its ECO: 30,993 synthesized, 38,105 routed (CELLS PASS, 2.1% SLVT) | `make check-cells`, next pass |
| tile outline | 2:1 at 58% | 61.02 x 122.04 um, 58.0% for the frozen netlist, 61.9% routed | tile floorplan, tile sign-off |
| core clock at SS, tile | 1.176 ns, slack 0 or more | +110.5 ps | tile sign-off, routed |
| hold at FF, tile | 0 or more | +5.5 ps | tile sign-off, routed |
| clock-pin slew, tile | 60 ps | 20.6 ps (sign-off), 48.2 ps at SS, 39.1 ps at FF (`make tile-clock-check`) | routed tile |
| static IR, tile | 0.4% at peak | 0.18% (1.29 mV) at 14.44 mW | tile sign-off, routed |
| DRC and LVS, tile | no class beyond a stock block's | pass, 0 violations | tile sign-off, routed |
| core clock at SS, top | 1.176 ns, slack 0 or more | next pass after its ECO: met at every corner and in both modes, +46.0 ps at SS (strips pass +6.7 ps); flat +41.5 ps in function mode at SS | top sign-off, whole run (PASS); `make check-flat` |
| hold at FF, top | 0 or more | next pass after its ECO: +4.5 ps at FF, +8.5 ps at SS, +7.8 ps at TT in both modes (before fast mode -0.074 ps at FF on one endpoint; strips pass -7.6 ps); flat +5.5 ps at FF in both modes, +28.0 ps into the tiles and +32.8 ps out of them | top sign-off, whole run (PASS); `make check-flat` |
| channels between tiles | at most 12 um | spines 11.988 um, row channel 11.976 um | top floorplan check |
| port skew and clock slew, top | 58.8 ps, 60 ps | next pass after its ECO: port skew 23.7 ps at SS, clock slew 44.7 ps at TT, both pass at every corner (strips pass: clock slew 79.5 ps on 5 pins) | top sign-off, whole run |
| slew and capacitance, top | 320 ps, Liberty's capacitance | next pass after its ECO: no pin over either limit, worst slew 319.3 ps at SS (strips pass 89 pins); every port buffered | top sign-off, whole run |
| SLVT share | at most 32% | 6.4% (tile, routed), 2.1% (top, routed, next pass after its ECO) | `make check-cells`, routed levels |
| static IR, top grid, per rail | 2.0% at peak (2.5% at 1.25 times) | next pass after its ECO: VDD 1.88%, VSS 1.80%, fed only at the bump array (strips pass 1.89% and 1.80%) | top sign-off, whole run |
| static IR, both levels, per rail | 3% at 1.25 times peak | next pass after its ECO: VDD 0.213% + 2.354% = 2.567%, VSS 0.231% + 2.245% = 2.476% (tile plus top, IR REPORT PASS); strips pass 2.569% and 2.476% | `make ir-report` (runs/ir_report.rst, runs/top_next.rst) |
| DRC and LVS, top | no class beyond a stock block's | next pass after its ECO: DRC passes on the 264 windows that the command drew of 1,320, and LVS passes (the GDS traced to the database's nets, the SRAM a black box); strips pass: DRC 14 markers in 4 rules, LVS 2 shorts | top sign-off, whole run |
| routing layers | tile to M6, top to M7, M8 and M9 power | tile routed to M6; top routed to M7: the flow's route and each ECO mode's route end with 0 violations, and the routing check passes (72 violations on the strips pass) | sign-off routing checks, next pass after its ECO |
| mutants caught | 85% of 30, 70% of 20 | tile 30/30 and 20/20; top 29/30 and 20/20 (the survivor is equivalent) | sign-off mutants, whole run on the next pass after its ECO |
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
  floorplan check holds it there. The scan shift simulation passes through all 36 chains of the final top with the
  routed tile's netlist (52,021 scan flops, each on exactly one chain; 88 minutes in one thread at commit `0b4fc0a`).
- The spine registers are placed by query in their channels before global placement (the balanced top had 791 of
  1,512 outside them), and the floorplan check holds each one there.
- The core clock runs on a trunk placed in the bands and channels, balanced after the tree at SS and FF by BUFx12
  stages of the trunk's own kind. Each spine's tile branch reaches its north pair without crossing the full foot of the
  north row, and each pair is padded on its own. Slew and hold are repaired once more on the global route's wires.
- The core reset's fan-out: one register for each region, on the same edge (setup -227.3 ps on the trunk pass; the
  regions pass has no reset path among its misses).
- The top's routed database of the next pass after its ECO's three modes reads `SIGNOFF PASS vue_top: 29 passed` in a
  whole run of the sign-off command (commit `de6a0e5`), with the project's checks passing on it (not yet from a clean
  checkout: Open).
- Setup and hold at the top: the next pass after its ECO meets both at every corner and in both modes (+46.0 ps setup
  at SS, +4.5 ps hold at FF); the third hold ECO before fast mode met setup (+46.5 ps at SS);
  the strips pass met setup (+6.7 ps) after the idle flags were reduced beside each spine and the slices kept their
  own address, write-mask and bank registers.
- Router shorts at the tiles' sides: with M7 blocked over 2 um inside each tile's west and east edges, the next pass's
  detailed route ended with 0 violations in 61 minutes at 12 threads (72 shorts on the strips pass), and the sign-off's
  routing and LVS checks pass on it and on the second hold ECO's database.
- Slew and clock slew at the top: the second and third hold ECOs leave no pin over the slew limit or the clock slew
  limit (89 and 5 on the strips pass), after the split of detoured nets, the SLVT driver of a net of 10 loads, and the
  buffers for far clock registers.
- DRC at the top: on the third hold ECO the deck passes on the 264 windows of 1,320 that the sign-off command drew; LVS
  and the routing check pass on the same database.
- The clock trunk's balance on the routed top: the hold ECO sets the pad stages again on the extracted parasitics, with
  the gain of each chain measured there and the tile pairs' buffers sized on their timed misses. `make
  top-clock-check` passes on the next pass after its ECO (tap means 20.5 ps apart at SS, tile registers -8.5 to -1.6 ps
  on the register mean at SS and +0.4 to +9.3 ps at FF; the second run failed by 4 ps, the strips pass had 49.4 ps and
  +24.3 to +56.2 ps).
- Flat timing passes in both modes on the next pass after its ECO: setup +41.5 ps at SS, hold +5.5 ps at FF in both
  modes, +28.0 ps into the tiles and +32.8 ps out of them (before fast mode: +0.2 ps in shift mode).
- The tile's timing views are written without the clock port's driving cell (commit `8ab366c`); before, its BUFx2 of
  11.5 ps at FF sat in every clock tree path, which put the tiles' registers 9 to 10 ps later in the top's view than in
  flat timing.
- Every `scan_out` port is driven by a buffer after its chain's end flop (the port-buffer rule passes).
- The hand-off views of both levels (`make tile-handoff`, `make top-handoff`): GDS, LEF, netlist, Liberty and SPEF at
  SS, FF and TT, and a standalone SDC for each mode, built from the final databases at commit `0b4fc0a`. The top's
  Liberty is an estimate (typical-only SRAM view, tile abstract). Read back into OpenSTA with nothing from the flow
  (`make handoff-readback`), they give the sign-off's figures inside each level: the tile +110.5 ps setup at SS and
  +5.5 ps hold at FF, the top +44.7 ps and +3.8 ps (sign-off +46.0 and +4.5; the port paths differ, Open).
- The IR report of both levels at 1.25 times peak power (`make ir-report`): the sum of tile and top stays under 3% on
  both rails, on the balanced top, the trunk pass, the regions pass, the strips pass and the next pass after its ECO
  (VDD 2.567%, VSS 2.476%). Its own static IR at peak power passes in the sign-off (VDD 1.88%, VSS 1.80% against 2%).
- Latency and rates on the final netlists (`make netlist-figures`, at commit `0b4fc0a` on the final top's netlist with
  the routed tile's): latency 9 cycles, tile rate 4 a cycle, engine rate 8 a cycle, crowded rate 4 a cycle.
- CI takes 17 minutes: its two jobs run side by side and only the tile is placed (run record "CI wall time"). The
  top's placed-design and floorplan checks run in `make signoff`.
- The project's own checks, each seen to fail once on a bad input (`runs/own_checks.rst`): placed-design checks,
  floorplan target checks of both levels (spine registers and chain ends among them), the four-state reset check, the
  scan shift simulation, the proof behind the multicycle path on the tiles' scan inputs, flat timing across the
  hierarchy, cell counts and Vt share, the IR maps and report, the trunk check and the figures on final netlists.

Open (each stands in `signoff/pending` with its figure, where the sign-off measures it):

- The top is not released. Its routed database of the next pass reads `SIGNOFF PASS vue_top: 29 passed` in a whole
  run, but that database was built stage by stage in this checkout, and `make signoff` from a clean checkout, with
  `build/` empty, has not been run (below). It differs from what such a run would write in three ways: the ECO's fast
  mode ran at 14 threads (the make target's default is 12) and its hold and slew modes with code that changed after
  they ran in ways that touch none of their edits (no net of several loads in hold mode; the mode order); the tile's
  views were written again without the tile's flow running again; and the top's flow to detailed route balanced its
  clock on the tile's old views, which the ECO's balance then corrected on the routed wires.
- The run before fast mode, on the third hold ECO's database, read `SIGNOFF FAIL vue_top: 27 passed; failed: drc,
  slack`: DRC only because its pending row had nothing left to hold, and hold -0.074 ps at FF on one endpoint, which
  the ECO's session of SS and FF had read at +14.5 ps (the port reference register differs by corner set). Fast mode
  then repaired 3 endpoints, and the run after it passes (hold +4.5 ps at FF).
- The hand-off SDC gives each port delay one reference register, chosen over SS, FF and TT together, where the sign-off
  picks one for each corner. Read back, the top's hold at FF reads 0.7 ps less than in its sign-off run, and the
  tile's worst shift hold, at a `scan_in` port, 3.2 ps less at SS (+24.8 against +28.0) and 1.0 ps less at FF.
- In shift mode OpenSTA, with the kit's Liberty as shipped, passes no clock edge through a clock gate whose SE is held
  at 1, so the registers behind the clock gates go untimed without a warning. The read-back reads a copy of the
  sequential Liberty with that one condition taken off each ICG cell (integration notes, section Hand-off views); a
  chip team timing the block in shift mode needs the same copy.
- The 3 nm wire ends that KLayout's DEF reader joins (first hold ECO) have not come back on the later runs, but their
  cause in the route is not known; `make top-gds-check` fails on them.
- The sign-off's DRC reads a draw of 264 of the die's 1,320 windows (its own rule); the others were not run.
- With uniform random indices the engine loses about one cycle in 150,000 to credit stalls (a study on a scratch copy
  found one stall in 157,482 cycles at the planned queue depth of 8, and none at 10 or 12). The bench's figure is 8.0000.
- The mutant survivor in `u_edge_in` (bit 6 of a lane's vertex in the range compare) is equivalent, since the compare
  reads only bits 15 to 13, but the sign-off's proof does not settle it.
- `make signoff` from a clean checkout has not yet run to its end, so its wall time is not recorded and no release is
  made. The release run (a fresh clone at commit `e058b24` with an empty `build/`, run record "Release run: make
  signoff from a clean checkout") started at 18:17 UTC on 2026-12-27. Its first part built the tile, byte for byte the
  signed-off tile, which passes its whole sign-off run, scan shift and hand-off views, and took the top to its
  detailed route before the session ended. Its second part, started at 22:27 UTC in the same folder, wrote the tile's
  views again with the same bytes but new dates, and the top's stock flow, which judges by date, ran the top again
  from synthesis: netlist, floorplan and I/O placement byte for byte as before, and the tree, global and detailed
  route with the first part's figures. The top then went through its hold ECO's three modes, and its whole sign-off
  run on that database reads `SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
  record` (lock applicable and passing; setup +44.5 ps at SS, hold +7.0 ps at FF, clock slew 59.4 ps against 60 ps).
  Cell counts, the netlist figures, the cross checks and the top's hand-off views pass in the run, and the views pass
  the abstract and read-back checks run beside it. The project's trunk check fails on it: tap means 28.4 ps apart at
  SS against the plan's 25 ps (20.5 ps on the top of the table), so the run will end with a failed step. At the end of
  the session the top's scan shift and flat timing were running and the IR report was to come. From commit `c7236b2` a
  view is replaced only where its content changed, so the run goes on from its last finished stage at a commit with
  that change; at `e058b24` every resume would start the top again.
- The stage stamps of both levels follow the content of their scripts, but the stock flow's own rules follow the dates
  of the RTL, constraints and the tile's views, so on a kept `build/` a fresh checkout runs synthesis and the stages
  after it again (the tile's synthesis and placement ran again so in this checkout, and its tree and global route once
  more when `make tile-views` was run in this checkout on 2026-12-27; the signed-off tile's database stays as it was,
  since the detailed route was stopped). A run from an empty `build/` is not affected.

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
| `make top-eco`, `make top-clock-check`, `make top-gds-check` | the routed top's ECO in its three modes, the clock trunk check and the GDS stream check on its variant |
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
