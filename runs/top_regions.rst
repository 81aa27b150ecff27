Top: reset per region, the tile branch rebuilt, and repair on global-route wires
================================================================================

The trunk pass (run record "Top: spine registers by query and a clock trunk") left setup at -227.3 ps on the core
reset's fan-out, hold at -53.2 ps at FF into tiles 4 and 5, 645 slew pins and 88 router violations. This pass fixes
the first three at their causes, went through the whole flow at 8 threads from synthesis, and was judged by a whole run
of the sign-off command with DRC. The flow is that of commit ``295e64c``; commit ``5f73d7c`` changed only the plan.

Changes
-------

- RTL: the synchronized core reset is registered once for each region of the top, all on the same edge (control, edge
  port, crossings and credit counters; vertex port; each spine; each tile's vertex slice). Design review row C2. The top
  bench (15 of 15 items), the mutants (2 of 2) and the four-state check pass on it.
- Clock: each spine's tile branch no longer runs down to the row channel and back up to the north pins. The north pair
  hangs on a buffer fed from the top of the spine channel, the south pair on a stage through the row channel, and each
  pair is padded on its own after the tree (6 stages for the north pairs, 4 for the south pairs).
- Global route: ``post_global_route.tcl`` runs ``repair_design`` and a hold repair on the global route's own wires
  inside an incremental global route. It found 251 slew misses (371 buffers) and 133 hold endpoints (153 buffers).

Tree and global route
---------------------

The tree stage balanced the taps and the four tile pairs in two rounds, and hold repair after the tree inserted 2,531
buffers for 950 endpoints (478 on the trunk pass; the cause of the rise was not traced). The global route reached 0
overflow after 21 rounds in 12 minutes.

==================================== ================= ================= ================= =================
Core clock arrivals, SS (ps)         tree              global route      routed            trunk pass, routed
==================================== ================= ================= ================= =================
registers, mean                      550.6             552.1             500.8             522.3
tap means, first to last             540.5 to 558.5    538.3 to 562.7    474.2 to 525.6    501.7 to 555.8
tile registers on the mean           -4.6 to +4.4      -5.8 to +8.2      +46.0 to +73.7    +52.7 to +117.2
==================================== ================= ================= ================= =================

The north pairs' registers came 546.8 ps (tiles 0, 1) and 549.8 ps (tiles 4, 5) once routed, within 2 and 4 ps of
their global-route figures, so the detour of the trunk pass is gone. The south pairs came 7 to 17 ps later than on
global-route parasitics. The register mean, though, fell by 51 ps from the global route to the extracted parasitics,
and the tap means by 32 to 72 ps, against -2 to +17 ps for the tile branches, which carry their 4 to 6 pad stages with almost no wire between them. The estimates of
both placement and global-route parasitics overstate the clock wires' delay, so a balance on them leaves the tiles
late once routed. ``make top-clock-check`` fails (tap means 51.4 ps apart at SS, 25.3 ps at FF; tile registers
+46.0 to +73.7 ps at SS; SRAM clocks at least 71.5 ps ahead at SS and 37.3 ps at FF, which passes).

On global-route parasitics setup was -99.2 ps, from ``u_vertex_port.g_slice[0].u_slice.half_q`` to the SRAMs of every
tile. Synthesis had merged the slices' address, write-mask and bank registers into slice 0's, whose copies then drove
all 32 SRAMs across the die: ``synth_canonicalize.tcl`` kept the slice selects but not these registers. The fix (keep
them too) needs a new synthesis and is for the next pass.

Detailed route
--------------

=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration   0        1      2     3     4     5     6     7     8     9     10    11    15    17    20
=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
violations  11,572   1,420  841   121   105   103   90    78    78    76    76    76    76    77    75
=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The log prints no count for iterations 12 to 14. The route ended after iteration 20 with 75 violations: 74 shorts and
one spacing rule. Each short is a via stack from M2 to M5 about 0.47 um inside a tile's edge (and its M6 landing on a
supply strap), on nets of standard cells that stand against the tile, for example ``net10213`` (``place10214`` to ``wire14752``) inside tile 4 at x 255.24 um, whose edge is at
254.772 um::

    violation type: Short
        srcs: inst:g_tile\[4\].u_tile net:net10213
        bbox = (254.7720, 270.2160) - (255.2630, 270.2340) on Layer M2

The global route's cells at a tile's edge straddle it, so a guide reaches into the tile, and where the tracks outside
are full the router takes one inside. No halo keeps standard cells and their pin access off the tiles' edges.

Sign-off of the regions pass
----------------------------

We ran the sign-off command whole, with DRC and LVS, on the routed top (base flow variant, without the ECO), at 6
threads in 82.8 minutes, with ``--record``::

    SIGNOFF FAIL vue_top (not signed off): 23 passed; failed: drc; open: routing, lvs, slack, clocks, electrical;
        not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... power_mw=351.21 period_ns=1.176 setup_slack_ns=-0.058191 hold_slack_ns=-0.01185 ...

========================== ============================================ =============================================
Check                      trunk pass (no DRC)                          regions pass
========================== ============================================ =============================================
setup at SS                -227.3 ps on 71 endpoints, core reset        -58.2 ps on 105 endpoints: spine 0's
                                                                        ``idle_return[2]`` to ``tiles_idle``, then
                                                                        slice 0's merged registers to the SRAMs
                                                                        (-55.3 ps)
