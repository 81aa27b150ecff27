Tile routed: scan order by leaf clock, detailed routing and sign-off
====================================================================

This pass took the tile from placement through detailed routing to a GDS and a whole sign-off run. The netlist, the
floorplan and the placement are those of the record "Tile first pass: pins facing the SRAMs, clock tree and routing",
and the RTL is unchanged. Every
flow command ran with NUM_CORES = 6 and the sign-off run with ``-j 6``.

Scan order by leaf clock
------------------------

In the first pass, hold repair after the clock tree inserted one buffer for nearly every scan flop:

.. code-block:: text

   [INFO RSZ-0046] Found 3698 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -42.639 | -9880.471 | u_lane_input.g_lane[7].operand_q[20]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 5152 hold buffers.

The SI hold time of SDFHx1 at FF is a few ps, so these misses were clock skew between chain neighbours. The chains are
stitched at global placement, before there is a tree, as a U of 5 um columns. Consecutive flops therefore often hang on
different leaf buffers, and the worst link missed hold by 42.6 ps.

The chains are now re-ordered after the tree is built and before timing repair (``scan_restitch_by_clock`` in
``flow/lib/scan_restitch.tcl``, called from ``post_cts.tcl``). Each chain keeps its own flops, its quarter of the tile and
its two west pins. Its flops are grouped by the clock net on their CLK pin, the groups are visited in the order of their
mean position along the old U, and each group is walked nearest neighbour first from where the last one ended:

.. code-block:: text

   [INFO FLW-0915] Chain links across clock nets: 4339 before, 618 after.
   [INFO RSZ-0046] Found 871 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2270 hold buffers.

Most of the remaining buffers are on input ports and not on chains. The lane input registers hang below the lane clock
gates and their two buffer levels, so at FF they are clocked about 21 ps after the mean arrival that the port budgets
count from. An input with the specification's minimum delay of 0 then misses hold by about 30 ps behind its port buffer,
with the flow's 10 ps margin, and repair put up to four BUFx2 in series on each such input.
Of the 2,270 buffers, 1,263 were on paths from input ports, 607 behind other logic and 400 on flop-to-flop paths.

We then freed the kit's hold delay cells HB1xp67 to HB4xp67 (``TILE_DONT_USE`` in ``flow/vue_tile.mk``). The kit's
``*xp*`` pattern is replaced by one pattern per leading letter of the other ``*xp*`` cells, so that no other cell is
freed. Repair chose HB4xp67 alone and needed 995 of them. The scan shift simulation passed through all four chains on the
tree database, and the floorplan and scan check gave 18 passed and 0 failed on both the placed and the tree database.

Global route
------------

The first pass routed M2 and M3 at 48% and 43% and left M4 to M6 under 15%, and its detailed route failed on M2 and M3.
A hook before global routing (``flow/vue_tile/global_route.tcl``) now sets the layer adjustments to 0.50 on M2, 0.40 on
M3 and 0.20 on M4 to M6 in place of the platform's 0.25. The hook keeps them out of the placer, which reads
``FASTROUTE_TCL``. Global routing had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              111158         63011           56.69%             0 /  0 /  0
   M3              191941         95644           49.83%             0 /  0 /  0
   M4              196366         45589           23.22%             0 /  0 /  0
   M5              184931         31385           16.97%             0 /  0 /  0
   M6              123384          6365            5.16%             0 /  0 /  0
   Total           807780        241994           29.96%             0 /  0 /  0

The router's own reports after its 5th and 10th congestion iterations still listed overflow, all of it on gated clock
nets that carry the tree's non-default rule (``clknet_0_g_queue[3].u_queue.g_slot[6].slot_clock``, capacity 15 and usage
200), and its extra iterations removed it. The congestion map of the final report is hottest in the middle of the west
half, where the grant logic meets the eight lane queues, and coolest along the north and south ends of the east half.
Repair on global-route parasitics found no setup violation and added 19 hold buffers. Antenna repair found nothing,
since the kit has no antenna rules.

Detailed route
--------------

Detailed routing ran to M6 with the stock 64-iteration limit and converged on the seventh iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 9,671
     - 27.3
   * - 1
     - 1,240
     - 34.4
   * - 2
     - 918
     - 28.4
   * - 3
     - 23
     - 15.2
   * - 4
     - 3
     - 1.2
   * - 5
     - 3
     - 0.6
   * - 6
     - 0
     - 9.0

Iteration 0 left M2 end-of-line keep-out (2,550), M2 and M3 spacing, and shorts (535 on M2), the same kinds as in the
first pass but fewer, and it took 27 minutes against 35. Pin access takes about 6 minutes of every run on its own. The
routed tile has 138,527 um of signal wire (30,413 on M2, 57,452 on M3, 32,079 on M4, 16,526 on M5, 2,057 on M6) and
298,137 vias.

