Early IR drop of the top grid
=============================

The top grid was run from the bump array with estimated tile currents before the tile outline is frozen, to settle the
widths and pitches of the M7, M8 and M9 straps (design review, finding R8). The top's share of the static drop is 2.0% per
rail at peak power, which is 14.0 mV at the TT supply of 0.7 V.

Grid
----

The die is 440 x 297 um. The bump array has 10 x 7 sites at 45 um, centred on the die, with VDD where column plus row is
even (35 VDD, 35 VSS). Each bump is a pin on the M9 straps of its net under a 16 um footprint, and the M9 straps are placed
so that every bump covers exactly two straps of its own net.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Share of the layer per net
     - Where
   * - M9
     - vertical
     - 1.6
     - 9.0
     - 17.8%
     - whole die, power only
   * - M8
     - horizontal
     - 1.6
     - 9.0
     - 17.8%
     - whole die, power only
   * - M7
     - vertical
     - 0.544
     - 4.0
     - 13.6%
     - over each tile, down to its M6 supply pins
   * - M7
     - vertical
     - 0.544
     - 9.0
     - 6.0%
     - outside the tiles (spines, bands, strips, SRAM columns)
   * - M5, M6
     - vertical, horizontal
     - 0.12, 0.288
     - 5.4
     - 2.2%, 5.3%
     - the top's own logic and over the SRAM columns
   * - M1, M2
     - followpins
     - 0.018
     - 0.54
     -
     - standard-cell rows

V6 and V8 arrays are cut at 0.078 and 0.114 um pitch to keep the deck's cut spacing above M6. The SRAM M4 supply rails
are reached by the M5 straps over the columns.

Sizing
------

We take as a stock-strength mesh one whose straps cover the same share of each layer as the platform's M6 straps do
(0.288 um every 4.32 um, 6.7% per net), carried up to M7, M8 and M9. Scaled from the measured ASAP7 top, such a mesh drops
2.6% or more here (the plan, section Power), and meeting 2.0% at 3 W/mm2 needs 1.97 times its conductance.

The sheet resistance of M7 is 0.401 ohm a square (12.53 ohm/um at the 0.032 um minimum width). The platform gives none
for M8 and M9, so we use the same figure, which lies above the 0.34 and 0.36 ohm a square of the extraction rules. The
effective sheet resistance of one net's straps is the sheet resistance divided by the share of the layer.

.. list-table::
   :header-rows: 1

   * - Layer
     - Share per net
     - Effective ohm a square
     - Against the stock mesh
   * - stock (each layer)
     - 6.7%
     - 6.02
     - 1.00
   * - M9 and M8
     - 1.6 / 9.0 = 17.8%
     - 2.26
     - 2.67 times the conductance
   * - M7 over tiles
     - 0.544 / 4.0 = 13.6%
     - 2.95
     - 2.04 times the conductance

M7 outside the tiles stays near stock strength, because the spines and vertex strips need M7 for signals and the current
there is about a third of the tiles' (SRAMs and the top's own logic only). M8 and M9 stay at 1.6 um, below the 1.805 um at which
the LEF asks for two cuts a via, and gain their conductance by pitch.

A check of the mesh term by hand treats one bump as the centre of a disc of the area it serves, fed over an equivalent
radius and drawing a uniform current density ``J``. The drop from the feed to the edge of the disc is
``J * R * (Rc^2 / 2 * ln(Rc / r0) - (Rc^2 - r0^2) / 4)``.

- area per bump of one net 2 x 45 x 45 = 4,050 um2, so ``Rc`` = 35.9 um
- current density over a tile 25 mW / 0.7 V / (59.94 x 119.88 um2) = 4.97 uA/um2, so 20.1 mA for a bump over a tile
- with ``r0`` = 8 um (the 16 um footprint) the bracket is 661 um2
- stock mesh, ``R`` = 6.02 ohm a square: 19.8 mV, 2.8%
- sized mesh, ``R`` = 2.26 ohm a square: 7.4 mV, 1.1%

The M7 straps, the V6, V7 and V8 arrays and the tiles' M6 pins add less than 0.5 mV between them at these pitches, so
the mesh term is almost all of the top's drop.

Method
------

OpenROAD's ``analyze_power_grid`` was run on each net of the placed top database (``flow/vue_top/ir_early.tcl``, make
target ``top-ir-early``). The bump pins are the only sources. Each instance is given a fixed power, and no activity or
Liberty power is used.

