Top: spine traffic, global routing over the tiles, and the tile's clock gate
=============================================================================

This pass started from an empty build folder on a new machine, so both levels were built again from the committed
flow: the tile from synthesis (commit ``f76df4b``, then ``d40e0d5`` from the clock tree on), the top from synthesis
with the changes below. The top ran on early tile views (the abstract of the tile's global-route database and Liberty
written from its clock tree database, one corner a session), copied to ``build/vue_top/tile_views``. Timing figures of
the top are at SS for setup and FF for hold on estimated parasitics unless a line says otherwise.

Why the spine nets went round the tile rows
-------------------------------------------

The first routed pass found 1,221 pins over the slew limit, most of them tile inputs fed from the spines, whose nets
went round the tile rows. Three causes stood behind it, found one after the other.

1. The floorplan put tile ``t`` in row ``t / 4``, but the distributor hangs tile ``t`` on spine ``t / 4`` at position
   ``t mod 4``, near stage for positions 0 and 1. So spine 0 fed tiles 0 and 1 of pair 0 and tiles 2 and 3 of pair 1,
   all in the south row, from the north band. ``macros.tcl`` now puts spine ``s`` down pair ``s``, with its near tiles
   in the north row (plan, "Top"), and the check ``spine positions`` holds it.
2. Synthesis merged the two spines' equal registers (both load the same lane data), so one set of near and far
   registers drove all eight tiles. In a trial global route of the first change, on the estimated tile abstract::

       NET u_distributor.g_spine\[0\].u_spine.far_operand_q\[13\]
         g_tile\[6\].u_tile/upd_operand[13] ... g_tile\[2\].u_tile/upd_operand[13] ...
         _43774_/Y INVx3_ASAP7_75t_L OUTPUT (215.2 193.7)
         guides 41 length ~613.89

   ``synth_canonicalize.tcl`` now keeps each spine's ``near_index_q``, ``near_operand_q``, ``far_index_q`` and
   ``far_operand_q`` (336 bits a stage, 672 more flops). In the same trial the worst setup slack went from -129.9 ps to
   -49.9 ps.
3. With the real tile abstract, the global router gave M7 no capacity over the tiles. Its routing map read 100% on M7
   over every tile and about 40% beside them, and no top net had an M7 guide over a tile. The far stage's 336 bits of
   each spine, and the near stage's fan-out, then had only the 12 um spine to cross the north row.

The third cause is a property of the global router. A test design with one tile and one net from below it to above it
(``/tmp``, not committed) gave:

============================================== =================================================
Tile abstract, layers                          Route of the net
============================================== =================================================
as written (OBS M1 to M6), M2 to M7            round the tile's west edge on M3
as written, M6 and M7 only                     round the west edge on M7
OBS on M6 only, M6 and M7                      round the west edge on M7
OBS on M1 to M5 or M1 to M4, M6 and M7         straight over the tile on M7
no OBS                                         straight over on M7
as written, CUGR (``-use_cugr``)               straight over on M7
============================================== =================================================

So FastRoute takes a macro's obstruction on one layer as blocking the layer above too. CUGR routes over the tile, but
on the top it left 3,460 of overflow (4,898 nets) and 1,533 slew and capacitance violators, so it was not used.

``pre_global_route.tcl`` now gives each tile, for global routing only, a copy of its abstract and Liberty without the M6
obstruction (the timing engine compares the two cells' arcs on a swap, and crashed in ``equivCellsArcs`` while the copy
had no Liberty), and blocks M6 over each tile by a region adjustment. ``post_global_route.tcl`` swaps the tiles back and
removes the copy before the database is written, so detailed routing sees the tile's own obstructions::

    [INFO FLW-0927] Global routing sees the 8 tiles without their M6 obstruction, and M6 over them blocked.
    [INFO FLW-0928] The 8 tiles have their own abstract again.

Global routing on the tree database
-----------------------------------

Both runs start from the same tree database (after the spine changes, 2,105 hold buffers, setup +0.2 ps after repair
on placement parasitics).

