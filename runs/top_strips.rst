Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires
========================================================================================================

The regions pass (run record "Top: reset per region, the tile branch rebuilt, and repair on global-route wires") left
setup at -58.2 ps, hold at -11.9 ps at FF, 49 slew pins, clock slew of 134.2 ps at TT on 21 pins, and 75 router
violations. This pass, the strips pass, fixes causes found on that database, went through the whole flow at 8 threads
from synthesis, and was judged by a whole run of the sign-off command with DRC and LVS. The flow is that of commit
``a2c8122``.

Changes
-------

- RTL: each spine's four idle flags are reduced beside that spine, on a kept net, and the distributor's flush status
  takes the two results. With the eight flags in one reduction, synthesis had mixed flags of both spines in one gate,
  and the path from spine 0's ``idle_return[2]`` crossed the die twice (setup -58.2 ps). The function is unchanged; the
  top bench (15 of 15 items), the mutants (2 of 2) and coverage pass on it, and the tile bench passes as before.
- Synthesis keeps the vertex slices' address, write-mask and bank registers (slice 0's merged copies had driven all 32
  SRAMs, -55.3 ps), and each ``scan_out`` port gets a buffer after its chain's end flop (both from the regions pass's
  follow-up commits, first through a full flow here).
- Global route and detailed route: M7 is blocked over 0.6 um inside each tile's west and east edges, where 74 of the
  regions pass's 75 router violations stood.
- Clock: after the tree, each tree buffer that drives only registers and stands more than 15 um from their centroid
  moves to it (6 buffers, 15.6 to 52.6 um), and the balance reads clock wires at 0.75 times M5's capacitance.
- The hold ECO runs without ``repair_design``.

Tree and global route
---------------------

On the calibrated estimate the tree came to a register mean of 460.5 ps at SS before the balance; the balance added
BUFx12 stages to eleven taps and the four tile pairs (6 for the north pairs, 3 and then 1 for the south pairs) and left
the register mean at 529.2 ps at SS and 325.1 ps at FF, with the tile registers 1.4 to 3.5 ps ahead of it at SS. Hold
repair after the tree found 945 endpoints and inserted 769 buffers (2,531 on the regions pass).

The global route reached 0 overflow after 22 rounds (13.3 minutes). On its parasitics the register mean read 578.1 ps
at SS and the tile registers 15.4 to 32.0 ps ahead of it. The repairs there fixed 284 slew nets (449 buffers) and 168
hold endpoints (165 buffers). Setup on the flow's own SDC read -147.2 ps, all of it on ``scan_en`` into the fabric
domain's crossing registers, under the crossings' limit of one core period; sign-off holds ``scan_en`` by case analysis
in both modes, so these paths exist only in the flow. The core clock's worst path read -33.6 ps (``scan_in[33]`` to a
scan input, also a path that the function mode does not time).

Detailed route
--------------

======================= ======== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration               0        1     2     3     4     5     6     7     10    20
======================= ======== ===== ===== ===== ===== ===== ===== ===== ===== =====
violations              11,574   1,533 950   113   105   101   78    73    72    72
======================= ======== ===== ===== ===== ===== ===== ===== ===== ===== =====

The route took 121 minutes and ended with 72 violations on 12 nets, all of the regions pass's kind: a via stack from
M2 to M6 about 0.5 um inside a tile's west or east edge, with an M6 jog up to 0.94 um inside. The router came down
from M7 tracks just past the 0.6 um strip. Each of these nets runs along a tile's side between the band or the row
channel and a cell beside the tile (for example ``net9638``, from ``place9639`` in the middle strip to spine 0's
``near_operand_q[161]``), and its global route sends it down the column of global-route cells beside the tile, which
the tile's pins and the cells beside them fill. The strip is 2 um wide from the next pass on (62 of the 953 M7 tracks
over a tile; on the regions pass 15 nets had M7 wiring that close to a tile's side), and the hold ECO adds the same
strip to this database and routes the 12 nets again.

Clock once routed
-----------------

``make top-clock-check`` on the routed base variant (extracted parasitics):

