Integration notes
=================

``vue_top`` is handed to chip integration as one hard block of 440 x 297 um in ASAP7. It contains eight placed copies of
the hardened update tile ``vue_tile`` and 32 SRAMs, and has one supply domain (VDD and VSS) fed from an area bump array.
Signal wiring of the block uses M1 to M7, and M8 and M9 carry power only. The ports, registers and reset behaviour are
specified in the interface specification. These notes give what the chip around the block must provide, what it
receives, and how far each figure has been measured.

These notes give the figures of main at commit ``b44695e``, with the register block mended three times after release
1.0 (DONE after a START, ``hreadyout`` while ``fabric_rst_n`` is low, and ``irq`` in the fabric reset). Its databases
and hand-off views were built by main's run, ``make signoff`` in the working checkout, whose last start at commit
``b44695e`` kept the tile and the routed top by their stamps and ran the top's ECO and every later lane (run record
"Register block: irq in the fabric reset"). Its sign-off runs read ``SIGNOFF PASS vue_tile: 27 passed`` and ``SIGNOFF
PASS vue_top: 29 passed``, the top with its eight tiles placed. Unless a figure names another run, the figures below
come from that run's databases, its sign-off runs and the checks that it ran on them. Release 1.0 (commit ``75f384a``)
has release 1.0's register block; its figures are in the run record "Release run: make signoff from a clean checkout".

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Edge
     - Pins
     - Layer
   * - ``vue_top``
     - 440 x 297 um, core 1.08 to 438.966 um by 1.08 to 295.92 um
     - north
     - 568: AHB-Lite, ``fabric_clk`` and ``fabric_rst_n`` (x 20 to 100 um), edge lanes 0 to 3 (x 120 to 210 um),
       ``core_clk`` and ``core_rst_n`` (x 212 to 228 um), edge lanes 4 to 7 (x 230 to 320 um), scan (x 340 to 420 um)
     - M5
   * - ``vue_top``
     -
     - south
     - 516: vertex port, each tile's 32-bit slice below the vertex strip that serves it (x 6 to 40, 170 to 270 and
       400 to 434 um)
     - M5
   * - ``vue_tile``
     - 61.02 x 122.04 um, core 59.94 x 120.96 um
     - west
     - 367: lanes, credits, controls, clock, reset and scan
     - M4 and M6, alternating
   * - ``vue_tile``
     -
     - east
     - 584: four bands of 146, each facing one SRAM
     - M4

- The top's pins are at least 0.096 um apart. Its LEF holds every signal pin on M5 and the supply pins on M9 (see
  Power and bumps). The tile's supply pins are its M6 straps.
- Edges of the tile are named in its own frame. The left tile of each pair is placed MY, so its west edge faces the
  distributor spine.
- Tiles route on M1 to M6. The top adds vertical M7 only, so no horizontal top wire crosses a tile.

Power and bumps
---------------