=================================== ===================== =====================
Global route                        tile's own abstract   M7 over the tiles
=================================== ===================== =====================
M7 capacity                         1,133,883             1,912,554
overflow                            0                     0
wire (um)                           773,478               747,773
M7 guides over tiles                0                     100 (11,032 um)
nets over 1.5 times HPWL + 20 um    1,334 (154,234 um)    1,241 (127,778 um)
worst setup (ps)                    -375.2                -191.4
worst hold (ps)                     -70.7                 -73.3
slew and capacitance violators      1,240                 1,006
run time                            about 20 min          24 min
=================================== ===================== =====================

Most of the nets that still detour come from spine 0's near stage, which the placer put in the middle strip: the
driver of ``g_tile[1].u_tile/upd_index[49]`` stands at (225.2, 210.2), its tile pins at x 112 to 124, and horizontal top
wiring cannot cross tile 1, so the route runs up to the north band, west to the die edge, down to the row channel and
back (518 um of guide for 114 um of HPWL).

Holding the spine stages in their channels
------------------------------------------

A first try put each spine stage in an inclusive placement region over its channel (north row for the near stage, south
row and row channel for the far stage). Global placement did not converge: the overflow of the region groups swung
between 0.37 and 0.78 for 2,000 iterations, and the run was stopped.

The second try, on a scratch copy of the flow, moves each spine register and the inverter or buffer on its QN into its
spine's channel after global placement, beside the tile pins that it drives (north row for the near stage, south row
for the far stage), ahead of repair and legalization::

    [INFO FLW-0929] Moved 1376 spine registers and their output cells into their spine channels.

Its tree stage met setup on placement parasitics (+0.1 ps) with 2,819 hold buffers (2,105 without the move). Its global
route, run at low priority beside the other runs, was still removing overflow after 21 of its 30 extra iterations
and was stopped, so the effect of the move is not known and it is not in the flow. The change is kept on the branch
``fence-trial``.

Detailed routing of the top
---------------------------

