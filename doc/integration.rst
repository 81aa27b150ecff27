Integration notes
=================

``vue_top`` is handed to chip integration as one hard block of about 440 x 297 um in ASAP7. It contains eight placed
copies of the hardened update tile ``vue_tile`` and 32 SRAMs, and has one supply domain (VDD and VSS) fed from an area bump
array. Signal wiring of the block uses M1 to M7, and M8 and M9 carry power only. The edge stream, the AHB-Lite slave, the
clocks, the resets and the scan ports are on the north edge, and the vertex port is on the south edge.

The ports, registers and reset behaviour are specified in the interface specification. These notes give what the chip
around the block must provide and what it receives.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Scan shift
     - Setup and hold uncertainty
     - Notes
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35.3 ps and 8 ps
     - drives the tiles, the SRAMs and the core logic of the top
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps and 8 ps
     - drives the AHB slave, asynchronous to ``core_clk``

- The two clocks need no phase or frequency relation. Every crossing inside the block is synchronized.
- Sign-off uses a setup uncertainty of 3% of the period and a hold uncertainty of 8 ps. The jitter of each clock at its
  port must fit within these.
- Each clock port, like every other port, is timed as driven by a BUFx2_ASAP7_75t_L. A weaker driver changes the clock
  slew at the tree's root and must be checked by the integrator.
- In shift mode both clock ports must carry the 10 ns scan clock.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
     - Clocks during the reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (18.8 ns)
     - both running
     - engine to IDLE, queued and in-flight updates dropped, SRAM contents undefined, registers kept, STATUS.CORE_RESET set
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles (20 ns)
     - both running
     - registers to their reset values, ``irq`` low, a running iteration goes on

- Both resets are asynchronous and active low, and can be asserted and released at any time relative to either clock. The
  block synchronizes each one in its own domain.
- At power-up both resets must be held for their minimum lengths with both clocks running. The block has no power-on reset
  of its own.
- Each reset also clears the other domain's end of the START and snapshot handshakes. That end only sees the reset on its
  own clock, so the other clock must run during the reset as well. A fabric reset with ``core_clk`` stopped leaves the core
  end of the handshakes as it was.
- A transfer presented at the assertion of ``fabric_rst_n`` is discarded, so software must not rely on a transfer that
  overlaps a fabric reset.
- During a core reset ``edge_ready``, ``vtx_in_ready`` and ``vtx_out_valid`` are low, so the edge and vertex streams simply
  stall. After a core reset the host must start a new iteration with START and reload the interval.

Port timing
-----------

The budgets below are the external share of each path in function mode. They are counted from the mean arrival of the clock
at the block's registers, not from the clock port. The chip's clock tree must therefore balance the block's insertion
delay against the registers on the other side, and the hand-off Liberty carries that delay in its arcs. The internal share is what remains of the period after the budget and the setup uncertainty. Every port is timed
with a 4 fF load, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max
     - Output delay, max
     - Internal share
   * - ``edge_*``
     - ``core_clk``
     - 590 ps
     - 590 ps
     - 1,176 - 590 - 35 = 551 ps
   * - ``vtx_*``
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 1,176 - 530 - 35 = 611 ps
   * - ``h*``, ``irq``
     - ``fabric_clk``
     - 1,380 ps
     - 1,380 ps
     - 2,500 - 1,380 - 75 = 1,045 ps

- ``edge_ready`` is driven from a flop, and the edge inputs are captured in a two-entry skid buffer.
- ``irq`` is a level from a flop in the ``fabric_clk`` domain, high while ``CTRL.IRQ_EN`` and ``STATUS.DONE`` are both set.
- The scan ports are timed only in shift mode, with the budgets of the top's shift-mode constraints.
- The slave decodes a 12-bit offset, and the interconnect drives ``hsel`` for the block's 4 KB window.

Power and bumps
---------------

The block is fed only through an area array of bumps at 45 um pitch, with VDD and VSS in a checkerboard. The array has 10
columns and 7 rows, 70 sites with 35 for each rail, centred on the die. Each bump lands on the M9 straps under its 16 um
footprint, and sign-off feeds each rail through source points on those straps. The site list used for sign-off is kept in
the top's sign-off configuration, and the chip's bump map must match it.

