Tile trial through the clock tree
=================================

The first full-size ``vue_tile`` was taken through synthesis, floorplan, power grid, placement and a trial clock tree
with the flow in ``flow/vue_tile``. It decided the outline rule, the tile's strap pitch and the port budgets.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Cell area (um2)
     - Flops
     - Clock gates
     - SLVT
   * - first synthesis
     - 27,417
     - 3,749.9
     - 5,730 (DFFHQNx1)
     - 124
     - 12.2%
   * - netlist placed below
     - 27,243
     - 3,733.0
     - 5,730
     - 124
     - 11.8%

The count lies within 2% of the plan's 27,000, so ``BANKS`` stays at 4. The second netlist differs only by the
portability rewrite and a shorter rounding path in the FP32 adder.

Outline
-------

The core is sized from the synthesized cell area (3,733.0 um2), the growth of 5,730 flops into their scan twins
(417.7 um2) and about 52 um2 of taps, divided by 0.58. Solving ``(W - 1.08)(2W - 1.08) = A`` and rounding up to a
0.27 um grid gives a die of 61.02 x 122.04 um and a core of 59.94 x 120.96 um. The outline is a trial until RTL freeze.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS
     - Worst hold at FF
     - Area, utilization
   * - placed, ideal clock
     - +128.2 ps / 0
     - -6.2 ps (no hold repair yet)
     - 4,169 um2, 57.5%
   * - clock tree and repair
     - +95.7 ps / 0
     - +9.8 ps
     - 4,769 um2, 66%

The worst placed paths at SS, none of them failing:

- FP32 align stage, ``g_bank[0].u_bank_lane.read_old[25]`` to ``u_alu.align_small[0]``, 23 levels, +129.8 ps.
- ``cfg_op[1]`` to ``g_bank[0].u_bank_lane.bank_wr_data[49]`` behind the 500 ps input budget, 7 levels, +128.2 ps.
- Grant loop, ``g_queue[2].u_queue.head[46]`` to ``u_grant.next_order[17]``, 20 levels, +212.8 ps.
- Queue write, ``u_lane_input.g_lane[7].index_q[0]`` to ``g_queue[7].u_queue.g_slot[1].slot_q[37]``, 16 levels, +242.4 ps.

The tree's insertion delay is about 220 to 260 ps at SS. Hold repair added 5,308 buffers, about 3,100 of them on scan
inputs, which is the next thing to reduce (chain order by clock-gate branch, hold margin).

Power grid
----------

The stock strap pitch did not meet the tile's 0.4% share. The estimates are OpenROAD's ``analyze_power_grid`` at SS with
an activity of 0.2 (11.2 mW), fed from the M6 straps, scaled to 25 mW at TT. They are not the sign-off ir check.

.. list-table::
   :header-rows: 1

   * - M5 / M6 pitch (um)
     - Worst drop at 11.2 mW
     - Scaled to 25 mW
   * - 5.4 / 6.48
     - 2.15 mV
     - 0.62%
   * - 3.6 / 4.32
     - 1.38 mV
     - 0.40%
   * - 3.6 / 3.264 (kept)
     - 1.23 mV
     - 0.35%

The kept pitch takes 10% of the M5 tracks and 23% of the M6 tracks. The worst spot is always a row of queue clock gates
and moves with placement by up to 0.6 mV, so the margin is thin.

What was not run
----------------

Routing, the sign-off ir check, hold in shift mode and every check that needs a routed database.
