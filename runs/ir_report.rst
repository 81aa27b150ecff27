IR drop of both levels at 1.25 times peak power
===============================================

The static drops of the tile and the top add, so ``make ir-report`` (``checks/ir_report.mk``) puts them side by side
for each rail at 1.25 times the workload's power and holds each level to its share and their sum to the
specification's 3%. The shares come from the limits files: 0.4% for the tile and 2.0% for the top at the workload's
power, which read 0.5% and 2.5% at 1.25 times (the plan, section Power).

- The top is solved by ``make check-ir-map`` at 1.25 times, fed only at the 560 source points of the bump array. Every
  tile copy takes the tile's sign-off power, every SRAM its Liberty's power in the top's sign-off run plus the
  specification's 2.0 mW, and the top's own cells their sign-off power, instance by instance.
- The tile is not solved again. Its sign-off run solved its grid at the workload's power with ideal supplies on its
  M6 pins, and static drop is linear in current, so ``checks/ir_report.py`` scales those figures by 1.25 and draws
  the tile's maps from that run's own voltage files.
- The sum takes the top's worst pin anywhere. That pin is on an SRAM, where no tile drop adds, so the sum lies above
  any drop that a cell sees. The report also gives the sum at the tiles, from the top's drop at each tile instance.

The map is solved again only when the database, the top's power report or the tile's power changes. The full
report is written to ``build/checks/ir_report/report.txt``. The pictures below were made by that run
(``checks/ir_picture.py``) and copied here.

Workload
--------

The tile's sign-off power is 14.44 mW at TT, from the tile bench's run ``test=workload`` on the routed tile's netlist
with its extracted parasitics, with activity counted from 261.66 to 4,965.66 ns (a window of 4,000 cycles). That run
sends bank-balanced crowded FP32 adds, eight lanes a beat with two lanes to each bank and no vertex repeated within
the last 12 updates of its bank, into banks preloaded with random FP32 values. Operands have a random sign and mantissa and
an exponent from 110 to 144, so no special values occur. The tile retires 4.000 updates a cycle in the window.

This is the specification's peak workload (FP32 adds with random operands at the tile's full rate, from a run that
crowds updates onto one tile), taken from the tile bench rather than from the top bench's crowded run. The top's
own cells take their power from the top bench's run ``test=workload``, which crowds the same kind of beats onto tile
5 at 4.000 a cycle (activity from 1,774.0 to 4,930.4 ns). Note that the activity comes from simulations without cell
delays, so glitch power is left out at both levels.

Run
---

We ran the report on the routed tile's sign-off (``build/vue_tile/signoff``) and on the balanced top's sign-off
outputs and final database, passed through variables::

    make ir-report IR_REPORT_TOP_SIGNOFF=build/vue_top_balanced/signoff \
        IR_REPORT_TOP_ODB=build/vue_top_balanced/results/asap7/vue_top/base/6_final.odb IR_REPORT_THREADS=1

It took 6 minutes 40 seconds, nearly all of it in the top's solve. From the report::

    tile: 14.44 mW on the run test=workload, mode func, corner TT, activity is counted from 261.66 to 4965.66 ns of the run's 5692.43
    tile VSS at the workload's power: 0.18443 % (at most 0.4), 1.29 mV at clkbuf_3_5__f_g_bank[1].u_bank_lane.read_clock (53.73, 37.26)
    SRAMs: 214.6 mW, their Liberty's power in the sign-off run plus 2.0 mW each
    total 446.8 mW at 1.25 times the workload's power
    VDD worst drop 17.28 mV, 2.47% of 0.70 V, limit 2.50%, at g_tile[4].g_bank[1].u_bank_ram.u_sram (240.5920, 205.5360)
    VSS worst drop 15.72 mV, 2.25% of 0.70 V, limit 2.50%, at g_tile[7].g_bank[1].u_bank_ram.u_sram (402.9700, 55.7760)
    IR REPORT PASS: tile, top and their sum within 0.50%, 2.50% and 3.00% on both rails

Results
-------

Drops at 1.25 times the workload's power, in % of 0.70 V:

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
     - 2.469
     - 2.682
     - 0.885 (tile 5)
     - 1.098
   * - VSS
     - 0.231
     - 2.245
     - 2.476
     - 0.871 (tile 0)
     - 1.101

The top's drop scales as expected. Its sign-off run read 1.976% on VDD and 1.797% on VSS at 357.4 mW, and the map
reads 1.25 times that within 0.2%:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, workload's power
     - Map, 1.25 times
   * - power (mW)
     - 357.4
     - 446.8
   * - VDD (mV)
     - 13.8
     - 17.28
   * - VSS (mV)
     - 12.6
     - 15.72

The top's maps are drawn on M7, so the highest drop that they show (12.29 mV on VDD) lies below the worst pin drop,
which is on the SRAMs' M4 rails. The worst drop is at the SRAM columns, farthest from the bumps that the tiles' straps
leave.

.. image:: ir_report_top_vdd.png
   :width: 440
.. image:: ir_report_top_vss.png
   :width: 440

The tile's maps are scaled from its sign-off voltages, one bin a micron, on a scale up to its 0.5% share (3.5 mV). The
east half, where the bank lanes and their FP32 stages are placed, drops most.

.. image:: ir_report_tile_vdd.png
   :width: 180
.. image:: ir_report_tile_vss.png
   :width: 180

Seen to fail
------------

- With a top sign-off folder that has no power report, the target stopped before any solve:
  ``IR REPORT FAIL: cannot read build/vue_top_balanced/signoff_missing/power/instances.tsv``.
- With a scratch copy of the tile's report whose VDD drop reads 0.45% at the workload's power, the sum went over::

      VDD   0.562   0.50  2.469   2.50  3.031   3.00   0.885   1.447
      IR REPORT FAIL: VDD tile 0.562% over 0.50%, VDD sum 3.031% over 3.00%

- A map that ends without both rails is removed and fails the target. This case was not provoked.

Not covered
-----------

- The top is the balanced top. The next top was not judged, because it was still being built.
- The solver keeps one node for each tile, where it places the tile's whole current. How that current spreads over the
  tile's M6 pins was not looked into, so the figures at the tiles are less certain than the sum.
- The tile's drop is with ideal supplies on its own pins, as its sign-off run solved it. The tile was not solved on
  the top's grid.
- The SRAM power is the specification's figure plus a typical-only Liberty, so every top figure is an estimate.
- M8 and M9 take M7's resistance in the top's solve, because the platform gives none for them.