hold at FF                 -53.2 ps on 701 endpoints                    -11.9 ps on 33 endpoints, worst
                                                                        ``u_cdc.error_total[31]`` to
                                                                        ``u_cdc.held_errors[31]``
slew at SS                 645 pins                                     49 pins, worst 469.9 ps at a spine register
port buffers               pass                                         fail: the 36 ``scan_out`` ports meet their
                                                                        chain end flops with no buffer between
clock slew at TT           102.9 ps on 25 pins                          134.2 ps on 21 pins, fabric-clock registers
                                                                        of the crossings
port skew                  pass                                         pass (35.6 ps at SS against 58.8 ps)
routing                    88 violations                                75 violations (the shorts above)
LVS                        5 shorts                                     1 short (VDD to VSS to ``_09972_`` to
                                                                        ``g_tile[1].bank_wr_data[208]``)
DRC                        not run                                      12 markers in two rules that stock blocks do
                                                                        not break, M5 and M6 "may not bend", at the
                                                                        router's shorts (264 of 1,320 windows)
IR at peak, top            VDD 1.880%                                   VDD 1.885%, VSS 1.798% (pass, 2%)
========================== ============================================ =============================================

The bench (15 of 15 items), mutants (29 of 30 and 20 of 20) and coverage (99.7% of lines, 99.6% of branches) pass on
the new RTL in the same run.

The port-buffer miss is new: the fixed ``scan_stitch.tcl`` keeps each ``scan_out`` port on its own net and connects
the chain's end flop to it, so the flop drives the port with no buffer. The trunk pass's netlist drove those ports
twice (its scan shift simulation and flat timing could not run); on this pass both run. ``scan_stitch.tcl`` now puts a
BUFx2 between each end flop and its port; on a placement of the current netlist every ``scan_out`` port is driven by
one buffer, and the placed checks and the floorplan targets (42 of 42) pass.

Project checks on the same top
------------------------------

- Scan shift simulation (``make scan-top`` on the routed database): ``SCAN PASS vue_top``, 36 chains, all 51,929 scan
  flops on exactly one chain.
- Cells (``make check-cells``): ``CELLS PASS``; the top's own 30,333 synthesized and 36,931 routed cells, 1.9% SLVT.
- Flat timing (``make check-flat`` on the sign-off's netlist and SPEF): function mode at SS fails setup at -58.2 ps
  (TNS -4,503.4 ps), as at the top, with +486.9 ps on the worst path into the tiles and +388.2 ps out of them; at FF
  it fails hold at -11.8 ps (TNS -87.1 ps), -8.2 ps into the tiles and +35.5 ps out of them. In shift mode setup
  passes at SS (+600.0 ps) and hold fails at FF (-11.8 ps, -8.2 ps into the tiles).
- IR report of both levels at 1.25 times peak power (``make ir-report``): ``IR REPORT PASS``, VDD 0.213% + 2.355% =
  2.568% and VSS 0.231% + 2.247% = 2.477% against 3%, with 439.0 mW at the top.
- Trunk check (``make top-clock-check`` on the routed base variant): fails, as in the section on the tree above.

Hold ECO
--------

The hold ECO had diverged in every trial that kept the old wires. Probes on the trunk pass's routed database found the
cause: the stage extracted the database (OpenRCX) before its detailed route. With 830, 553 and 101 new buffers the
route reached 298,383 to 341,250 violations at 20% of its first pass; with the same 101 buffers and the flow's own SPEF
read instead of an extraction, it had 36. A route with no edit kept its wires in the earlier trials, which did not
extract. ``eco.tcl`` now reads the flow's SPEF of its input, repairs slew (``repair_design``) and hold with only new
and resized cells free to move, and routes again only the nets of those cells. On the trunk pass it added 636 cells
(73 slew buffers, 563 hold buffers, 20 resized) and ended its first routing pass at 4,403 violations, falling to 3,321
at 30% of the second, when it was stopped to free memory for the regions pass.

On the regions pass the stage found 48 slew nets (21 buffers) and 347 hold endpoints (197 buffers) on the flow's
extracted parasitics (setup -58.2 ps, hold -11.8 ps before), and added 218 cells with 427 nets to route again. Its
first run was stopped by the machine's memory limit, while the sign-off ran beside it, at 30% of its first routing
pass. The second, capped at 8 routing iterations, took 89.8 minutes with its GDS: 1,619 violations after the first
pass, 203 after the second, 69 at the end (the tile-edge shorts), and on its own extraction setup -58.0 ps and hold
+4.9 ps. The sign-off's timing, electrical and clock checks on it (``--only``, so no sign-off; its routing check had not
finished when this was written)::

    slack:      setup -58.0 ps at SS on 105 endpoints; hold -0.2 ps at FF on 2 endpoints (scan_in[21] into tile 5)
    electrical: 64 slew pins at SS (49 before), worst place9522/A at 809.9 ps; 14 capacitance misses, worst
                wire15015/Y at 36.53 fF against 23.04 fF
    clocks:     clock slew 134.2 ps at TT on 21 pins, as before

The stage repairs hold, but its ``repair_design`` made slew worse: with the SPEF read and no estimate of its own
(EST-0027), it sized the new wire buffers on wire-load models, and their routed nets were longer. The next pass runs
the stage without it, or with estimated parasitics for the nets that it changes.
