Tile first pass: pins facing the SRAMs, clock tree and routing
==============================================================

This pass moved the tile's east pins in front of the SRAMs that the top places, built the clock tree to the kit's clock
slew limit, and took the tile through global and detailed routing to a GDS and a whole sign-off run. The netlist is the
synthesis of the committed RTL (27,243 cells, 5,730 flops swapped to SDFHx1), and the outline stays at 61.02 x 122.04 um.
Every command ran with NUM_CORES = 6.

East pins
---------

The top stacks each tile's four SRAMs (33.6 um each, 1 um gaps) in one column that is flush with the row channel. In the
south row the column starts 15.36 um below the tile's bottom edge and in the north row at that edge, so only part of each
SRAM faces the tile in both rows. The signal pins of fakeregfile_128x64 run from 0.048 um to 31.56 um above its base.
Repeating the top's snapping gives these windows in the tile's own frame:

.. list-table::
   :header-rows: 1

   * - Bank
     - Window (um)
     - M4 tracks
   * - 0
     - 0.05 to 16.20
     - 336
   * - 1
     - 34.66 to 50.81
     - 336
   * - 2
     - 69.26 to 85.42
     - 336
   * - 3
     - 103.87 to 120.02
     - 336

Each window holds the bank's 146 pins in the SRAM's own order (read data, write data, read row, write row, mask, write
enable, read enable) from the bottom up. The old placement put bank 0 at the top and spread each bank over a quarter of the
core. The floorplan check now holds each bank to its window, and it failed once on the old placement:

.. code-block:: text

   FAIL pins bank 0: 146 on the east side on M4 from 0.05 to 16.20 um, 146 misplaced {bank_rd_addr[0]} ...
   FAIL pins bank 3: 146 on the east side on M4 from 103.87 to 120.02 um, 146 misplaced {bank_rd_addr[21]} ...
   check_floorplan: 14 passed, 4 failed

On the new placement it gives 18 passed and 0 failed. The flow has no placement regions for the bank lanes. Their bands
follow the pins, and the picture (vue_tile_layout.png, bank 0 in blue at the bottom, bank 3 in orange at the top) shows
them in front of their windows.

Clock slew
----------

The first tree met timing but not the clock slew limit at SS. We measure every input pin on a clock net (buffers, clock
gates and register clock pins) with ``make tile-clock-slew``:

.. code-block:: text

   clock slew fail at slow with 4_cts.sdc: 6998 pins, worst 71.1 ps at clkbuf_leaf_43_core_clk_regs/A, 41 over 60 ps

Every pin over the limit was a leaf buffer input. The tree builder drives the leaf buffers from 16 BUFx8 cells, each with
up to 12 BUFx12 leaves and a dummy load spread over about 30 um. A ``set_max_transition -clock_path`` in the tree session
changed nothing, because the tree builder does not repair those nets. We now size every BUFx8 of the tree up to BUFx12
after the tree is built (post_cts.tcl), ahead of timing repair:

.. code-block:: text

   clock slew pass at slow with 4_cts.sdc: 6998 pins, worst 54.2 ps at clkbuf_leaf_43_core_clk_regs/A, 0 over 60 ps

Detailed routing
----------------

Global routing had no overflow (26.9% of the resources used, 47.9% on M2 and 43.4% on M3, under 15% on M4 to M6). The
first detailed route did not converge in the time we had:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11189.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Short                0      1    839     36    312     13     34      2     24      4     17
   eolKeepOut           0      0   3273      0    379      0    218      0     15      0      6

Iteration 0 took 35 minutes on 6 threads, and iteration 1 was on course for about 47 minutes, so we stopped it. The
violations sit on M2 and M3, where pin access to the SDFHx1 flops and to the 5,172 hold buffers of the scan paths crowds
the tracks, while M4 to M6 carry little. A second attempt capped at one iteration repeated iteration 0 exactly (11,189
violations) and then started iteration 1 as well, so it was stopped too. No detailed route was kept.

To reach a GDS and a sign-off run, the database after global routing went through fill, the final report and the GDS
stream with the detailed router skipped (SKIP_DETAILED_ROUTE = 1). Its 6_final.gds holds cells, taps, fill and the power
grid but no signal wires, so the routing, parasitics, timing and deck results of that run say nothing about the design.

We expect the next pass to need fewer cells on M2 and M3 rather than more router iterations:

- The scan paths take one hold buffer per flop (5,172 of them, 8.6% of area). A chain order with a small delay cell in
  each SI connection, or hold repair of the shift paths alone with no margin, would remove most of them.
- Global-route adjustments that are higher on M2 and M3 than on M4 to M6 move long wires up, where the router has room.
- Placed utilization after the tree is 66% of the core, against 57.5% before it, and the outline is still a trial.

Results
-------

The timing figures are the flow's own, from placement parasitics with the M5 clock wire setting, at SS for setup and FF
for hold. They are estimates, since no stage here was extracted after detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Router violations
     - Cell area (um2)
     - SLVT share
   * - placed, old pins
     - +128.2
     - 0
     - -6.2 (ideal clock)
     -
     -
     -
     -
   * - placed, new pins
     - +117.9
     - 0
     - -7.0 (ideal clock)
     -
     -
     - 4,170
     - 5.7%
   * - first tree
     - +87.6
     - 0
     - +9.9
     -
     -
     - 4,762
     - 5.1%
   * - tree with BUFx12 drivers
     - +88.6
     - 0
     - +9.1
     -
     -
     - 4,761
     - 5.1%
   * - global route
     - no setup endpoint under 0
     - 0
     - 99 endpoints repaired
     - 0
     -
     -
     -
   * - detailed route, iteration 0
     -
     -
     -
     -
     - 11,189
     -
     -

The SLVT share counts every instance, taps included, and stays far below the 32% allowed.

What failed or went unchecked
-----------------------------

- Detailed routing did not finish, so there is no routed database. The routing, DRC, LVS and every timing check of the
  sign-off run could not judge the design, and the clock slew on the final layout (``make tile-clock-check``, each corner
  and mode) was not run.
- The Liberty views in build/vue_tile/views were written from the tree database with placement parasitics, one corner a
  session, and the LEF abstract from the placed database. Both are estimates until the tile is routed.
- The sign-off run on the globally routed database is listed below. Checks that need only the sources or the netlist
  are meaningful there, the layout and timing checks are not.

The whole run (``signoff run signoff/vue_tile.toml -j 6``) ended in SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Checks
     - Result
     - Cause
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, grid, drc, goals
     - pass
     -
   * - routing, lvs
     - fail
     - 33,356 signal nets open, since no detailed route was kept
   * - parasitics, slack, clocks, electrical, sdc, constrained, corners, exceptions, power, ir
     - error
     - extraction found no routed net
   * - record
     - error
     - runs/signoff.csv has no row for vue_tile yet
   * - frozen, macros, antenna, rebuilt, levels, faults
     - not applicable
     -

The drc pass means only that the cells, taps, fill and grid break no rule beyond the stock markers (14,885 in 7 rules) on
36 of the 91 windows. Structure needed no allowed item once the chains were stitched. The bench figures are 9 cycles of
latency, 4.0 updates a cycle into the crowded tile and 2.68 with random vertices, and the utilization is 65.8% of the
core.