- The static drop inside the block is at most 2.4% per rail at peak power, which is 3% at 1.25 times peak power. The drop
  in the package and beyond the bumps is not included.
- The estimate of peak power is 261 to 392 mW, about 0.37 to 0.56 A at the TT supply of 0.7 V, or 10.7 to 16.0 mA a VDD
  bump. The measured figure replaces it after sign-off.
- The peak is the FP32-add workload with 4 updates a cycle into every tile, which is a worst case and not a sustained mode of
  the engine.
- No power gating, retention or second supply is used.

SRAM clocking
-------------

The 32 SRAMs are the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one read port and one write port with a bit
mask). Their read and write clocks are both ``core_clk``, tapped from the register tree about 100 ps ahead of the tile
registers. The advance gives the SRAM inputs their 50 ps of hold without buffers. It takes 100 ps from the setup margin of the request
and write paths, which keep over 900 ps before wire. The integrator provides no clock of its own to the SRAMs.

- The SRAM has a typical-only Liberty view, so its timing carries a 10% derate and every SRAM timing figure is an estimate.
- The SRAM has no GDS. The hand-off GDS contains it as an empty cell, and DRC and LVS see it as a black box.
- A production macro that replaces it must have the same outline and pins (pins on M4 on one long edge, 8.36 x 33.6 um), and
  the block must then be timed again with the macro's own views.

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
     - Length
   * - 0 to 31
     - chain ``c`` of tile ``t`` is chain ``4t+c``
     - ``core_clk``
     - about 1,625 flops (estimate)
   * - 32 to 34
     - core flops of the top
     - ``core_clk``
     - set by stitching
   * - 35
     - fabric flops of the top
     - ``fabric_clk``
     - set by stitching

- Shift with ``scan_mode`` = 1 and ``scan_en`` = 1 and the 10 ns clock on both clock ports. In function both are 0.
- Every chain inverts, because the kit's scan flop has only an inverted output. The value at ``scan_out`` is the value at
  ``scan_in`` inverted once per flop.
- ``scan_mode`` holds the synchronized resets inactive and enables the test input of every clock gate, so it must stay at 1
  through shift and capture.
- There is no compression, and each chain needs its own tester channel. The longest chain sets the shift time, about 16 us a load for
  a chain of 1,625 flops at 10 ns.
- Only function and shift are timed. A capture cycle (``scan_en`` = 0 with ``scan_mode`` = 1) should be run at the shift
  period, since it is not signed off at speed.
- The exact chain lengths and orders come from stitching and are written with the netlist.

Hand-off views
--------------

The Makefile builds every view from a clean checkout. The timing views are written in one session per corner, because a
session with several corners gives the fast view the slow clock-to-output and hides hold at the chip level.

.. list-table::
   :header-rows: 1

   * - View
     - Levels
     - Notes
   * - GDS
     - tile, top
     - SRAM cells empty
   * - LEF abstract
     - tile, top
     - the top's LEF has its pins on M5 and M7 and its supply on M9
   * - Liberty
     - tile, top
     - SS, FF and TT, each written alone
   * - netlist
     - tile, top
     - final netlist with scan stitched
   * - SPEF
     - tile, top
     - ASAP7 has one set of extraction rules
   * - SDC
     - tile, top
     - func and shift, in ps and fF
   * - IR reports and maps
     - tile, top
     - at peak power and at 1.25 times peak power
   * - limits
     - tile, top
     - the specification's limits that the block is signed off against

Figures for the integrator
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - die size
     - 440 x 297 um
     - floorplan
   * - signal ports
     - 1,084
     - floorplan
   * - bumps
     - 70 (35 VDD, 35 VSS)
     - floorplan
   * - peak power
     - 261 to 392 mW (estimate)
     - sign-off
   * - static IR drop at peak
     - 2.4% per rail
     - sign-off
   * - ``core_clk`` insertion delay
     - set by the clock tree
     - sign-off
   * - SLVT share
     - at most 32% of cells
     - sign-off
