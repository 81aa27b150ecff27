Top: spine registers by query and a clock trunk
===============================================

The balanced top routed clean, but its sign-off left four classes open: 1,203 pins over the slew limit from spine nets
that went round the tile row, hold misses of up to -130.7 ps at SS on SRAM inputs, port skew of 70.1 ps at FF, and
setup misses on ``vtx_out_ready`` and on a tile's ``scan_out`` driving a top port. This pass fixes each at its cause.
The RTL change for ``vtx_out_ready`` (a skid stage at the port) is recorded in the design review table, row C1.

Spine registers
---------------

On the balanced top's placement, 791 of the 1,512 spine registers stood outside their spine channels. The placer sees
wire length only, and it pulled spine 0's near stage towards the distributor in the middle strip, from where 336 lane
nets had to go round the tile row. ``spine_place.tcl`` now places every spine register, with the inverter on its QN,
before global placement: in its spine's channel, at the mean height of the tile pins that it drives or samples, in the
nearest row with room. They stay fixed through global placement and are freed for resizing and legalization.

The floorplan check got a rule that holds every spine register inside its channel. It fails on the balanced top and
on a copy of a placed top with one spine register moved into the middle strip (``make top-check-fault``)::

    FAIL spine registers: 1512 spine registers, 791 outside their channel ...      (balanced top, 3_place)
    PASS spine registers: 1512 spine registers, 0 outside their channel            (trial placement)

On the trial placement every group landed within 0.32 um of its pins' height, with at most 7 cells in a channel row.
The plan's track budget gives the channels and bands 70 to 72% of their through tracks under this placement.

Scan chain ends
---------------

The tiles' chains ended on the tile's ``scan_out`` pin, which drove a top port across the die, and chains 33 and 34
ended in the south band. In function mode the port budget then failed (-90.0 ps on a tile's ``scan_out`` at the
balanced top, -21.9 ps on a far spine register at the earlier pass). Every chain now ends on a flop of its own beside
its ``scan_out`` port (``scan_out_stage_N``), which samples the chain's last output on D as well as on SI and so holds
no functional state. The floorplan check holds each chain end within 20 um of its port and failed on the balanced top
(36 chains without an end flop).

Clock trunk
-----------

The tree builder's H-tree over the whole top was bent by the tiles, because clock wires cannot run horizontally over a
tile. The BUFx2 chains that then balanced its leaves at SS did not scale like the tree: on the balanced top the SRAM
clock of ``g_tile[5].g_bank[0]`` arrived at 380 ps at FF through 12 BUFx12 and 8 BUFx2, against 258 ps at its
register, and hold missed by 88.7 ps there::

    0.2582 ^ g_tile[5].g_bank[0].u_bank_ram.vertex_owns_q$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3801 ^ g_tile[5].g_bank[0].u_bank_ram.u_sram/rclk (fakeregfile_128x64)
    -0.0887   slack (VIOLATED)

``clock_trunk.tcl`` now places the core clock's trunk in the bands and channels, and the tree builder builds only
below its twelve taps (plan, section "Clocks and resets"). After the tree, early taps and the two tile branches get
BUFx12 stages, each count chosen against both corners. On a trial placement of the earlier netlist (placement
parasitics, before timing repair):

=========================================== ============== ============== ==============
Figure                                      SS, tree only  SS, balanced   FF, balanced
=========================================== ============== ============== ==============
register mean                               500.5 ps       545.8 ps       333.1 ps
register arrivals, first to last            447.4 to 532.1 530.5 to 567.6 319.3 to 357.2
tap means, first to last                    450.9 to 525.2 536.1 to 557.2 322.3 to 343.5
tile registers on the mean                  -31.0 to -28.6 -9.4 to -7.1   -8.0 to -5.6
SRAM clock ahead of the mean                28.1 to 53.8   73.1 to 98.9   36.9 to 61.0
=========================================== ============== ============== ==============

The balance added 34 BUFx12 stages in two rounds, against 1,844 BUFx2 after the tree and 3,210 more at global routing
on the balanced top. The first round measured 22.4 ps a stage at SS and 13.5 ps at FF.