The block is fed only through an area array of bumps at 45 um pitch, with VDD and VSS in a checkerboard. The array has 10
columns and 7 rows, 70 sites with 35 for each rail, centred on the die. Column ``c`` is at x = 17.5 + 45c um and row
``r`` at y = 13.5 + 45r um, and a site is VDD where ``c + r`` is even. Each bump footprint is 16 um and covers two M9
straps of its own net (1.6 um wide, one every 9 um per net). These strap pieces are the VDD and VSS pins of the top's LEF.
The abstract also lists a few M7 and M8 strap ends at the die edge under the same nets, which are not meant as
connection points. Sign-off feeds each rail through 560 source points on the M9 pieces, listed in
``flow/vue_top/power_sources.toml``, and the chip's bump map must match that list.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - Limit
   * - power in the workload window, TT
     - 14.44 mW
     - 351.8 mW (each tile at its own 14.44 mW, each SRAM at its Liberty's power plus 2.0 mW)
     -
   * - static IR drop at peak power, worst rail
     - 0.18% (1.29 mV)
     - 1.883% on VDD (13.2 mV), 1.797% on VSS
     - 0.4% tile, 2.0% top
   * - static IR drop at 1.25 times peak power
     - 0.213% on VDD, 0.231% on VSS
     - 2.352% on VDD, 2.245% on VSS (439.7 mW)
     - 2.5% top; 3% for the sum

The tile figures at peak power are from its sign-off run, the top's from its sign-off run, and the figures at 1.25 times
from ``make ir-report`` on the same databases in main's run: the drops of the two levels add to 2.565% on VDD and 2.476%
on VSS against the specification's 3%. The top's worst pins are at SRAMs of tile 2's column, VDD at
``g_tile[2].g_bank[1]`` (37.0, 56.2) um, which reads 1.883% at peak and 2.352% at 1.25 times against the top's 2.0% and
2.5%. The drop in the package and beyond the bumps is not included. 351.8 mW at 0.7 V is about 503 mA, or
14.4 mA a VDD bump on average. The peak is the
FP32-add workload at 4 updates a cycle into every tile, a worst case and not a sustained mode of the engine. No power
gating, retention or second supply is used.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Scan shift
     - Setup and hold uncertainty
     - Loads
   * - ``core_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - 35.3 ps and 8 ps (300 ps and 8 ps in shift)
     - tiles, SRAMs and the core logic of the top
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - 75 ps and 8 ps (300 ps and 8 ps in shift)
     - AHB slave and the fabric ends of the crossings

- The two clocks need no phase or frequency relation. Every crossing inside the block is synchronized.
- The jitter of each clock at its port must fit within the setup and hold uncertainty above.
- Each clock port is timed as driven by a BUFx2_ASAP7_75t_L. A weaker driver changes the slew at the root of the tree
  and must be checked by the integrator.
- In shift mode both clock ports must carry the 10 ns scan clock.

The insertion delay below is the mean arrival of the clock at the level's registers, from its clock port, on extracted
parasitics. The port budgets are counted from it. Port skew is the spread of the port registers about that mean, which
sign-off holds to 58.8 ps for ``core_clk`` and 125 ps for ``fabric_clk`` in function mode.

.. list-table::
   :header-rows: 1

   * - Clock
     - Level
     - Insertion at SS, TT, FF
     - Port skew at SS, TT, FF
     - Run
   * - ``core_clk``
     - tile
     - 215.1, 158.0, 125.9 ps
     - 12.0, 9.9, 8.8 ps
     - tile sign-off run
   * - ``core_clk``
     - top
     - 483.3, 363.2, 294.7 ps over the top's registers; balanced top 680.7, 505.4, 404.7 ps
     - 21.9, 20.0, 19.1 ps; balanced top 39.0, 58.4, 70.1 ps
     - main's run, top sign-off; balanced top, sign-off run
   * - ``fabric_clk``
     - top
     - 110.4, 81.4, 64.8 ps; balanced top 101.0, 74.5, 59.2 ps
     - 92.7, 75.5, 66.6 ps (limit 125); balanced top 1.4, 1.3, 1.4 ps
     - main's run, top sign-off; balanced top, sign-off run

The figures are taken from the report of each run, and the insertion figures are repeated in the first lines of the
hand-off SDC, which measures them again on the same database (for the top in main's run: 483.3, 363.2 and 294.7 ps
for ``core_clk``, 110.4, 81.4 and 64.8 ps for ``fabric_clk``, as in the table). The tile's figures count its clock
port's BUFx2 driver (11.5 ps at FF); its Liberty views, written with the pin driven ideally, give clock tree paths from
the pin of 167.5 to 202.8 ps at SS, 124.9 to 151.9 ps at TT and 100.2 to 123.7 ps at FF (least to greatest register).
The tile's skew over all its registers is 25.9 ps, given as one figure without a corner. The top's sign-off run gives
one skew over all its registers, 98.1 ps, without a corner; it is not recorded by corner. The ``fabric_clk`` port
skew is set by ``scan_out_stage_35``, the scan end flop in the north-east corner, whose clock arrives 92.7 ps after the
``fabric_clk`` mean at SS: its clock leaf lies about 220 um west of it, and the wire between runs through two buffers
of the global route's repair and one that the ECO added for slew.

- ``core_clk`` reaches the top's registers through the trunk and the tree below its twelve taps, 483.3 ps after the
  port at SS (41% of the period; the balanced top's 680.7 ps were 58%). The twelve taps' means lie 21.0 ps apart at SS
  and 16.6 ps at FF (``make top-clock-check``), within the plan's 25 ps, and each tile's registers lie within 15 ps of
  the register mean. The chip's clock tree must balance this insertion against the registers on the other side of each
  port.
- The tile clock pins are aimed at the top's register mean less the tile's own insertion, and the SRAM clock pins at the
  mean less 100 ps (see SRAM clocking).
- Clock-pin slew is within the kit's 60 ps on the tile at every corner and mode (worst 48.2 ps at SS,
  ``make tile-clock-check``) and on the top (worst 35.8 ps at TT in its sign-off run, at the ``core_clk`` register
  ``g_tile[7].tile_reset_n``).

SRAM clocking
-------------

The 32 SRAMs are the kit's ``fakeregfile_128x64`` (128 words of 64 bits, one read port and one write port with a bit
mask). Their clocks are ``core_clk``, from a branch of the top's clock trunk for each SRAM column, ahead of the
registers: on main's top 65.6 to 100.9 ps at SS and 34.3 to 65.4 ps at FF ahead of the register mean (``make
top-clock-check``; the least at ``g_tile[4].g_bank[3]``), against 73 to 99 ps and 37 to 61 ps on the trial tree of the
plan (section Clocks and resets) and the plan's 30 ps. The lead gives the SRAM inputs most of their 50 ps of hold and takes as much from the setup margin of
the request and write paths. The integrator provides no clock of its own to the SRAMs.