Sign-off on the routed tile
---------------------------

The whole run (``signoff run signoff/vue_tile.toml -j 6 --out build/vue_tile/signoff``) passed every check that judges
the design but one. The checks that failed did so only because their pending rows were stale
(``nothing fails under the pending row``):

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 140 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vue_tile: run once with --record, and commit it

Each chain ends on a flop whose QN also drives logic, and stitching joins the scan_out port to that net. The first pass
never reached this item, because its layout could not be timed.

Scan output buffers
-------------------

We tried to fix this by an ECO on the routed database, between the detailed route and the finishing stage. The script
removed the fill cells, gave each scan_out a BUFx2 at its port, legalized the new cells with every other cell locked,
destroyed the wires of the eight changed nets and routed them incrementally. Neither attempt finished:

- With the route guides of all nets in place, the router routed the whole tile again (131,997 vertical wires in track
  assignment, 10% of iteration 0 after 2.5 minutes). We stopped it, since it would have taken as long as the first route.
- With the guides of every unchanged net cleared, track assignment took 54 wires, but iteration 0 still swept the whole
  tile at the same pace, and it had 347 violations at 40%. We stopped it as well, because the unchanged nets had no
  guides to be rerouted along and the run was on course for half an hour an iteration.

The ECO script was not kept, and the routed database is the one that the sign-off run judged. The lasting fix belongs in
the stitch. ``scan_restitch_by_clock`` can put a BUFx2 between each scan_out and the last flop of its chain, ahead of the
timing repair and the legalization that follow it in ``post_cts.tcl``, so that a full run routes the buffers with
everything else. That costs a new run from the clock tree on (about 2.5 hours), and it was not started.

Results
-------

Timing before routing is the flow's own, with placement parasitics, at SS for setup and FF for hold. The routed figures
are those of the sign-off run, with extracted parasitics, 5% OCV and the specification's uncertainty.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Restitched
     - Restitched, HB cells free
     - Routed (sign-off)
   * - Hold endpoints after the tree
     - 3,698
     - 871
     - 871
     -
   * - Hold buffers after the tree
     - 5,152
     - 2,270
     - 995
     - 1,014 with 19 at global route
   * - Chain links across clock nets
     - 4,339
     - 618
     - 618
     - 618
   * - Utilization of the core
     - 66%
     - 63%
     - 62%
     - 61.9%
   * - Cell area (um2)
     - 4,761
     - 4,551
     - 4,487
     - 4,449.9
   * - WNS at SS (ps)
     - +88.6
     - +89.1
     - +89.1
     - +77.8
   * - TNS at SS (ps)
     - 0
     - 0
     - 0
     - 0
   * - Hold at FF (ps)
     - +9.1
     - +9.1
     - +9.1
     - +5.1
   * - Worst clock-pin slew at SS (ps)
     - 54.2
     - 54.2
     - 54.2
     - 50.0 (``make tile-clock-check``)
   * - Global-route overflow
     - 0
     -
     -
     - 0
   * - Router violations after iteration 0
     - 11,189 (stopped)
     -
     -
     - 9,671, then 0 after iteration 6
   * - SLVT share of instances
     - 5.1%
     -
     - 5.8%
     - 5.8% at global route

Other sign-off figures of the routed tile: 14.59 mW in the workload window at TT, 0.18% static drop on each rail against
0.4%, no DRC marker beyond the 16,235 stock markers, +21.3 ps of hold at SS, and in the clocks check 24.0 ps of
clock-pin slew at TT, 24.6 ps of skew and 214 ps of latency at SS. The clock slew at every pin of the tree
(``make tile-clock-check``) is within 60 ps at every corner and mode, worst 50.0 ps at SS, 39.3 ps at TT and 36.9 ps at FF.
The scan shift simulation passed on the routed database, four chains of 1,432 and 1,433 flops.

What failed or went unchecked
-----------------------------

- The hold slack of +5.1 ps at FF leaves little room for the 4 to 6 ps that a block's hold can lose in flat timing at
  its top. The top's flat timing with this tile was not run.
- The electrical check fails on the four scan_out ports, as above.
- The Liberty views and the LEF abstract were written from the routed database to ``build/vue_tile/views_routed``, one
  corner a session. They are not copied to ``build/vue_tile/views``, which the top reads.
- The record check needs a run with ``--record``, which was not made.

Recorded run
------------

The run was repeated on the same database with ``--record`` and with the stale pending rows removed
(``build/vue_tile/signoff_rec``). It wrote the tile's figures to ``runs/signoff.csv`` and ended:

.. code-block:: text

   OPEN  electrical   12 of 13 items passed, 290 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vue_tile (not signed off): 26 passed; open: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The restitch has since been given a buffer at each ``scan_out`` port (tried on a copy of the placed database, where each
port is driven by a BUFx2 whose input carries the last flop's QN). The tile has not been routed with it.
