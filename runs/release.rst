Release run: make signoff from a clean checkout
===============================================

A release run is ``make signoff`` in a fresh clone of the repository at one commit, with ``build/`` a plain empty
folder inside the clone, so that it reads nothing that an earlier run built. It runs the tile's flow and views first,
then the tile's sign-off, scan shift and hand-off views beside the top's flow and hold ECO, then the top's sign-off and
its checks beside the top's scan shift and beside the netlist figures, cross checks and the top's hand-off views (the
schedule is in the ``Makefile``, section WHOLE SIGN-OFF). Each step's start and end go to ``build/signoff_steps.log``,
and ``runs/release_summary.py`` writes the step table below from it (the table and the verdict lines under The run are
its output).

The run ended on 2026-12-28 at 06:34 UTC, in its third part, with ``make signoff: a step failed``: every step passed
but the project's trunk check (section Why the trunk check fails on this top). Its parts:

- part 1, at commit ``e058b24``: 2026-12-27 18:17 UTC to the session's end, in the top's detailed route (147 min to
  its last logged step);
- part 2, at commit ``e058b24``: 22:27 UTC to the session's end, the top built again from synthesis, through its ECO
  and most of the last lanes (328 min);
- part 3, at commit ``75f384a``: 2026-12-28 04:21 to 06:34 UTC (133 min), which built no database again and ran the
  steps without a stamp once more, and the last steps to their end.

Release 1.0 is commit ``75f384a``. The sign-off runs of its third part read::

    SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sections on the first and second parts were written while those parts ran, and give their state at that time.

Starts that were stopped
------------------------

Four starts on the first day were stopped within their first 72 minutes, each for a fault in the run's own make
targets that it would have met later:

.. list-table::
   :header-rows: 1

   * - Commit
     - Started (UTC)
     - Stopped after
     - Why
   * - ``0b4fc0a``
     - 2026-12-27 16:44
     - 9 min, in the tile's placement
     - to give the sign-off runs the release bars (``--release``)
   * - ``9ae6e6c``
     - 16:54
     - 10 min, in the tile's global route
     - the command refuses ``--release`` with ``--record`` ("CI and releases compare figures with the record; write it
       in a run of your own"), seen on the tile in a run of its own; the release run now records, and ``make
       release-check`` applies the release bars afterwards
   * - ``c4f81ef``
     - 17:04
     - 72 min, in the tile's detailed route
     - the top's scan shift on the final top took 88 minutes beside the tile's route, against a 90-minute time-out, and
       the run has it beside the top's sign-off; and the top's placement ran at make's default of 6 threads
   * - ``d878d53``
     - 18:16
     - 1 min
     - the hold ECO's three modes were one make rule, so a run stopped in one mode would have run all three again

The run
-------

The run at commit ``e058b24`` started at 18:17 UTC. Its first part ended with the session at about 22:10 UTC, in the
top's detailed route; its second part started at 22:27 UTC in the same folder (section The second part). The first
part's state as it was written then is below, from ``runs/release_summary.py`` on its steps log.

make signoff at commit ``e058b24``, started 2026-12-27 18:17 UTC.
The run has not ended: 1 step was running when the log was read.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``tile-views TILE_THREADS=12``
     - 18:17
     - 96 min
     - pass
   * - ``top-placed-checks TOP_THREADS=12``
     - 19:53
     - 40 min
     - pass
   * - ``tile-signoff TILE_THREADS=12 SIGNOFF_JOBS=3``
     - 19:53
     - 39 min
     - pass
   * - ``scan-tile NETLIST=/var/cache/woolly-vue/release/build/vue_tile/results/asap7/vue_tile/base/6_final.odb``
     - 20:31
     - 6 min
     - pass
   * - ``top-check``
     - 20:32
     - 0 min
     - pass
   * - ``top-check-fault``
     - 20:32
     - 0 min
     - pass
   * - ``top-eco TOP_THREADS=12``
     - 20:32
     - running
     - -
   * - ``tile-handoff``
     - 20:37
     - 6 min
     - pass

Verdict lines that the steps printed::

    SIGNOFF PASS vue_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PLACED CHECKS PASS
    check_floorplan: 12 passed, 0 failed
    check_extra: 42 passed, 0 failed
    SCAN PASS vue_tile: 4 chains of 1432,1433,1432,1433 flops, all 5730 scan flops on exactly one chain
    handoff: core_clk mean arrival at its registers: slow 215.1 ps, fast 125.9 ps, typical 158.0 ps
    handoff: core_clk mean arrival at its registers: slow 205.0 ps, fast 118.7 ps, typical 149.7 ps
    handoff: 11 views in /var/cache/woolly-vue/release/build/handoff/vue_tile/

At 22:07 UTC the top's detailed route (part of ``top-eco``) had read 11,527 violations after its first iteration (12,254
on the route of the table's top) and was in its second. Its global route had ended with no overflow, setup +17.0 ps
and hold +10.0 ps (+9.7 and +5.0 ps on the table's top) and 776,717 um of wire (775,465 um). The top's clock tree was
built on the tile's views without the clock port's driving cell, and after the tree's repair its tile registers sit
-3.9 to +2.2 ps on the register mean at SS and FF (the tree stage's estimated wires), where the table's top was built on
the older views and set right by its ECO.

This record was written while the run went on. The run continues in the clone, and may be stopped before its end; it
then goes on with ``make signoff`` in the same folder from its last finished stage, and the record takes the steps of
each part.

The tile's flow and views took 96 minutes, 75 of them in the detailed route at 12 threads. Its route read 9,669
violations after its first iteration and 1,237 after its second, as the route of the signed-off tile at 6 threads did,
and ended with 0. Its final DEF is the signed-off tile's, byte for byte (the same MD5 sum), and its LEF and its three
Liberty views equal the ones that the top's ECO and sign-off run of the table read (``cmp``). The tile of the table is
so what a clean checkout builds; detailed routing gave the same result at 6 and at 12 threads.

The tile's sign-off run in the release run, at 3 jobs beside the top's flow (38 minutes), reads::

    SIGNOFF PASS vue_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Its 95 figures equal those of the tile's sign-off run of the table but for the RTL simulation's time (0.625 s against
0.604 s), and its ``--record`` left ``runs/signoff.csv`` unchanged. Two checks are not applicable here that pass in the
table's run: ``record``, since the run writes the record, and ``lock``, since the clone lies in a folder without the
locked files beside it. The lock check passes in a checkout that has them (``make lock``), on locked copies unchanged
since that commit; a later release run should be cloned beside them. The tile's scan shift (4 chains, 5,730 flops, 6
minutes) and hand-off views pass in the same lane.

The second part
---------------

``make signoff`` ran again in the same clone at commit ``e058b24`` at 22:27 UTC. The detailed route of the first part
had not ended, so its partial log was moved aside and the route began again. The part's first step, ``tile-views``,
found the tile's flow up to date and wrote the tile's four views again: the same bytes (``cmp`` against the views of
the first part and of the table's tile), but new dates. The stock flow of the top judges its inputs by date, so the
top ran again from synthesis: its netlist, floorplan and I/O placement came out byte for byte as in the table's top's
folder (``cmp`` on ``1_synth.odb``, ``2_floorplan.odb``, ``3_2_place_iop.odb``), and its tree, global route and
detailed route repeated the first part's figures (the tree's buffer and repair counts; global route with no overflow,
setup +17.0 ps and hold +10.0 ps; the detailed route's violation counts after each tenth of its second iteration,
7,109, 5,965, 4,715 and 3,513, equal to the first part's). That cost the part the 2.6 hours from synthesis to the
ECO again. The fault is in ``tile-views``, which wrote its views in place: from commit ``c7236b2`` it writes them into
a folder of its own and replaces a view only where its content changed, and ``top-tile-views`` copies in the same way.
A run stopped after this point is therefore resumed in this clone at a commit that has that change, since at
``e058b24`` every resume would start the top again.

The second part's steps, as far as they had gone when this record was written, are in the table below (from
``runs/release_summary.py``).

The run has 2 parts in this log:

- part 1, at commit ``e058b24``: started 2026-12-27 18:17 UTC, stopped, last logged 2026-12-27 20:44 UTC, 147 min
- part 2, at commit ``e058b24``: started 2026-12-27 22:27 UTC, stopped, last logged 2026-12-28 03:55 UTC, 328 min

The parts ran for at least 475 min together (a stopped part counts to its last logged step start or end).

make signoff at commit ``e058b24``, started 2026-12-27 22:27 UTC.
The run has not ended: 2 steps were running when the log was read.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``tile-views TILE_THREADS=12``
     - 22:27
     - 2 min
     - pass
   * - ``tile-signoff TILE_THREADS=12 SIGNOFF_JOBS=3``
     - 22:29
     - 38 min
     - pass
   * - ``top-placed-checks TOP_THREADS=12``
     - 22:29
     - 41 min
     - pass
   * - ``scan-tile NETLIST=/var/cache/woolly-vue/release/build/vue_tile/results/asap7/vue_tile/base/6_final.odb``
     - 23:07
     - 6 min
     - pass
   * - ``top-check``
     - 23:09
     - 0 min
     - pass
   * - ``top-check-fault``
     - 23:10
     - 0 min
     - pass
   * - ``top-eco TOP_THREADS=12``
     - 23:10
     - 236 min
     - pass
   * - ``tile-handoff``
     - 23:13
     - 6 min
     - pass
   * - ``top-gds-check``
     - 03:06
     - 0 min
     - pass
   * - ``scan-top NETLIST=/var/cache/woolly-vue/release/build/vue_top/results/asap7/vue_top/eco/6_final.odb TILE_NETLIST=/var/cache/woolly-vue/release/build/vue_tile/results/asap7/vue_tile/base/6_final.v``
     - 03:06
     - running
     - -
   * - ``netlist-figures``
     - 03:06
     - 23 min
     - pass
   * - ``top-signoff TOP_THREADS=12 SIGNOFF_JOBS=12``
     - 03:06
     - 49 min
     - pass
   * - ``xcheck``
     - 03:28
     - 0 min
     - pass
   * - ``top-handoff``
     - 03:28
     - 7 min
     - pass
   * - ``top-clock-check``
     - 03:54
     - 1 min
     - FAIL
   * - ``check-cells``
     - 03:55
     - 0 min
     - pass
   * - ``check-flat``
     - 03:55
     - running
     - -

Verdict lines that the steps printed::

    SIGNOFF PASS vue_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    PLACED CHECKS PASS
    check_floorplan: 12 passed, 0 failed
    check_extra: 42 passed, 0 failed
    SCAN PASS vue_tile: 4 chains of 1432,1433,1432,1433 flops, all 5730 scan flops on exactly one chain
    handoff: core_clk mean arrival at its registers: slow 215.1 ps, fast 125.9 ps, typical 158.0 ps
    handoff: core_clk mean arrival at its registers: slow 205.0 ps, fast 118.7 ps, typical 149.7 ps
    handoff: 11 views in /var/cache/woolly-vue/release/build/handoff/vue_tile/
    GDS CHECK PASS: no joined path in /var/cache/woolly-vue/release/build/vue_top/logs/asap7/vue_top/eco/6_1_merge.log
    NETLIST FIGURES PASS vue_tile: bench_latency_cycles, bench_tile_updates_per_cycle met in 8 runs
    NETLIST FIGURES PASS vue_top: bench_engine_updates_per_cycle, bench_crowded_updates_per_cycle met in 2 runs
    XCHECK PASS vue_tile
    XCHECK PASS vue_tile (rtl)
    XCHECK PASS vue_top
    XCHECK PASS vue_top (rtl)
    handoff: core_clk mean arrival at its registers: slow 503.5 ps, fast 306.0 ps, typical 377.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 117.0 ps, fast 68.7 ps, typical 86.1 ps
    handoff: core_clk mean arrival at its registers: slow 503.5 ps, fast 306.0 ps, typical 377.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 117.0 ps, fast 68.7 ps, typical 86.1 ps
    handoff: 11 views in /var/cache/woolly-vue/release/build/handoff/vue_top/
    SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CLOCK CHECK FAIL: 1 items
    CELLS PASS: SLVT at most 32.0% and final cells within bounds at both levels

The table and verdict lines above were read at 03:57 UTC, with ``check-flat`` and the top's scan shift running and
``ir-report`` to come; the session's end stops them, so the run is not yet ended and has no wall time.

What the second part showed on the top that it built from the clean checkout:

- ``SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, 48 minutes at 12 jobs.
  The lock check is applicable and passes here: from 23:13 UTC the clone's folder holds a link to the locked files
  beside it (the tile's sign-off of this part had started before that, and reads lock as not applicable). Its figures
  against the top of the table (built stage by stage): setup +44.5 ps at SS (+46.0), hold +7.0 ps at FF (+4.5) and
  +14.2 ps at SS (+8.5), clock slew 59.4 ps against the 60 ps limit (44.7), clock skew 81.8 ps (85.6), power 351.6 mW
  (351.5), static IR 1.88% (1.88%), 38,345 placed cells (38,105), 703,807 um of wire (702,296).
- The ECO's hold mode repaired 118 endpoints with 132 buffers (hold -10.2 ps before, -1.3 ps after, in its session of
  SS and FF), slew mode found nothing to mend, and fast mode, with the fast corner alone, left hold at +7.0 ps. Each
  mode's route ended with 0 violations, and the GDS stream check passes.
- ``make top-clock-check`` fails: ``clock check fail slow: tap means 28.4 ps apart (at most 25.0)``, between the taps
  ``clk_tap_west_outer_south`` (492.5 ps) and ``clk_tap_west_outer_north`` (520.9 ps) at SS; at FF they are 17.0 ps
  apart, every tile's registers lie within 11.0 ps of the register mean at both corners, and the SRAM clocks lead by
  83.3 ps or more at SS and 45.8 ps at FF. The top of the table passes the same check with 20.5 ps. The bar is the
  plan's, not the specification's, and the sign-off's port skew and clock checks pass, but the failed step makes the
  run end with ``make signoff: a step failed``: it is a miss of this run and stays listed until a run passes it.
- Cell counts, the netlist figures of both levels, the cross checks and the top's hand-off views pass. The views built
  in this part were checked outside the run with the commands that later commits add to it: ``make handoff-lef-gds
  HANDOFF_DIR=...`` passes at both levels, and ``make handoff-readback`` reads the top at +44.3 ps setup at SS and
  +7.0 ps hold at FF, the tile as at the table's views.

The routed top of this part (``flow/vue_top/picture.tcl`` on the ECO's final database):

.. image:: vue_top_release_routed.png

The third part
--------------

``make signoff`` ran again in the same clone at commit ``75f384a`` from 04:21 UTC on 2026-12-28 (make's output in a
log of its own, beside the clone). From ``e058b24`` to ``75f384a`` the commits changed how ``tile-views`` and
``top-tile-views`` replace a view, the read-back of the views (the clock gate copy of the sequential Liberty), the
new abstract check ``handoff-lef-gds`` and the documents; no RTL, constraint or stage script. ``tile-views`` wrote the
views into their own folder, found them equal and replaced none, so the top's flow found every stage up to date: the
placed-design checks took 4 minutes (41 in the second part, with synthesis and placement) and ``top-eco`` 33 seconds.
The steps without a stamp of their own ran again: both levels' sign-off runs, scan shifts, hand-off views, netlist
figures, cross checks and the trunk check, and then flat timing and the IR report, which the second part had not
reached, and the new abstract check and read-back. Every figure of a step that ran in both parts is the same in both
(the top's 110 sign-off figures but for the RTL simulation's time, 26.5 s against 29.7 s; the read-back's figures;
the trunk check's lines). The lock check is applicable and passes in both sign-off runs of this part.

The summary of the whole run, from ``runs/release_summary.py`` on the clone's steps log and this part's make output
(the first two parts' tables are above):

The run has 3 parts in this log:

- part 1, at commit ``e058b24``: started 2026-12-27 18:17 UTC, stopped, last logged 2026-12-27 20:44 UTC, 147 min
- part 2, at commit ``e058b24``: started 2026-12-27 22:27 UTC, stopped, last logged 2026-12-28 03:55 UTC, 328 min
- part 3, at commit ``75f384a``: started 2026-12-28 04:21 UTC, ended 2026-12-28 06:34 UTC, 133 min

The parts ran for at least 608 min together (a stopped part counts to its last logged step start or end).

make signoff at commit ``75f384a``, started 2026-12-28 04:21 UTC.
Ended 2026-12-28 06:34 UTC, wall time 133 min: a step failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``tile-views TILE_THREADS=12``
     - 04:21
     - 2 min
     - pass
   * - ``tile-signoff TILE_THREADS=12 SIGNOFF_JOBS=3``
     - 04:23
     - 38 min
     - pass
   * - ``top-placed-checks TOP_THREADS=12``
     - 04:23
     - 4 min
     - pass
   * - ``top-check``
     - 04:27
     - 0 min
     - pass
   * - ``top-check-fault``
     - 04:27
     - 0 min
     - pass
   * - ``top-eco TOP_THREADS=12``
     - 04:27
     - 1 min
     - pass
   * - ``top-gds-check``
     - 04:28
     - 0 min
     - pass
   * - ``scan-tile NETLIST=/var/cache/woolly-vue/release/build/vue_tile/results/asap7/vue_tile/base/6_final.odb``
     - 05:01
     - 7 min
     - pass
   * - ``tile-handoff``
     - 05:08
     - 5 min
     - pass
   * - ``netlist-figures``
     - 05:12
     - 24 min
     - pass
   * - ``scan-top NETLIST=/var/cache/woolly-vue/release/build/vue_top/results/asap7/vue_top/eco/6_final.odb TILE_NETLIST=/var/cache/woolly-vue/release/build/vue_tile/results/asap7/vue_tile/base/6_final.v``
     - 05:12
     - 81 min
     - pass
   * - ``top-signoff TOP_THREADS=12 SIGNOFF_JOBS=12``
     - 05:12
     - 50 min
     - pass
   * - ``xcheck``
     - 05:36
     - 0 min
     - pass
   * - ``top-handoff``
     - 05:36
     - 8 min
     - pass
   * - ``handoff-lef-gds``
     - 05:44
     - 0 min
     - pass
   * - ``handoff-readback``
     - 05:44
     - 4 min
     - pass
   * - ``top-clock-check``
     - 06:02
     - 1 min
     - FAIL
   * - ``check-cells``
     - 06:03
     - 0 min
     - pass
   * - ``check-flat``
     - 06:04
     - 21 min
     - pass
   * - ``ir-report``
     - 06:24
     - 7 min
     - pass

Verdict lines that the third part printed::

    PLACED CHECKS PASS
    check_floorplan: 12 passed, 0 failed
    check_extra: 42 passed, 0 failed
    GDS CHECK PASS: no joined path in /var/cache/woolly-vue/release/build/vue_top/logs/asap7/vue_top/eco/6_1_merge.log
    SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SCAN PASS vue_tile: 4 chains of 1432,1433,1432,1433 flops, all 5730 scan flops on exactly one chain
    handoff: core_clk mean arrival at its registers: slow 215.1 ps, fast 125.9 ps, typical 158.0 ps
    handoff: core_clk mean arrival at its registers: slow 205.0 ps, fast 118.7 ps, typical 149.7 ps
    handoff: 11 views in /var/cache/woolly-vue/release/build/handoff/vue_tile/
    NETLIST FIGURES PASS vue_tile: bench_latency_cycles, bench_tile_updates_per_cycle met in 8 runs
    NETLIST FIGURES PASS vue_top: bench_engine_updates_per_cycle, bench_crowded_updates_per_cycle met in 2 runs
    XCHECK PASS vue_tile
    XCHECK PASS vue_tile (rtl)
    XCHECK PASS vue_top
    XCHECK PASS vue_top (rtl)
    handoff: core_clk mean arrival at its registers: slow 503.5 ps, fast 306.0 ps, typical 377.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 117.0 ps, fast 68.7 ps, typical 86.1 ps
    handoff: core_clk mean arrival at its registers: slow 503.5 ps, fast 306.0 ps, typical 377.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 117.0 ps, fast 68.7 ps, typical 86.1 ps
    handoff: 11 views in /var/cache/woolly-vue/release/build/handoff/vue_top/
    LEFGDS PASS vue_tile: 953 pins, 1025 rectangles on M4, M6, each on the GDS's pin shapes with its label and on drawn metal (but for unconnected ports); size 61.02 x 122.04 um; every drawn metal lies un
    LEFGDS PASS vue_top: 1086 pins, 1744 rectangles on M5, M7, M8, M9, each on the GDS's pin shapes with its label and on drawn metal (but for unconnected ports); size 440.0 x 297.0 um; every drawn metal 
    READBACK vue_tile func slow: unannotated drivers 404; setup +110.5 ps (g_bank[2].u_bank_lane.read_operand[26]$_DFF_P_/QN to g_bank[2].u_bank_lane.u_alu.align_small[2]$_DFF_P_/D); hold +28.0 ps (u_lane
    READBACK vue_tile func fast: unannotated drivers 404; setup +320.5 ps (cfg_op[0] to g_bank[0].u_bank_lane.u_alu.align_int[12]$_DFF_P_/D); hold +5.5 ps (g_bank[1].u_bank_lane.request_operand[1]$_DFF_P_
    READBACK vue_tile shift slow: unannotated drivers 404; setup +5481.4 ps (scan_in[0] to u_lane_input.g_lane[1].operand_q[30]$_DFF_P_/SI); hold +24.8 ps (scan_in[1] to u_lane_input.g_lane[3].operand_q[3
    READBACK vue_tile shift fast: unannotated drivers 404; setup +5588.2 ps (scan_in[2] to u_lane_input.g_lane[5].operand_q[24]$_DFF_P_/SI); hold +4.5 ps (scan_in[1] to u_lane_input.g_lane[3].operand_q[31
    READBACK vue_top func slow: unannotated drivers 275; setup +44.3 ps (vtx_out_ready to u_vertex_port.u_drain_skid.out_data[19]$_DFFE_PP_/D); hold +13.5 ps (vtx_in_data[184] to u_vertex_port.request_dat
    READBACK vue_top func fast: unannotated drivers 275; setup +174.9 ps (scan_in[33] to u_vertex_port.u_drain_skid.skid_data[9]$_DFF_P_/SI); hold +7.0 ps (u_distributor.g_spine[0].u_spine.upd_valid[24]$_
    READBACK vue_top shift slow: unannotated drivers 275; setup +607.3 ps (core_rst_n to u_core_reset_sync.first_stage$_DFF_P_/D); hold +13.5 ps (vtx_in_data[184] to u_vertex_port.request_data[184]$_DFF_P
    READBACK vue_top shift fast: unannotated drivers 275; setup +834.5 ps (core_rst_n to u_core_reset_sync.first_stage$_DFF_P_/D); hold +7.0 ps (u_distributor.g_spine[0].u_spine.upd_valid[24]$_SDFF_PN0_/Q
    SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CLOCK CHECK FAIL: 1 items
    CELLS PASS: SLVT at most 32.0% and final cells within bounds at both levels
    FLAT PASS func SS setup: worst 40.4 ps, TNS 0.0 ps, into the tiles 463.6 ps, out of the tiles 405.3 ps
    FLAT PASS func FF hold: worst 5.5 ps, TNS 0.0 ps, into the tiles 23.5 ps, out of the tiles 26.4 ps
    FLAT PASS shift SS setup: worst 610.6 ps, TNS 0.0 ps, into the tiles 9041.3 ps, out of the tiles 8964.6 ps
    FLAT PASS shift FF hold: worst 7.0 ps, TNS 0.0 ps, into the tiles 23.5 ps, out of the tiles 26.4 ps
    FLAT PASS
    IR PASS: both rails within the limit, at 1.25 times the workload's power, limit 2.50% of 0.70 V per rail
    IR REPORT PASS: tile, top and their sum within 0.50%, 2.50% and 3.00% on both rails
    SCAN PASS vue_top: 36 chains of 1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1972,197
    make signoff: a step failed; see build/signoff_steps.log

The third part's own figures, which the second part had not reached:

- Flat timing (``make check-flat``) passes in every session: setup +40.4 ps at SS in function mode and +610.6 ps in
  shift, hold +5.5 ps at FF in function mode (a path inside a tile, as the tile's own sign-off reads) and +7.0 ps in
  shift; the paths into the tiles keep +23.5 ps of hold at FF and those out of them +26.4 ps.
- The IR report of both levels at 1.25 times the workload's power (``make ir-report``), fed only from the bump array,
  passes:

  .. list-table::
     :header-rows: 1

     * - Rail
       - Tile (limit 0.5)
       - Top (limit 2.5)
       - Sum (limit 3.0)
       - Top at a tile
       - Sum at the tiles
     * - VDD
       - 0.213
       - 2.352
       - 2.565
       - 0.880
       - 1.093
     * - VSS
       - 0.231
       - 2.245
       - 2.476
       - 0.870
       - 1.100

  The top's total is 439.5 mW at 1.25 times (SRAMs 214.6 mW). Its worst pins are on SRAMs of tile 2 (VDD 16.47 mV at
  ``g_tile[2].g_bank[1]``, VSS 15.71 mV at ``g_tile[2].g_bank[2]``). The maps of the top, on M7 (``checks/ir_picture.py``,
  copied from the run):

  .. image:: ir_release_top_vdd.png
     :width: 440
  .. image:: ir_release_top_vss.png
     :width: 440

  The tile's maps are those of ``runs/ir_report.rst``, since its sign-off voltages are the same.
- The top's scan shift passes through all 36 chains with the routed tile's netlist: 52,021 scan flops, each on exactly
  one chain, in 81 minutes in one thread beside the other lanes.

Why the trunk check fails on this top
-------------------------------------

The hold ECO's log of the run (``6_eco.log``) prints the tap means twice on the flow's extraction: before the clock
balance, and after it (``clock_report eco_after``), where every net that the ECO changed is still unrouted. The trunk
check then reads them on the final database's extraction (``clock_check.log``). At SS, in ps:

.. list-table::
   :header-rows: 1

   * - Tap
     - Registers
     - Far-load buffers added
     - Pad stages
     - Balance's estimate
     - Routed
     - Routed less estimate
   * - ``east_inner_north``
     - 498
     - 0
     - kept
     - 511.1
     - 511.7
     - +0.6
   * - ``east_inner_south``
     - 728
     - 0
     - kept
     - 502.9
     - 503.1
     - +0.2
   * - ``east_outer_north``
     - 50
     - 2
     - kept
     - 496.4
     - 502.8
     - +6.4
   * - ``east_outer_south``
     - 714
     - 0
     - kept
     - 502.6
     - 502.1
     - -0.5
   * - ``east_spine_north``
     - 428
     - 0
     - 2 off
     - 496.1
     - 496.1
     - 0.0
   * - ``east_spine_south``
     - 377
     - 2
     - 1 off
     - 500.0
     - 502.2
     - +2.2
   * - ``west_inner_north``
     - 602
     - 0
     - 1 off
     - 498.3
     - 498.2
     - -0.1
   * - ``west_inner_south``
     - 801
     - 0
     - kept
     - 499.8
     - 500.9
     - +1.1
   * - ``west_outer_north``
     - 109
     - 5
     - 1 added
     - 512.0
     - 520.9
     - +8.9
   * - ``west_outer_south``
     - 716
     - 1 (one load)
     - kept
     - 492.3
     - 492.5
     - +0.2
   * - ``west_spine_north``
     - 554
     - 2
     - kept
     - 511.2
     - 519.4
     - +8.2
   * - ``west_spine_south``
     - 377
     - 2
     - 1 off
     - 508.3
     - 512.0
     - +3.7

The balance planned the taps 19.7 ps apart, and they came 28.4 ps apart once routed. Every tap without a new buffer
came within 1.1 ps of the estimate, also where pad stages were taken off. The taps that came later are those where the
far-load split (``clock_split.tcl``), which runs just before the balance, added buffers for registers more than 40 um
from their leaf buffer: 15 buffers on 9 leaves. Their nets, and the wire from the leaf's input net to them, are timed
without wire until the ECO's route, and once routed they carry up to 12.4 fF (the new nets' totals in the final
SPEF; 0 in the balance's session). The two latest taps, ``west_outer_north`` (five new buffers and one added pad
stage) and ``west_spine_north`` (two), came 8.9 and 8.2 ps after the estimate and set the spread with
``west_outer_south``, the earliest. At FF the routed taps are 17.0 ps apart.

The top of the earlier table (the next pass) passed the same check with 20.5 ps; its ECO log was not compared with
it tap by tap.

A trial after the run
~~~~~~~~~~~~~~~~~~~~~

The first cause is met by routing the split before the balance, in an ECO mode of its own (``ECO_MODE=split`` in
``flow/vue_top/eco.tcl``, commit after the release). That mode ran on a copy of this run's routed top (the flow's
``6_final`` database, SPEF and router report, copied into a scratch folder) at 8 threads, where the flow runs 12, so
its route is not the one a release run would make. It added the same 15 buffers, routed 240 nets (the split's and
their neighbours') to 0 violations in 75 minutes, and was extracted. A first start of the same trial, beside the run's
last steps, was killed by the kernel's out-of-memory handler (20 GB for its route beside the top's sign-off run); none
of the run's own steps was affected.

The routed split moves the taps as the release run's final route did, at SS: ``east_outer_north`` +6.6 ps on the
balance's estimate (+6.4 in the release run), ``west_outer_north`` +8.5 (+8.9, with its added pad stage),
``east_spine_south`` +2.1 (+2.2), ``west_spine_south`` +2.2 (+3.7), ``west_outer_south`` +0.2 (+0.2). It does not
explain ``west_spine_north``: +0.7 ps against +8.2. That tap's balance changed nothing, but its column node's net
``clktrunk_west_spine_net``, which feeds both west spine taps, came out of the hold ECO's route with 27.1 fF against
24.0 fF before it, with the same three pins. The balance did not change that net; whether the ECO's list of nets to
route again held it or the detailed router's repair moved it was not read from the log. That is a second cause, and
routing the split first does not remove it.

The balance, run without a route on the trial's extracted database (a scratch copy of ``eco.tcl`` that stops after
it), plans the taps 19.4 ps apart at SS: it now adds no stage to ``west_outer_north``, and takes off the same 13 stages
as in the release run. If the router moved ``west_spine_north`` again by about 7 ps, the routed spread would come near
27 ps. The split mode is therefore one part of the fix; the other is to measure the taps again after the hold mode's
route and trim them there, which is not written. Neither has run through the ECO's other modes or a whole run. The
split session also found one leaf left with a far register once its buffers were legalized, which the hold mode then
split as before.

The final top's worst paths
---------------------------

From the top's sign-off run of the third part (``build/vue_top/signoff/timing``), the four worst endpoints of each
report (ps):

- Setup at SS, function mode: +44.5 ``vtx_out_ready`` to ``u_vertex_port.u_drain_skid.out_data[19]``, +45.1 the same
  port to ``out_data[30]``, +45.2 ``scan_in[34]`` to ``out_data[3]``, +45.6 ``vtx_out_ready`` to ``out_data[78]``. The port's input delay of 530 ps is counted from
  ``u_vertex_port.request_data[127]``, whose clock arrives at 535.9 ps, and the capture register's clock arrives at
  474.4 ps, on the tap ``west_outer_south``, the earliest one (above). Of the data path's 481 ps from the port, 162 ps
  are the port's input buffer and three buffers that the hold repair added, 245 ps the enable's gate and its buffers
  to 46 loads, and 74 ps the last two gates.
- Hold at FF, both modes: +7.0 ``u_distributor.g_spine[0].u_spine.upd_valid[24]`` to ``near_valid_q[22]`` (a scan
  input), +8.1 ``near_operand_q[153]`` to ``upd_valid[5]``, +9.4 ``u_ahb_regs.phase[0]`` to
  ``u_cdc.snapshot_phase[2]`` (``fabric_clk``), +9.8 ``u_distributor.g_spine[1].u_spine.near_index_q[4]`` to
  ``u_edge_in.head_index[77]``.
- Hold at SS, function mode: +14.2 ``vtx_in_data[184]`` to ``u_vertex_port.request_data[184]``, then three more
  ports of the same bus at +18.6 to +20.5.
- Setup in shift mode at SS: +607.5 on the core reset's port to its synchronizer (a maximum delay of one core period).

The timing run's full reports are built by ``make signoff`` in ``build/vue_top/signoff/timing``.

The release bars
----------------

After the run, the two commands of ``make release-check`` ran in the clone at ``75f384a`` on the databases that the run
built, each with ``--release`` into a folder of its own (the tile at 6 jobs from 06:07 to 06:24 UTC, beside the run's
last steps; the top at 8 jobs from 06:25 to 07:44 UTC, beside a trial on a copy of the routed top). ``--release``
compares the figures with the record that the run's ``--record`` wrote in ``runs/signoff.csv``, so the ``record`` check
is applicable here::

    SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS vue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures are those of the run's own sign-off runs. The record that the run wrote (the clone's
``runs/signoff.csv``) replaces the committed one, which held the figures of the top built stage by stage: it differs
in the top's cell area (5,189.63 against 5,173.03 um2), hold slack (6.97 against 4.51 ps), power, setup slack and
wire length.