- The SRAM has a typical-only Liberty view, so its timing carries a 10% derate and every SRAM timing figure is an estimate.
- The SRAM has no GDS. The hand-off GDS contains it as an empty cell, and DRC and LVS see it as a black box.
- A production macro that replaces it must have the same outline and pins (8.36 x 33.6 um, pins on M4 on one long edge),
  and the block must then be timed again with the macro's own views.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Minimum low time
     - Clocks during the reset
     - Effect of this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles (18.8 ns) and 4 ``fabric_clk`` cycles (10 ns)
     - both running
     - engine to IDLE, queued and in-flight updates dropped, SRAM contents undefined, registers kept,
       STATUS.CORE_RESET set
   * - ``fabric_rst_n``
     - 8 ``fabric_clk`` cycles (20 ns) and 4 ``core_clk`` cycles (4.7 ns)
     - both running
     - registers to their reset values, ``irq`` low from the first ``fabric_clk`` edge after the fall, a running
       iteration goes on

- Both resets are asynchronous and active low, and can be asserted and released at any time relative to either clock. The
  block synchronizes each one in its own domain and uses it synchronously.
- At power-up both resets must be held for their minimum lengths with both clocks running. The block has no power-on
  reset of its own.
- Each reset also clears the other domain's end of the START and snapshot handshakes, which sees the reset only on its
  own clock.
- A transfer presented at the assertion of ``fabric_rst_n`` is discarded, so software must not rely on a transfer that
  overlaps a fabric reset.
- During a core reset ``edge_ready``, ``vtx_in_ready`` and ``vtx_out_valid`` are low, so the edge and vertex streams
  stall. After a core reset the host must start a new iteration with START and reload the interval.
- The reset ports are timed with a maximum delay of one core period (1,176 ps) from the port and no hold check. The
  path from ``fabric_rst_n`` to ``hreadyout`` and ``hresp``, which passes only gates, is timed as a fabric input at the
  clock edge against the AHB output budget (1,045 ps: a fabric period less its 75 ps setup uncertainty and the 1,380 ps
  output delay), so ``hreadyout`` is high at a fabric edge that comes at least that path's delay after the pin falls.
  The pin's paths to the few fabric registers that it reaches ahead of its synchronizer, ``irq`` among them, are held to
  the same 1,176 ps, so ``irq`` is low from the first fabric edge at least 1,176 ps after the fall. A fall closer to an
  edge than that can leave ``irq`` at its value, or metastable, for that edge, so it is low from the second edge in
  any case.