.. list-table::
   :header-rows: 1

   * - Load
     - Power at peak
     - How it is drawn
   * - tile (x 8)
     - 25 mW
     - over its M6 supply pins in the estimated abstract
   * - SRAM (x 32)
     - 2.0 mW
     - over its M4 rails
   * - top's own logic
     - 14 mW
     - over its placed cells, by area
   * - **total**
     - **278 mW**
     - 2.1 W/mm2 over the die, 3.5 W/mm2 over a tile

The tile figure is the middle of the plan's 20 to 30 mW. The top's own logic is scaled from the tile by cell count
(15,000 against 27,000 cells), which we expect to be high, since the spines and bank channels switch less than the ALUs.
Supply is 0.7 V. The 1.25 times case scales every load.

Results
-------

The placed top (24,016 cells of its own from synthesis, 48,109 placed with taps and repair buffers) was run at the
workload's estimated power and at 1.25 times it. The worst drop is on a tile's M6 pins in every case, midway between two
bump columns.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power
     - Worst drop
     - Share of 0.7 V
     - Top's share at peak
     - Worst at
   * - VDD
     - 278 mW
     - 8.25 mV
     - 1.18%
     - 2.0%
     - ``g_tile[3].u_tile``
   * - VSS
     - 278 mW
     - 8.53 mV
     - 1.22%
     - 2.0%
     - ``g_tile[4].u_tile``
   * - VDD
     - 347.5 mW (x 1.25)
     - 10.31 mV
     - 1.47%
     - 2.5%
     - ``g_tile[3].u_tile``
   * - VSS
     - 347.5 mW (x 1.25)
     - 10.66 mV
     - 1.52%
     - 2.5%
     - ``g_tile[4].u_tile``

From the solver's report for VSS at peak::

    Net              : VSS
    Total power      : 2.78e-01 W
    Average IR drop  : 1.39e-03 V
    Worstcase IR drop: 8.53e-03 V
    Percentage drop  : 1.22 %

Both rails keep about 0.8 points of the top's 2.0% share at peak, so the straps stay as sized and the tile outline is not
held back by the top grid. The hand estimate of the mesh term (1.1%) lies within 0.1 point of the solver. A stock-strength
mesh would have read about 2.8% by the same estimate, over the share.

The map below is the VSS drop at peak on M7. The hot bands run north to south through each tile, halfway between two
bump columns.

.. image:: ir_early_vss.png
   :width: 600

Runs
----

The first run was made before the top RTL existed, on a netlist of the 40 macros alone (the top's own power spread over
the tap cells), a 440 x 300 um die and 9 x 7 bumps with a 20 um footprint. The plan's bump array is 10 x 7 with a 16 um
footprint on a 440 x 297 um die, and the run was repeated on the placed top.

.. list-table::
   :header-rows: 1

   * - Run
     - Die, bumps, footprint
     - VDD at peak
     - VSS at peak
     - VDD x 1.25
     - VSS x 1.25
   * - macros only
     - 440 x 300, 63, 20 um
     - 1.15%
     - 1.17%
     - 1.44%
     - 1.46%
   * - placed top
     - 440 x 297, 70, 16 um
     - 1.18%
     - 1.22%
     - 1.47%
     - 1.52%

Three faults were found on the way, each by a check of our own:

- The check after the grid (``flow/vue_top/post_pdn.tcl``) stopped with ``VDD: 20 source points lie on no M9 strap of
  the net``. pdngen counts ``-offset`` to the centre line of the first strap, not to its edge, so every M9 strap stood
  0.8 um off the bump pattern. The offset in ``pdn.tcl`` is now the centre.
- The same check then found 10 points off the straps. pdngen ends a strap at its last via, and the footprints of the top
  bump row reached past those ends. M7, M8 and M9 now extend to the die boundary.
- In the first placed run the solver's total was 276 mW against the 278 mW given, and 3,597 repair buffers were missing
  from its voltage file. Their supply pins were floating, because nothing applied the global connections after
  placement. ``flow/vue_top/connect.tcl`` now runs ``global_connect`` after detailed placement, and the totals agree.

What was not checked
--------------------

- The tile is the estimated abstract from ``flow/vue_top/tile_abstract.tcl`` (59.94 x 119.88 um, M6 straps of 0.288 um
  every 5.4 um per net). The figures must be run again on the placed tile's own abstract and on its measured power.
- The drop inside the tile (its 0.4% share) is not in these figures.
- No DRC deck was run on the grid. The cut pitches above M6 are taken from earlier ASAP7 runs.
- Current density is not judged, since ASAP7 states no limits.
- signoff's own ir check was not run. It needs the routed layout and the workload's measured power.