The trunk pass
--------------

The new RTL (the skid stage at ``vtx_out``) went through the whole flow with the spine placement, the chain end flops
and the trunk, at 8 threads. The tree stage balanced the twelve taps and the tile branches in two rounds (22.4 ps a
stage at SS, 13.5 ps at FF), and timing repair after the tree left setup at +4.3 ps and hold at -4.4 ps on placement
parasitics, with 478 hold buffers.

==================================== ================= ================= =================
Core clock arrivals (ps)             tree, SS          tree, FF          global route, SS
==================================== ================= ================= =================
registers, mean                      561.6             343.4             557.7
registers, first to last             542.9 to 599.9    326.4 to 382.3    530.1 to 597.4
tap means, first to last             553.5 to 575.4    330.9 to 358.2    542.4 to 582.1
tile registers on the mean           -1.8              -3.8              not recorded
==================================== ================= ================= =================

On global-route parasitics the spine taps came about 20 ps later than on placement parasitics and the inner north taps
about 12 ps earlier, so the tap means spread 40 ps at SS (27.8 ps at FF), against 22 ps after the tree.

The first global route stopped with GRT-0116 after 30 rounds, with 7 cells of overflow 1. Each was a 0.57 um cell
straddling a tile edge beside the spine registers or a bank channel, where the M6 adjustment over the whole tile had
taken the only layer left free by the tile's obstructions::

    violation type: Horizontal congestion
        srcs: net:u_distributor.g_spine\[1\].u_spine.near_index_q\[76\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (314.6400, 166.4400) - (315.2100, 167.0100) on Layer -

With the adjustment 0.6 um inside the tiles and 50 rounds, the overflow fell from 11 at round 20 to 0 at round 32.
The setup slack on global-route parasitics is -394.1 ps, on the core reset's fan-out: the synchronized reset register
sits in the east spine's north region and its buffer tree reaches ``u_vertex_port.pop_count[5]`` in the south band
through two wire buffers of 345.6 ps and 335.9 ps. On placement parasitics after the tree the same paths met timing.
A setup repair on global-route parasitics inside an incremental global route stopped with RSZ-0074 (no tree from the
global routes for an SRAM's read-data pin) after about 33,000 moves.

The detailed route, capped at 20 iterations, converged more slowly than the balanced top's (0 violations after 7):

=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Iteration   0        1      2     3     4     5     6     7     8     9     10    11
=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
violations  12,260   1,909  1,053 322   308   299   286   275   260   234   233   194
=========== ======== ====== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

At iteration 10, 216 of the 233 were shorts, most of them between a tile's obstruction and the nets to its bank pins at
the tile's edge (for example ``g_tile[6].g_bank[0].u_bank_ram.rd_data[52]`` on M2 to M4 at x 254.8 um), and a few with
the supply straps at a tile's corner::

    violation type: Short
        srcs: inst:g_tile\[6\].u_tile net:g_tile\[6\].g_bank\[0\].u_bank_ram.rd_data\[52\]
        bbox = (254.7720, 25.2900) - (255.2630, 25.3080) on Layer M2

The route ended after its 20 iterations with 88 violations, and no antenna violation. At 8 threads, synthesis to the
first global route took 1 hour 17 minutes, and the second global route, the detailed route and the GDS 3 hours 5
minutes.

Sign-off of the trunk pass
--------------------------

We ran the sign-off command's layout, timing, LVS and goal checks on the routed top (no DRC, 23.6 minutes at 12
threads)::

    SIGNOFF FAIL vue_top (not signed off): 9 passed; failed: macros, lvs, goals; open: routing, slack, clocks, electrical
    figures: ... power_mw=352.69 period_ns=1.176 setup_slack_ns=-0.22731 hold_slack_ns=-0.05321 ...

The macros check failed only on the pending row for the early tile abstract, which no longer applies, and the goals
check found no bench figures, since the bench was not part of the run.

========================== ============================== ===============================================
Check                      balanced pass                  trunk pass
========================== ============================== ===============================================
setup at SS                -53.8 ps (input), -90.0 ps     -227.3 ps on 71 endpoints, all on the core reset's
                           (output)                       fan-out
hold at FF                 -88.7 ps, 397 endpoints        -53.2 ps, 701 endpoints (into tiles 4 and 5)
hold at SS                 -130.7 ps on SRAM inputs       -31.3 ps, 54 endpoints
slew, pins over            1,203                          645
capacitance, pins over     12                             1
port skew                  39.0 ps at SS, 70.1 ps at FF   passes at every corner
clock slew, pins over      3                              25 at TT (worst 102.9 ps)
IR drop, VDD               1.976%                         1.880% at 352.69 mW
router violations          0                              88 (17 shorts), LVS finds 5 shorts
========================== ============================== ===============================================

- The SRAM inputs meet hold: the SRAM clocks lead the register mean by at least 84.0 ps at SS and 45.0 ps at FF on
  the routed top (``make top-clock-check``).
- The tile branches came out late once routed. The tile registers stand 52.7 to 117.2 ps after the register mean at
  SS (41.2 to 91.9 ps at FF), against -1.8 ps on placement parasitics after the balance, and the tap means spread 54.1
  ps at SS. The branches run down the spine channels, which the review found full (F1), and hold misses into tiles 4
  and 5 follow from them.
- The setup misses are the core reset's fan-out, as at global route (-394.1 ps there).
- Cell counts and Vt share pass (36,210 cells in the top's final netlist, 2.0% SLVT). The placed-design checks and the
  floorplan checks pass (42 of 42 items of the extra checks, the spine registers and chain ends among them).
- The scan shift simulation and flat timing could not run. The netlist of the routed top drives 32 ``scan_out`` bits
  from two places: ``scan_stitch.tcl`` moved each port to its end flop's net and left the tile's own net, which bears
  the port's name, without the port. ``scan_stitch.tcl`` now keeps the port on its own net and moves the chain's last
  output to a net of its own (tried on the trial placement: each port net is driven only by its end flop), but the
  trunk pass was laid out before that fix.
- The IR report of both levels at 1.25 times (``make ir-report``, with the trunk pass's sign-off power) passes::

      rail   tile  limit    top  limit    sum  limit  top@tile sum@tile
      VDD   0.213   0.50  2.350   2.50  2.563   3.00   0.884   1.097
      VSS   0.231   0.50  2.239   2.50  2.470   3.00   0.873   1.103
      IR REPORT PASS: tile, top and their sum within 0.50%, 2.50% and 3.00% on both rails

- DRC was not run on the trunk pass.

Hold ECO on the routed top
--------------------------

A hold ECO on the earlier routed top had rerouted into 581,716 violations. We ran five trials on the balanced top's
final database, each to the first pass of the detailed route:

=============================================================== ================ ==========================
Trial                                                           Nets routed anew Violations in the first pass
=============================================================== ================ ==========================
no edit, empty incremental global route                         0                36 at 40%
fillers taken out, nothing else                                 0                6 at 20%
830 hold buffers, old cells locked                              1,656            631,812 at 30%
the same with the platform's layer range set                    1,656            631,812 at 30%
the same with the tiles' routing abstract for the global route  1,656            298,545 at 20%
the same, then every signal net's wires cleared                 44,999           13,425 at the end
=============================================================== ================ ==========================

So the router does not take every net as dirty, and the fillers are not the cause. In the ECO trials legalization
moved no standing cell (the script now stops if one moves), so only the nets of the new buffers had lost their
wires. The layer range (the flow sets it in its own global-route step, and detailed routing reads it from there,
since ``-bottom_routing_layer`` is refused with DRT-0509) and the routing abstract made no difference. The cause was
not found. The ECO now clears the wires of every signal net after its incremental global route and routes all of
them from their guides, which is a whole detailed route. In the last trial the first pass ended with 13,425 violations
(the flow's own route of the balanced top: 12,878), and the second pass stood at 7,931 at 40% when it was stopped, to
leave memory for the trunk pass's route (the two routes held 41 of the machine's 47 GB). The ECO has not finished on
any top.
