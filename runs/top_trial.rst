Top trial through placement
===========================

``vue_top`` was synthesized with ``vue_tile`` as a black box and placed on the designed floorplan with an estimated tile
abstract (59.94 x 119.88 um, pins on the west and east edges, M6 straps). It decided the die, the macro placement and the
strap sizes of the top grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - top's own cells from synthesis
     - 24,016 (24,056 with the 8 tiles and 32 SRAMs)
   * - the plan's estimate
     - 15,000
   * - flops
     - about 4,700
   * - placed instances with taps and repair buffers
     - 48,109
   * - utilization of the core
     - 55%
   * - die
     - 440 x 297 um
   * - spines, row channel, bank channels
     - 11.99, 11.83, 10.0 um
   * - vertex strips
     - 34.27 um each

The top's own logic is 1.6 times the plan's estimate and within the specification's 30,000. Most of it is the port
multiplexers of the 32 bank RAM wrappers, the drain buffer and the edge skid buffer.

Detailed placement found no overlap and no row or site error, and every supply pin is connected (``flow/lib/placed_checks.tcl``).
Setup slack of this placement was not recorded, because the tile's Liberty did not exist yet and every path into a tile
was unconstrained at the black box. The early sign-off passed its constraint checks with the scan and shift-mode port
budgets added to ``signoff/vue_top.toml``.
