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

The run at commit ``e058b24`` started at 18:17 UTC. Its state when this record was written is below, from
``runs/release_summary.py`` on its steps log.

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