Port budgets
------------

Each budget is the external share of the path. It is counted from the mean arrival of the clock at the block's registers,
not from the clock port, so data at an input must be valid no later than the budget after the clock edge as it reaches
the registers (the edge at the port plus the insertion delay above). The hand-off SDC writes this as a
``-reference_pin`` on the clock pin of the register nearest the mean at SS, FF and TT together. Every minimum delay is 0,
every input is driven by a BUFx2_ASAP7_75t_L and every output is loaded with 4 fF.

.. list-table:: Top, function mode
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
   * - ``scan_in[34:0]``, ``scan_out[34:0]``
     - ``core_clk``
     - 590 ps
     - 590 ps
     - 551 ps, and two cycles into the tiles
   * - ``scan_in[35]``, ``scan_out[35]``
     - ``fabric_clk``
     - 1,380 ps
     - 1,380 ps
     - 1,045 ps
   * - ``scan_mode``, ``scan_en``
     -
     - held at 0
     -
     -

In shift mode both clocks run at 10 ns. The scan ports get 3,000 ps (30% of the period) on each side, and every other
port keeps its function budget. ``scan_mode`` and ``scan_en`` are held at 1.

- ``edge_ready`` is driven from a flop, and the edge inputs are captured in a two-entry skid buffer.
- ``irq`` is a level from a flop in the ``fabric_clk`` domain, high one fabric cycle after ``CTRL.IRQ_EN`` and
  ``STATUS.DONE`` are both set.
- With ``scan_en`` at 0 no tile register loads a scan input, so the chain inputs into the tiles have a two-cycle setup
  in function mode and hold on the launch edge.
- The slave decodes a 12-bit offset, and the interconnect drives ``hsel`` for the block's 4 KB window.

The tile is used only inside the top. Its budgets are given for a user of its own views.

.. list-table:: Tile, both modes
   :header-rows: 1

   * - Ports
     - Input delay, max
     - Output delay, max
   * - ``upd_valid``, ``upd_index``, ``upd_operand``, ``cfg_op``, ``core_rst_n``
     - 500 ps
     -
   * - ``upd_credit``, ``upd_idle``
     -
     - 500 ps
   * - ``bank_rd_en``, ``bank_rd_addr``, ``bank_wr_*``
     -
     - 450 ps
   * - ``bank_rd_data``
     - 350 ps
     -
   * - ``scan_in``, ``scan_out``
     - 40% of the period (470 ps in function, 4,000 ps in shift)
     - the same

Scan
----

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
     - Length (flops)
   * - 0 to 31
     - chain ``c`` of tile ``t`` is chain ``4t+c``: the tile's chain ``c``, then the top's end flop beside its port
     - ``core_clk``
     - 1,433 or 1,434 (1,432 or 1,433 in the tile)
   * - 32 to 34
     - core flops of the top
     - ``core_clk``
     - 1,973
   * - 35
     - fabric flops of the top
     - ``fabric_clk``
     - 232

- The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and ``shift`` (both 1, 10 ns on both clock ports).
- Every chain inverts, because the kit's scan flop has only an inverted output. The value at ``scan_out`` is the value at
  ``scan_in`` inverted once per flop.
- ``scan_mode`` holds the synchronized resets inactive, keeps ``fabric_rst_n`` from driving ``hreadyout`` and ``irq`` and
  enables the test input of every clock gate, so it must stay at 1 through shift and capture.
- There is no compression, and each chain needs its own tester channel. The longest chain sets the shift time, 19.7 us a
  load for 1,973 flops at 10 ns.
- Only function and shift are timed. A capture cycle (``scan_en`` = 0 with ``scan_mode`` = 1) should be run at the shift
  period, since it is not signed off at speed.

