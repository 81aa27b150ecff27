Release run: make signoff from a clean checkout
===============================================

A release run is ``make signoff`` in a fresh clone of the repository at one commit, with ``build/`` a plain empty
folder inside the clone, so that it reads nothing that an earlier run built. It runs the tile's flow and views first,
then the tile's sign-off, scan shift and hand-off views beside the top's flow and hold ECO, then the top's sign-off and
its checks beside the top's scan shift and beside the netlist figures, cross checks and the top's hand-off views (the
schedule is in the ``Makefile``, section WHOLE SIGN-OFF). Each step's start and end go to ``build/signoff_steps.log``,
and ``runs/release_summary.py`` writes the step table below from it (the table and the verdict lines under The run are
its output).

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
