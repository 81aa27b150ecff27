Own checks seen to fail
=======================

Every check that the project writes was run once on a bad input and seen to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``flow/lib/placed_checks.tcl``
     - the placed top with three supply pins disconnected and one cell unplaced
     - ``FAIL every instance placed``, ``FAIL legal placement: DPL-0033``, ``FAIL supply pins connected: 3 open``, exit 1
   * - ``flow/lib/check_floorplan.tcl`` with ``flow/vue_tile/targets.tcl``
     - the tile's floorplan database before scan stitching
     - 5 failures, exit 1
   * - ``tests/xcheck`` (four-state reset check)
     - a scratch copy with the reset removed from ``next_order`` in ``vue_grant``
     - ``XCHECK ERROR vue_tile cycle 45: upd_credit has X or Z``, ``XCHECK FAIL``
   * - FP32 vector check in the tile bench (``+test=ops``)
     - one corrupted vector in a scratch copy of the vector file, and a missing file
     - ``BENCH FAIL`` with 2 errors, and ``only 0 FP32 vectors read``
   * - order check of the top bench
     - a scratch reference model that applies lanes in reverse order
     - ops and flush runs fail on last-bit FP32 differences
   * - message model (``make model``)
     - flush read at acceptance of ``edge_last`` (R3)
     - ``flush ends while an update is in flight``
   * - pipeline model (``make model``)
     - a window one entry short, and a window counted in grants (R2)
     - ``read misses an earlier write``, and ``deadlock``
   * - ``tests/scan`` (scan shift simulation)
     - a tile netlist with two SI pins swapped, and one with a flop's SE tied low
     - ``SCAN FAIL`` (200 flops on no chain), and ``chain 1 scan_out is x after edge 1432``
   * - ``flow/vue_top/check_extra.tcl`` with ``targets.tcl`` (``make top-check-fault``)
     - a copy with tile 0 unmirrored, a spine 2 um wider and one VSS bump given to VDD
     - all three items ``FAIL``
   * - ``check_extra.tcl``, rule ``spine registers``
     - the balanced top's placed database, and the fault copy of ``make top-check-fault`` with one spine register moved
       into the middle strip
     - ``FAIL spine registers: 1512 spine registers, 791 outside their channel``
   * - ``check_extra.tcl``, rule ``chain ends``
     - the balanced top's placed database, whose chains end on tile pins and in the south band
     - ``FAIL chain ends: 36 chains end more than 20.0 um from their port``
   * - ``flow/vue_top/clock_check.tcl`` (``make top-clock-check``)
     - the balanced top's routed database, which has no trunk
     - ``clock check fail slow: 0 taps found, 12 expected``, ``CLOCK CHECK FAIL: 2 items``, make exits 2
   * - ``checks/ir_report.py`` (``make ir-report``)
     - no top power report, and a scratch tile report with its VDD drop raised to 0.45%
     - ``IR REPORT FAIL: cannot read .../power/instances.tsv``, and ``IR REPORT FAIL: VDD tile 0.562% over 0.50%, VDD sum
       3.031% over 3.00%``
   * - ``tests/netlist/figures.py`` (``make netlist-figures-tile``)
     - a scratch sign-off folder with one workload log edited to 3.5 a cycle, the same with the latency logs removed, and
       a sign-off folder without a gate-level check
     - ``run.test=workload.seed2: MISS`` and FAIL in each case
   * - ``tests/netlist/run.sh`` (``make netlist-figures-top``)
     - a missing tile netlist
     - fails before the build
   * - ``tests/scan/func_isolation.py`` (``make top-func-isolation-fault``)
     - a tile netlist with one scan flop's SE tied to 1, and one with a scan_in bit also driving a logic gate
     - ``ISOLATION FAIL vue_tile: 4 faults, 4 scan inputs reached``, and ``ISOLATION FAULT scan_in[0] reaches _24726_ pin D``
   * - ``flow/vue_top/check_extra.tcl``, chains of the top (``make top-check-fault``)
     - the same copy with one SI pin of the drain buffer left open
     - ``FAIL chain 34: 1163 flops on core_clk, 0 on another clock, ends at no port``
   * - ``checks/flat_timing.tcl`` (``make check-flat``)
     - the top's SPEF given as the tile's, on the dry-run views
     - ``FLAT FAIL func SS setup: 100 or more loaded drivers without parasitics``, ``FLAT FAIL``, exit 1
   * - ``checks/cells.tcl`` (``make check-cells``)
     - the SLVT limit set to 5% (``CELLS_SLVT_MAX_PCT=5``), under the tile's 5.3%, and the tile's database given as the
       top's
     - ``CELLS FAIL: vue_tile SLVT 5.3% over 5%``, and ``CELLS FAIL: build/checks/dryrun/tile_final.odb holds vue_tile,
       not vue_top``, exit 1 each
   * - ``checks/ir_map.tcl`` (``make check-ir-map``)
     - a source list without the VSS bumps, the limit forced to 1.0%, and a power report of the routed top with the
       SRAM rows taken out
     - ``IR FAIL: the source list gives no points for VSS``, ``IR FAIL: VDD 1.20%, VSS 1.26% over the limit``, and ``IR
       FAIL: the SRAM g_tile[0].g_bank[0].u_bank_ram.u_sram has no power in build/checks_fault/instances_no_sram.tsv``,
       exit 1 each
   * - ``tests/handoff/readback.tcl`` (``make handoff-readback``)
     - a scratch hand-off folder with the tile's netlist and function SDC but no SPEF, and no top views
     - ``READBACK FAIL vue_tile func slow: cannot read .../vue_tile_slow.spef``, ``READBACK FAIL vue_top func slow:
       cannot read .../vue_top.v``, make exits 2; and, with ``READBACK_LIB_DIR`` at a folder whose LVT sequential
       Liberty at SS already lacks the clock gates' condition, ``READBACK FAIL vue_tile func slow:
       .../asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib: 0 GCLK fall conditions taken off for 10 ICG cells``, exit 1
       (commit ``c7236b2``; a first draft of the edit that also matched the cells' power groups failed in the same
       way, with 20 edits for 10 cells, on every session)
   * - ``tests/handoff/lef_gds.py`` (``make handoff-lef-gds``)
     - the top's hand-off LEF with ``hwdata[8]`` moved 1 um west, the same LEF without that pin, and the same LEF with
       its M3 obstruction cut to the west half
     - ``LEFGDS FAIL vue_top: 4 faults`` (no drawn M5, not on M5.PIN, no label, a GDS pin shape outside the LEF's),
       ``LEFGDS FAIL vue_top: 2 faults`` (a GDS pin shape and a label that no LEF pin names), ``LEFGDS FAIL vue_top: 1
       fault`` (6,882.5 um2 of M3 outside the obstructions), exit 1 each (commit ``d46f42e``); a first draft
       that wanted each pin rectangle wholly on drawn metal failed the tile's real views with 957 faults, since the
       stream-out draws a pin's metal only as far as its wire reaches
   * - ``make top-gds-check`` (the merge log of a variant's GDS)
     - the hold ECO's merge log on the next pass, whose route left 10 wire ends of 3 nm at pins
     - ``GDS CHECK FAIL: 10 joined paths in .../eco/6_1_merge.log`` and the 10 warnings, make exits 2; the base
       variant's log of the same pass reads ``GDS CHECK PASS``

Flat timing across the hierarchy
--------------------------------

The sign-off command times the top with the tile's Liberty views and the tile against its own port budgets, so no run of
it sees a path from a top register into a tile register as one path. ``checks/flat_timing.tcl`` times the engine flat in
OpenSTA. It links ``vue_top`` from both levels' final netlists, reads the top's SPEF and then the tile's SPEF once for
each of the eight copies (``read_spef -path g_tile[t].u_tile``), and reads the committed SDC of the mode as sign-off
does after the clock tree. Each session loads one corner, so ``make check-flat`` runs four: setup at SS and hold at FF,
in func and in shift.

A session fails on a missing file, a link error, a loaded net without parasitics or any negative slack. It prints the
worst slack and the TNS of the whole design and the worst path across the tile boundary in each direction: from a top
register (or SRAM) into a tile register, and from a tile register to a top register or an SRAM input. The paths go to
``build/checks/flat/MODE_CORNER.rpt``. Each session ends on one ``FLAT PASS`` or ``FLAT FAIL`` line, and the target ends
on ``FLAT PASS`` only when all four pass.

.. list-table::
   :header-rows: 1

   * - Make variable
     - Default (a ``%`` stands for the corner)
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TILE_NETLIST``
     - ``build/vue_top/signoff/layout/final.v``, ``build/vue_tile/signoff/layout/final.v``
   * - ``FLAT_TOP_SPEF``, ``FLAT_TILE_SPEF``
     - ``build/vue_top/signoff/parasitics/%.spef``, ``build/vue_tile/signoff/parasitics/%.spef``
   * - ``FLAT_SESSIONS``
     - ``func:SS func:FF shift:SS shift:FF``

Two details differ from a run of the sign-off command:

- Drivers whose net has no load are not held to the annotation rule. These are the unread AHB-Lite and scan inputs and
  the clock tree's dummy loads (``clkload*``), 3,723 drivers in the dry run.
- ``at_mean_arrival`` averages over every register of the flat design, the tiles' included, so the reference pin of the
  port delays can differ from the one of the top's own run. Port paths are therefore close to, but not exactly, the
  sign-off figures. The boundary paths run from register to register and do not depend on it.

Dry run
~~~~~~~

Neither level has a routed database yet, so no sign-off run has written a final netlist or SPEF. We ran the check on the
tile of the first pass (its ``6_final`` database, whose detailed routing had stopped) and on the top after the clock
tree (``4_cts``, without hold repair). ``make check-estimated-views DRY_ODB=...`` wrote a netlist of each and a SPEF of
placement estimates, and one SPEF stood for both corners. The figures are estimates and show only that the check runs
from end to end.

.. list-table::
   :header-rows: 1

   * - Session
     - Worst (ps)
     - TNS (ps)
     - Into the tiles (ps)
     - Out of the tiles (ps)
     - Verdict
   * - func, SS, setup
     - -421.6
     - -2,605.9
     - +85.8
     - +231.5
     - FAIL
   * - func, FF, hold
     - -107.4
     - -110,491.8
     - -107.4
     - -18.7
     - FAIL
   * - shift, SS, setup
     - +325.9
     - 0
     - +8,720.5
     - +8,790.8
     - PASS
   * - shift, FF, hold
     - -90.3
     - -15,802.1
     - -59.7
     - -18.7
     - FAIL

Each session took 3 to 5 minutes on one thread, 30 to 55 s of it to read the netlists and the nine SPEFs. The annotation
of a boundary net adds up across the levels as expected (``g_tile[1].u_tile/upd_valid[0]``: 0.444 fF in the top's SPEF
and 1.664 fF in the tile's, 2.1085 fF in ``report_net``).

The worst setup paths in func start at ``scan_in`` ports and end on the tiles' SI pins:

.. code-block:: text

   Warning 1551: constraints/vue_top/func.sdc line 71, 'g_tile[2].u_tile/scan_in[3]' is not a valid endpoint.
   worst setup -421.6 ps, TNS -2605.9 ps, scan_in[3] to g_tile[0].u_tile/u_lane_input.g_lane[7].operand_q[20]$_DFF_P_/SI (219 s)

The func SDC cuts setup from the scan inputs into the tiles with ``-to`` on the tiles' ``scan_in`` pins. With the tile
as a macro those pins are endpoints. In the flat design they are hierarchical pins, the exception matches nothing and
the paths are timed. A scratch SDC that read the committed one and added the same exception with ``-through`` on those
pins gave +20.6 ps in func at SS (a tile register to ``scan_out[3]``), so the rest of the design meets setup in the dry
run. The exception needs a form that also matches in the flat design before this session can pass.

The hold misses at FF come from the top of the dry run, which had no hold repair. The worst in func is SRAM read data
into a tile's read register (``g_tile[6].g_bank[1].u_bank_ram.u_sram/rdata_out[35]`` to ``read_old[3]``, -107.4 ps), a
path that only the flat check sees whole. The worst out of the tiles is ``upd_credit[4]`` into the spine's
``credit_return[20]`` (-18.7 ps). Both must be read again on the routed levels.

The bad input was the top's SPEF given as the tile's, so that no tile net found its parasitics:

.. code-block:: text

   Warning 1650: build/checks/dryrun/top_estimated.spef line 1112, net u_vertex_port.request_beat\[0\]$_DFF_P_ not found.
   annotation: 100 or more loaded drivers without parasitics (49 s)
   FLAT FAIL func SS setup: 100 or more loaded drivers without parasitics, first g_tile\[0\].u_tile/_24638_/Y
   FLAT FAIL

OpenSTA reported 121,811 unannotated drivers in that session, and the check stops counting at 100. A session that ends
without a verdict fails as well: one that we stopped printed ``FLAT FAIL func SS: no verdict, exit 143``.

Not run: the check on the routed levels and their extracted SPEFs, which the sign-off runs have not written yet.

Cells and Vt share
------------------

``checks/cells.tcl`` counts the standard cells of each level's final database by Vt flavour, and the kit cells of each
level's synthesized netlist. Taps, fillers and decaps are left out of both the count and the share. It fails when SLVT
is over 32% of the cells at either level, the specification's limit, or when a level's final count is over 1.5 times the
planned cells of its limits file (81,000 a tile, 45,000 for the top), the bound that the sign-off holds synthesis to. It
also prints each count against the plan's estimate (27,000 a tile, 15,000 for the top's own logic) and the total for the
engine, eight tiles and the top. ``CELLS_SLVT_MAX_PCT`` sets a lower SLVT limit for a test.

The dry run read the same two databases as the flat check and the synthesized netlists of both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized
     - Final
     - Taps, fillers, decaps
     - At most
     - LVT
     - SLVT
   * - ``vue_tile`` (first pass, ``6_final``)
     - 27,243
     - 33,156
     - 29,765
     - 81,000
     - 94.7%
     - 5.3%
   * - ``vue_top`` (``4_cts``)
     - 25,197
     - 33,496
     - 20,609
     - 45,000
     - 98.4%
     - 1.6%

The tile is at 1.01 times its estimate after synthesis and 1.23 times in the final database. The top's own logic is at
1.68 and 2.23 times, and the engine comes to 243,141 synthesized and 298,744 final cells against the plan's 231,000. The
check passes. The synthesized counts equal the sign-off's size figures (27,243 and 25,197). Not run: the routed
databases of both levels.

IR maps at 1.25 times peak power
--------------------------------

``checks/ir_map.tcl`` solves the static drop of both rails of the routed top with OpenROAD's ``analyze_power_grid``, fed
only at the bump points of ``flow/vue_top/power_sources.toml``. The database's own supply pins are removed first.
Besides the 35 bump pins of each rail, pdngen leaves the strap ends at the die edge as pins (262 boxes on M7, M8 and M9
for VDD). The early IR run solves over all of a net's pins, so it also fed the grid at those strap ends. Each source
point becomes a pin box on the M9 strap under it, and a
point that lies on no strap of its net fails the check. Layer resistances are those of the early IR run.

Every load is scaled by 1.25:

- each tile copy takes the power of the tile's own sign-off run (``power_mw`` in ``build/vue_tile/signoff/report.json``)
- each SRAM takes the power that its Liberty gives in the top's sign-off run plus the 2.0 mW of the top's limits
  file, as the sign-off power check counts it (an earlier version took the 2.0 mW alone; see the run record "Top: the
  first whole sign-off run with DRC and LVS, and the clock leaves balanced")
- the top's own cells take their power from the top's sign-off run (``build/vue_top/signoff/power/instances.tsv``),
  instance by instance

The check fails if either report is missing, unless ``IR_ESTIMATE=1`` lets the early run's estimates stand in (25 mW a
tile and 14 mW for the top's logic, spread over its cells by area). The limit is the top's 2.0% at peak times 1.25, 2.5%
of 0.7 V (17.5 mV), taken from the limits file. ``IR_LIMIT_PCT`` overrides it for a test. The worst drop is read at any
instance pin. The map is the solver's heat map on M7 in 3 um bins, drawn by ``checks/ir_picture.py`` into ``vdd.png``
and ``vss.png`` with the tiles, SRAMs and bumps outlined and a colour scale from 0 to the limit. A picture over 150 KB
fails.

The dry run used the top after the clock tree and the estimated power (347.5 mW at 1.25 times):

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 0.7 V
     - Limit
     - Worst at
   * - VDD
     - 8.42 mV
     - 1.20%
     - 2.50%
     - ``g_tile[7].u_tile``
   * - VSS
     - 8.85 mV
     - 1.26%
     - 2.50%
     - ``g_tile[4].u_tile``

Both rails pass, and the pictures were 36 KB each. The worst drop is at a tile in both rails, as in the early run.
Solving one rail took about 2 minutes on one thread.

The bad inputs were a copy of the source list without its VSS entries, and the limit forced to 1.0%:

.. code-block:: text

   VDD fed at 560 points of no_vss.toml
   IR FAIL: the source list gives no points for VSS

   VDD worst drop 8.42 mV, 1.20% of 0.70 V, limit 1.00%, at g_tile[7].u_tile (358.2900, 215.1960)
   VSS worst drop 8.85 mV, 1.26% of 0.70 V, limit 1.00%, at g_tile[4].u_tile (81.7020, 214.8120)
   IR FAIL: VDD 1.20%, VSS 1.26% over the limit, at 1.25 times estimated power, limit 1.00% of 0.70 V per rail

Not run: the routed top, the sign-off power of either level, and the drop inside the tile.