The lengths and the total of 52,023 scan flops (5,730 in each tile, 6,183 in the top) come from the scan shift
simulation of main's top's database with the routed tile's netlist in main's run (``make scan-top``), which traces every chain
from its port and shifts a pattern through all 36. The exact orders are in the hand-off netlist.

Hand-off views
--------------

``make tile-handoff`` and ``make top-handoff`` build the views of each level from its routed database into
``build/handoff/vue_tile`` and ``build/handoff/vue_top``. Each target ends by checking that every file below exists and
is not empty. The top's target reads the flow's results folder unless ``HANDOFF_TOP_RESULTS`` names another, together
with ``HANDOFF_TOP_TILE_VIEWS`` for the tile views that top was built on.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners or modes
     - Source
     - Status
   * - GDS
     - ``LEVEL.gds``
     -
     - the flow's ``6_final.gds``
     - top: SRAM cells empty
   * - LEF abstract
     - ``LEVEL.lef``
     -
     - ``write_abstract_lef`` on the routed database
     -
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_fast.lib``, ``LEVEL_typical.lib``
     - SS, FF and TT, each written in a session with that corner alone
     - ``write_timing_model`` on the routed database with its SPEF, function mode, ideal input drive
     - top: estimate
   * - netlist
     - ``LEVEL.v``
     -
     - ``write_verilog`` of the routed database, without fill and tap cells
     -
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_fast.spef``, ``LEVEL_typical.spef``
     - SS, FF and TT
     - the flow's ``6_final.spef``, extracted from the routed database
     - the same file at every corner
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - func and shift
     - the mode's SDC sourced on the routed database, then written out by ``write_sdc``
     -

