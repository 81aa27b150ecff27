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