Detailed routing (M2 to M7, 6 threads, with the tile's own abstract back in place) ran from the global route with M7
over the tiles. It took 2 hours 25 minutes with other runs beside it and ended with two M6 shorts::

    [INFO DRT-0199]   Number of violations = 11476.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1154.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 597.      (iteration 2)
    [INFO DRT-0199]   Number of violations = 24.       (iteration 3)
    [INFO DRT-0199]   Number of violations = 2.        (iteration 10 and every one after)
    Viol/Layer          M6
    Short                2

The routed top has 677,977 um of wire, 36,055 um of it on M7, and 370,389 vias.

.. image:: vue_top_routed.png
   :width: 700

The picture is the routed top (``make top-picture-routed``): M7 (pink) runs over the tiles at the spines, and the middle
strip is full of the spine wiring that the near stage of spine 0 draws there.

The finishing stage wrote the final database and then stopped in the flow's own drop analysis, as the kit's traps say::

    [WARNING PSM-0020] M8 has zero resistance.
    [ERROR PSM-0021] Resistance map constains invalid values.

``pre_final_report.tcl`` now gives M8 and M9 a resistance (set through ``PRE_FINAL_REPORT_TCL`` in ``flow/vue_top.mk``).
The flow did not run the report stage again after it, since the failed stage had left its log, so the hook has not run
yet; the GDS merge (with the routed tile's layout) ran and wrote the top's GDS.

Whole sign-off run of the top
-----------------------------

The first whole run of the top on its routed database (6 threads, 34 minutes)::

    SIGNOFF FAIL vue_top (not signed off): 19 passed; failed: macros, power, ir, clocks; open: routing, drc, lvs, slack,
    electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

- ``power`` and ``ir`` failed only on their pending rows, which had nothing left to cover: 235.5 mW in the workload
  window (214.6 mW of it the SRAMs and tiles as their views give it), and a static drop of 1.85% (12.95 mV) with both
  rails fed only at the 560 source points of the bump array. The rows are gone.
- ``drc`` and ``lvs`` did not run: the run began while the top's GDS was being written. A run of the two alone on the
  GDS split it into 264 windows and had 5 of them done after 12 minutes on 6 threads; it was stopped at the end of the
  session, so the top has no DRC or LVS result.
- ``levels`` could not find the tile's own run, which ``make tile-signoff`` writes to ``build/vue_tile/signoff``.
  ``signoff/vue_top.toml`` now names that report under the tile's ``[[macro]]``, and a run of ``levels`` alone passed
  once the tile's GDS was the one its run had judged (``make tile-route-image`` had run the tile's finishing stage
  again, which wrote the tile's GDS anew with another checksum; the judged copy was put back).
- ``macros``: the top was laid out on the abstract of the tile's global-route database, and the routed tile's abstract
  differs in its obstructions (they start at y 0.043 um, not 0.048 um).
- ``slack``: with extracted parasitics every register path meets setup at every corner (+93.2 ps at TT, +163.2 ps at
  FF, shift +435.1 ps at SS); only the output ``scan_out[34]`` misses, by 21.9 ps at SS, from
  ``u_distributor.g_spine[1].u_spine.far_operand_q[24]``. Hold misses by 85.7 ps at SS and 93.0 ps at FF on 120 to
  316 endpoints, the worst from ``u_distributor.g_spine[0].u_spine.credit_return[31]`` to the SI pin of
  ``u_vertex_port.request_valid``, a shift link that crosses the die.
- ``electrical``: 1,120 pins over the 320 ps slew limit at SS, the worst 1.406 ns at ``g_tile[1].u_tile/upd_index[42]``
  (a detoured spine net), and 9 over the capacitance limit on spine 1's near-stage outputs.
- ``clocks``: port skew 180.5 ps against 58.8 ps, 157 of the 1,343 port registers over, the worst
  ``u_vertex_port.request_data[87]`` at 701.8 ps against a mean of 521.3 ps.
- ``routing``: the two M6 shorts between net ``_03939_`` and the west edge of ``g_tile[5].u_tile``.

Gate-level simulation, equivalence, crossings, structure, the grid, parasitics, mutants and the benches passed.

The tile from this checkout
---------------------------

The tile was built again from synthesis. Its first whole sign-off run from this checkout failed on two faults of the
flow, both new since the last routed tile:

- The tree builder left the clock pin of one clock gate open. 48 registers lost their clock, and structure, crossings,
  equivalence, constrained and the gate-level benches failed (``no progress for 200 cycles``)::

      fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": g_queue[2].u_queue.g_slot[5].u_gate.u_icg.CLK

  A scratch run of ``clock_tree_synthesis`` alone on the placed database left the same pin open, and the restitch alone
  did not. ``post_cts.tcl`` now puts a clock pin found open on the leaf net of the nearest sink and warns::

      [WARNING FLW-0925] Clock pin of g_queue\[2\].u_queue.g_slot\[5\].u_gate.u_icg was left open by the tree builder; connected to leaf net clknet_leaf_10_core_clk.

- The scan_out buffers that the restitch adds were named ``scan_out[c]_buffer`` on nets ``scan_out[c]_chain``, and the
  parasitics check found those 8 nets without parasitics (a bracket inside a name reads as a bus index). They are now
  ``scan_out_c_buffer`` and ``scan_out_c_chain``.

The electrical check on the scan outputs passed in that run (``nothing fails under the pending row
vue_tile:electrical``), so the port buffers do what they were added for.

After both fixes the tile was routed again from the tree (0 router violations) and its views written again. The
whole sign-off run passes every check::

    SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +110.5 ps at SS, hold +5.5 ps at FF, clock skew 25.9 ps, clock slew 20.6 ps, 14.44 mW in the workload
window, IR 0.18% (1.29 mV), 0 DRC violations, utilization 61.9% and 28,747 placed cells. ``make tile-clock-check``
passed at every corner and mode on the final layout (worst 48.2 ps at SS against 60 ps). The run was made with
``--record``, and ``runs/signoff.csv`` holds its figures. The first run of this pass failed only on the pending row of
the electrical check, which had nothing left to cover, and the row was removed before the run above.