- A session with several corners gives the fast view the slow clock-to-output and hides hold at the chip level, so each
  Liberty view is written alone. The views are written with ideal drive on every input, because the driving cell of
  the clock port would otherwise be counted into every arc: their SDC sets no driving cell at all, since a
  ``set_drive 0`` after one left it in place. Views written before commit ``8ab366c`` carried the clock port's BUFx2
  (the tile's clock tree paths were 13.1 ps longer at FF and 29.4 ps at SS). The chip's own SDC must drive the pins.
- The top's Liberty views rest on the SRAM's typical-only Liberty and on the tile's Liberty abstract, so they are
  estimates. The tile's Liberty views are the ones its sign-off run judged.
- The kit has one set of extraction rules, so the three SPEF files are the same extraction. Corners differ only in the
  cell libraries.
- Each SDC stands alone, in ps and fF, with every value resolved and nothing sourced. The port delays keep their
  reference pin (see Port budgets), and the first lines give the mean arrival of each clock at SS, FF and TT. The target
  fails if a written SDC contains ``source`` or a path under ``/opt/``.
- The IR reports and maps are not built by these targets. They come from the sign-off runs and ``make check-ir-map``.
  The limits that each level is signed off against are ``signoff/vue_tile.limits.toml`` and
  ``signoff/vue_top.limits.toml``.

``make handoff-lef-gds`` compares each level's LEF abstract with its GDS (``tests/handoff/lef_gds.py``, in KLayout): the
macro's size against the top cell's box, every pin rectangle on the GDS's pin shapes with its label and on drawn
metal, no pin shape or label of the GDS left out of the LEF, and every drawn metal, at any depth of the hierarchy,
under the abstract's obstructions or pins of its layer. On main's run's views, in that run:

- ``LEFGDS PASS vue_tile``: 953 pins, 1,025 rectangles on M4 and M6; 61.02 x 122.04 um. The obstructions leave a strip
  of 34.2 um2 open on M1 to M6 at the south and north edges (0.043 um and 0.517 um high), with no metal drawn in it.
- ``LEFGDS PASS vue_top``: 1,086 pins, 1,744 rectangles on M5, M7, M8 and M9; 440 x 297 um; every layer obstructed over
  the whole block.
- The stream-out draws a pin's metal only as far as its wire reaches, and the rest of the pin rectangle is on the pin
  layer alone: 951 of the tile's and 1,049 of the top's pin rectangles are drawn over 29 to 77% (tile) and 71 to 81%
  (top) of their area; the drawn part is the inner one. The sign-off's LVS passes on the top with its wires landing
  on the tiles' pins. A chip wire must reach into the drawn part of a pin, not end on its outer edge alone.
- 35 of the top's input pins have no metal at all, since the netlist connects their ports to nothing: ``hburst[2:0]``,
  ``hprot[3:0]`` and ``hmastlock`` (not used: Interface specification, section AHB-Lite slave), ``htrans[0]``,
  ``hwdata[7:2]`` and ``hwdata[31:12]`` (bits that no register holds). A chip wire to one of them ends on the pin layer
  alone.

``make handoff-readback`` reads the views of both levels back into OpenSTA as a chip team would, with nothing from the
flow: the hand-off netlist, SPEF and SDC, the kit's cell Liberty of one corner and, for the top, the tile's hand-off
Liberty of that corner. It prints the worst setup and hold slack of each mode at SS and FF, and fails only when a
session cannot read the views or a slack. On main's run's views, in that run, with the clock gate copy described
below (ps):

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
     - Sign-off run
   * - tile, func
     - +110.5
     - +28.0
     - +320.5
     - +5.5
     - +110.5, +28.0, +320.4, +5.5
   * - tile, shift
     - +5,481.4
     - +24.8
     - +5,588.2
     - +4.5
     - +5,467.3, +28.0, +5,579.5, +5.5
   * - top, func
     - +42.2
     - +7.1
     - +164.9
     - +0.5
     - +43.1, +8.4, +165.4, +0.7
   * - top, shift
     - +595.6
     - +7.1
     - +830.3
     - +0.5
     - +596.5, +8.4, +830.8, +0.7

The hand-off SDC gives each port delay one reference register, chosen nearest the clock's mean arrival at SS, FF and
TT together, where the sign-off picks one for each corner in its own session. That moves the port paths by a few ps:
the top's hold reads 1.3 ps less at SS and 0.2 ps less at FF than in its sign-off run (at ``vtx_in_data`` ports), and the tile's
worst shift hold, from ``scan_in[1]``, 3.2 ps less at SS and 1.0 ps less at FF; the tile's worst shift setup, from a
``scan_in`` port, 14 ps more at SS and 9 ps more at FF. A chip team that times the block corner by corner with a
reference register of its own choice should expect differences of this size at the ports.

Clock gates in shift mode. The kit's Liberty gives each ICG cell's falling GCLK arc the condition ``(ENA) + (!ENA *
SE)``. With ``scan_en`` held at 1, as the shift SDC does, OpenSTA then passes no clock edge through a clock gate, and
every register behind one is left untimed: read with the kit's Liberty as shipped, the tile's shift mode found no path
to those registers (``report_checks -to`` one of them: "No paths found"), and its worst hold read +36.0 ps at SS on a
register that no gate drives. The read-back therefore reads the sequential Liberty from a copy in its work folder with
that one condition taken off each ICG cell, as the sign-off command does with its own copy; it fails unless it makes
exactly one such edit for each ICG cell. A chip team that times this block in shift mode with OpenSTA needs the same
copy, or the registers behind the tile's 124 clock gates go untimed without a warning. Function mode is not touched
(``scan_en`` is 0 and ENA is free): its figures are the same with either Liberty.

What was not checked
--------------------

- Main's run ran in the working checkout, not from a clean one, in three starts, the last resuming in the same folder
  from the routed top. ``make release-check`` passes on its databases at both levels.
- The top's hold margin at FF is +0.7 ps in its sign-off run and +0.5 ps in the read-back, at ``vtx_in_data`` ports
  timed against their port budget.
- Every timing figure of the top rests on the SRAM's typical-only Liberty and is an estimate.
- The top's Liberty views were not compared against flat timing of the block, and no view was read into a chip-level
  timing run.
- The LEF abstracts were compared with the GDS (above), not with the routed databases' DEF.
- The skew over all registers is recorded without its corner at both levels, not by corner.
- The drop in the package and the bumps, and dynamic drop, were not analysed.
- A capture cycle at speed is not timed.