=================================== ================== ================== ==================
Core clock, SS (ps)                 balance estimate   global route       routed
=================================== ================== ================== ==================
registers, mean                     529.2              578.1              514.9
tap means, first to last            519.6 to 539.2     565.9 to 590.8     493.2 to 542.6
tile registers on the mean          -3.5 to -1.4       -32.0 to -15.4     +24.3 to +56.2
SRAM clocks ahead of the mean       (not printed)      111.4 to 130.7     104.4 to 131.1
=================================== ================== ================== ==================

The check fails: tap means 49.4 ps apart at SS against 25 ps, and the tile registers +24.3 (tiles 0, 1), +28.9 (tiles
4, 5), +43.4 (tiles 6, 7) and +56.0 ps (tiles 2, 3) on the mean against 15 ps; at FF +11.8 to +41.7 ps. The regions
pass read +46.0 to +73.7 ps at SS. The calibrated estimate moved the balance the right way, but the estimates still do
not track the extraction for the two kinds of branch alike: from the global route to the extraction the register mean
fell by 63 ps, the north pairs by 5 to 7 ps, and the south pairs moved by -4 to +14 ps, and the spine taps came out
latest (525.1 to 542.6 ps against 493.2 to 513.3 ps for the others). A balance on estimated wires cannot remove that. The hold ECO now sets the pad stages again on the
extracted parasitics before its hold repair (``clock_rebalance.tcl``). Tried on the regions pass's routed database
and SPEF, without routing the changed nets (they are timed without wire until routed), it took 12 stages off (2 from
each north pair, 3 from each south pair, 1 from each spine's north tap) and added 5 (one to each outer tap and to the
east inner south tap), and the clock report then read tap means from 496.1 to 511.1 ps at SS (15.0 ps apart, against
474.2 to 525.6) and tile registers -4.8 to +2.5 ps on the register mean at SS and -0.9 to +12.2 ps at FF. It has not
run through a route.

Sign-off of the strips pass
---------------------------

We ran the sign-off command whole, with DRC and LVS, on the routed top (base flow variant, without the ECO), at 6
threads in 84.5 minutes, with ``--record``, while the hold ECO ran beside it::

    SIGNOFF FAIL vue_top (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... synth_cells=30993 power_mw=351.58 setup_slack_ns=0.006705 hold_slack_ns=-0.007649 ...

========================== ============================================ =============================================
Check                      regions pass                                 strips pass
========================== ============================================ =============================================
setup                      -58.2 ps at SS on 105 endpoints              passes at every corner and in both modes
                                                                        (+6.7 ps at SS, ``scan_in[33]`` to a scan
                                                                        input)
hold                       -11.9 ps at FF on 33 endpoints               -7.6 ps at FF on 5 endpoints and -1.4 ps at
                                                                        TT on 1, all ``vtx_in_data`` into
                                                                        ``u_vertex_port.request_data``
slew at SS                 49 pins                                      89 pins (66 at TT, 56 at FF), worst 421.1 ps
                                                                        at spine 0's ``near_operand_q[178]``; the
                                                                        spine near stage's inputs and the gates
                                                                        before them
port buffers               fail on the 36 ``scan_out`` ports            pass
clock slew at TT           134.2 ps on 21 pins                          79.5 ps on 5 pins, one leaf of the east outer
                                                                        north tap whose 10 loads run 85 um along the
                                                                        east strip
port skew                  pass                                         pass
routing                    75 violations                                72 violations (the shorts above)
LVS                        1 short                                      2 shorts, from the same router violations
DRC                        12 markers in 2 rules (bends)                14 markers in 4 rules that stock blocks do
                                                                        not break (M5 and M6 bends, M2 and V2
                                                                        corner spacing), all at the router's shorts
                                                                        (264 of 1,320 windows)
IR at peak, top            VDD 1.885%, VSS 1.798%                       VDD 1.89%, VSS 1.80% at 351.58 mW (pass, 2%)
========================== ============================================ =============================================

The bench (15 of 15 items), mutants (29 of 30 and 20 of 20) and coverage (99.7% of lines, 99.6% of branches) pass in
the same run. The slew misses rose because repair on global-route wires used a margin of 10%, and the spine feed nets,
which climb the full spine channels, came out longer once routed; the margin is 30% from the next pass on.

Project checks on the same top
------------------------------

- Cells (``make check-cells``): ``CELLS PASS``; the top's own 30,993 synthesized and 37,655 routed cells, 2.0% SLVT.
- Flat timing (``make check-flat`` on the sign-off's netlist and SPEF): function mode at SS fails setup at -6.7 ps
  (TNS -12.6 ps) on ``scan_in[33]`` into a scan input, which the top alone reads at +6.7 ps, since the flat run's mean
  clock arrival, to which the port delays refer, counts the tiles' registers too; +441.2 ps into the tiles and +354.1
  ps out of them. At FF it fails hold at -6.8 ps (``request_data[10]`` into slice 0), +8.4 ps into the tiles and +9.5 ps
  out of them. Shift mode passes setup at SS (+593.4 ps) and fails hold at FF (-6.8 ps, TNS -13.9 ps; +8.4 ps into the
  tiles).
- IR report of both levels at 1.25 times peak power (``make ir-report`` on the base variant and this sign-off run):
  ``IR REPORT PASS``, VDD 0.213% + 2.356% = 2.569% and VSS 0.231% + 2.246% = 2.476% against 3%, with 439.5 mW at the
  top.
- Trunk check (``make top-clock-check`` on the routed base variant): fails, as in the section above.
- The scan shift simulation was not run on this pass; its database was removed before (see the ECO below).

Hold ECO on the strips pass
---------------------------

``make top-eco`` ran beside the sign-off at 6 threads, with M7 blocked over 2 um inside each tile side and the 12 nets
of the router's last report routed again. Its repair on the routed SPEF (flow SDC: setup -31.4 ps, hold -19.7 ps,
both on paths that the sign-off's modes do not time or read better) found 100 hold endpoints and added 64 cells; with
the 12 nets, 140 nets were routed again. Its detailed route read 1,802 violations after the first iteration and 611
after the second, and stopped 53 minutes into the third with DRT-1231: a pin without access point
(``u_distributor.g_tile[1].g_lane[4].u_counter.count[0]``, pin SE), on a net that the stage had not touched, beside
its new buffers. No result was written.

``eco.tcl`` now also routes again the signal nets of every cell within 0.5 um of a new or resized cell, and if the
route still stops with DRT-1231 it takes the named pin's net off and routes again, at most twice more. That version has
not run yet. The strips pass's routed database was lost after this: a ``make top-eco`` started to try the new stage
found the hook files of the next pass changed, cleaned the flow variant from the floorplan on, and began the next pass
(its synthesis had started when it was stopped). The sign-off's reports, netlists and SPEF of the strips pass are kept
in its output folder, from which the figures above come; the ECO is to run on the next pass.

The next pass, to global route
------------------------------

The flow of commit ``9ba7f53`` (2 um M7 strips, slew margin of 30% at global route, ``scan_en`` into the fabric domain
given one fabric period in the flow SDC) ran from synthesis at 8 threads to global route in this checkout:

- Tree: the balance left the register mean at 500.7 ps at SS (306.8 ps at FF) on the calibrated estimate, with the
  tile registers -3.7 to +4.7 ps on it; hold repair after the tree found 915 endpoints and inserted 2,764 buffers
  (769 on the strips pass). The cause of the difference was not traced.
- Global route: 0 overflow after 11 rounds, with M7 blocked over 2 um inside each tile side (16 blockages). On its
  parasitics the flow SDC read setup +9.7 ps with no failing endpoint (the ``scan_en`` paths no longer hide the core
  clock's) and hold -3.6 ps; the repairs there fixed 461 slew nets (783 buffers) and inserted 122 hold buffers, after
  which hold read +5.0 ps. The register mean read 549.9 ps at SS and the tile registers 15.4 to 27.4 ps ahead of it.
- Its detailed route had started when this record was written; no routed figure of it is given here.
