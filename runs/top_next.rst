Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
=========================================================================================================

The strips pass (run record "Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on
calibrated clock wires") met setup, and left 72 router violations at the tiles' sides, 89 slew pins, one long clock
leaf over the clock slew limit, hold at -7.6 ps on port paths, and tile registers 24 to 56 ps after the register mean.
This pass, the next pass, is the flow of commit ``9ba7f53`` from synthesis to global route at 8 threads (that part is
in the strips pass's record), then detailed route at 12 threads, the hold ECO of commit ``a5a1358`` at 12 threads, and
a whole run of the sign-off command with DRC and LVS.

Changes against the strips pass
-------------------------------

- M7 is blocked over 2 um inside each tile's west and east edges in global and detailed routing (0.6 um before).
- Slew repair at global route uses a 30% margin (10% before).
- ``scan_en`` into the fabric domain has one fabric period in the flow SDC only, so that its flow-only paths no
  longer hide the core clock's at global route.
- The hold ECO splits each clock leaf whose register loads span more than 60 um (``flow/vue_top/clock_split.tcl``),
  sets the clock's pad stages again on the extracted parasitics (``flow/vue_top/clock_rebalance.tcl``), repairs hold,
  routes again the nets of cells beside new ones, and retries its detailed route on DRT-1231. It knows cells by name:
  its first start stopped because a new pad stage took the id of a destroyed one and looked like a moved cell.

Detailed route
--------------

======================= ======== ===== ===== ===== ===== ===== =====
Iteration               0        1     2     3     4     5     6
======================= ======== ===== ===== ===== ===== ===== =====
violations              12,254   1,464 855   4     1     1     0
minutes                 22.7     24.5  6.2   2.7   0.1   0.1   0.5
======================= ======== ===== ===== ===== ===== ===== =====

The route ended with 0 violations in 57 minutes of routing (61 minutes for the stage) at 12 threads; the strips pass
took 121 minutes at 8 threads and kept 72. The stages' times add up to 122 minutes (synthesis to global route at 8
threads, the rest at 12; ``5_2_route`` 3,656 s, ``5_1_grt`` 1,359 s, ``3_3_place_gp`` 1,090 s, ``6_report`` 427 s).
Hold repair after the tree had found 915 endpoints and inserted 2,764 buffers (769 on the strips pass): its worst
endpoints were port inputs, ``vtx_in_data`` into ``u_vertex_port.request_data`` (-71.7 ps before repair) and the edge
inputs into ``u_edge_in``'s skid registers. Why the strips pass needed fewer was not traced; its log is gone. The
sign-off command's ``routing`` and ``lvs`` checks on this routed database (``--only drc,lvs,routing`` at 3 jobs,
beside the ECO) found nothing: both failed only because their pending rows had nothing left to hold.

Hold ECO
--------

``make top-eco TOP_THREADS=12`` (commit ``a5a1358``, before the stage had modes) ran on the routed database in 74
minutes, 56 of them in its detailed route. On the flow's SPEF and the flow SDC the top read setup +54.6 ps and hold
-15.5 ps before it. The stage:

- split 3 clock leaves (62.1, 76.4 and 85.1 um of register loads; the last is the east strip's leaf that broke the
  clock slew limit on the strips pass);
- took 10 pad stages off and added 2 (one to the west inner south and one to the west outer north tap); the tile pairs
  lost 1 to 3 stages each, since once routed their registers came 22 to 53 ps after the register mean at SS;
- repaired hold on 48 endpoints with 65 buffers, resized nothing, and moved no cell that stood before;
- routed again 678 nets: those of the 70 new cells, the 14 changed clock nets, and 525 nets of the cells beside new
  ones. The flow's router report named no net.

Its detailed route read 1,911, 156, 127 and 0 violations after iterations 0 to 3. Extracted again, the flow SDC read
setup +48.8 ps and hold +3.2 ps.

The balance's own report, before the route, read tiles 6 and 7 at -50.2 ps on the mean at SS: a removed pad stage
leaves the net in front of it without wire until it is routed, so that report reads early wherever a whole chain of
stages came off. Once routed, ``make top-clock-check`` on the ECO's database passes:

=================================== ================== ==================
Core clock (ps)                     SS                 FF
=================================== ================== ==================
registers, mean                     492.8              299.9
tap means, first to last            482.9 to 503.1     290.6 to 306.9
tile registers on the mean          -11.7 to +11.2     -1.9 to +7.3
SRAM clocks ahead of the mean       69.0 to 101.2      36.9 to 63.8
=================================== ================== ==================

The tap means are 20.2 ps apart at SS (limit 25 ps) and the tile registers within 15 ps of the mean (strips pass: 49.4
ps apart, tiles +24.3 to +56.2 ps).

Sign-off of the hold ECO's database
-----------------------------------

We ran the sign-off command whole, with ``--record``, at 10 jobs on the ECO's database and GDS. It was stopped after 41
minutes, with its DRC still running, once its routing check had shown what the ECO had broken (below), so it printed
no verdict and wrote no record. What it had finished:

=============== ==================================================================================================
Check           Result
=============== ==================================================================================================
slack           passes at every corner and in both modes: setup +44.0 ps at SS, hold +0.4 ps at FF, +4.6 ps at SS,
                +6.4 ps at TT (strips pass: hold -7.6 ps at FF); fails only because its pending row holds nothing
clocks          port skew passes; clock slew 75.5 ps at TT on 4 of 6,189 pins, the registers that the split left on
                the west outer north leaf ``clknet_4_14``, about 80 um from its buffer (strips pass: 79.5 ps on 5)
electrical      3 pins over the slew limit at SS (strips pass: 89): ``near_operand_q[185]`` of spine 0 at 838.4 ps,
                on a net that the detailed router took 387 um round the tiles where the global route had 214 um,
                170 um of it on M3, and two more on spine feed nets of about 190 um
routing         5 of 20 items pass: 24,369 M2 and 1,932 M3 minimum-area markers, 2,948 corner-spacing markers and a
                few end-of-line ones, all over the die, with the note that no wire has a patch
lvs             9 wires of the database missing from the GDS, at 3 nm wire ends at pins (below)
ir              passes: VDD 1.88%, VSS 1.80% at peak
every other     passes: lock, size, design, structure, parasitics, equiv, corners, placement, crossings, grid, bench
                (15 of 15), coverage, macros, gatesim (22 of 22), power, rtl, exceptions, constrained, sdc, mutants
=============== ==================================================================================================

Two faults of the ECO stage, both found here:

- ``eco.tcl`` extracted the routed database and then wrote it. The extraction drops the router's patch wires, and the
  written database held 400,774 RC segments where the flow's had none. Hence the routing check's minimum-area markers.
  The same database, read by the slew mode, made its route read 628,371 violations at 30% of the first iteration, and
  that run was stopped; a copy with the RC segments taken off still lacked the patches. The stage now writes the
  database before it extracts.
- The hold ECO's route left 10 wire ends of 3 nm at pins (for example ``( 118560 * ) ( 118557 * 0 )`` on M2, where a
  pin's access point lies 3 nm off the track), on nets that it routed again beside new cells. KLayout's DEF reader
  joins such a segment to the one before it, and the joined path ends without the extension that the database's wire
  has: the merge log warned of all 10, and the sign-off found 9 of them missing from the GDS. The flow's own route of
  the same pass has none. ``make top-gds-check`` now fails on such a warning; the fix of the route itself is open.

The hold ECO was started again at 12 threads (commit ``156fbe0``), in hold mode only and written as the variant's
``6_1_fill``, with the database written before its extraction, the new rule for far clock loads (registers more than
40 um from their leaf buffer get one of their own) and the slew split of nets over the limit on the flow's extraction.

Project checks on the hold ECO's database
-----------------------------------------

- Trunk check (``make top-clock-check``): ``CLOCK CHECK PASS`` (section Hold ECO).
- Cells (``make check-cells``): ``CELLS PASS``; the top's own 30,993 synthesized and 38,058 routed cells, 2.1% SLVT.
- GDS stream check: fails, 10 joined paths (above).
- Flat timing (``make check-flat`` on the stopped run's netlist and SPEF): setup passes at SS in function mode (+65.7
  ps; +457.4 ps into the tiles, +443.9 ps out of them) and in shift mode (+630.8 ps). Hold fails at FF: -5.0 ps in
  function mode (TNS -9.4 ps) and -3.0 ps in shift mode, both on ``vtx_in_data`` into ``u_vertex_port.request_data``,
  which the top alone reads at +0.4 ps; +34.8 ps into the tiles and +20.6 ps out of them.
- IR report at 1.25 times peak power (``make ir-report`` on the stopped run's power report): ``IR REPORT PASS``, VDD
  0.213% + 2.354% = 2.567% and VSS 0.231% + 2.245% = 2.476% against 3%.
- Scan shift (``make scan-top`` on the ECO's database and the routed tile's netlist): ``SCAN PASS vue_top`` through all
  36 chains, 52,021 scan flops each on exactly one chain.

The hold ECO run again
----------------------

The stage ran again on the flow's routed database at 12 threads (commit ``db0e217``, hold mode, written as the
variant's ``6_1_fill``; the make target's slew mode was not run after it). It gave 8 leaves' far registers 13 buffers
of their own and took 1 leaf buffer off, took 10 pad stages off and added 2 as before, split the 3 nets over the slew
limit on the flow's extraction (387.1, 194.8 and 188.8 um routed), and repaired hold on 45 endpoints with 62 buffers:
80 cells added, 806 nets routed again (634 beside new cells). Its detailed route read 2,172, 185, 150, 1 and 0
violations after iterations 0 to 4, in 47 minutes. Extracted again, the flow SDC read setup +47.3 ps and hold +4.0
ps. The database was written before the extraction, the GDS is 118.8 MB as the flow's own (114.3 MB on the first run,
without patch wires), and ``make top-gds-check`` passes: no joined path in its merge log. Cells: ``CELLS PASS``, 38,067
routed, 2.1% SLVT.

``make top-clock-check`` fails on this database: tiles 6 and 7 come 19.0 ps before the register mean at SS (limit 15
ps; -11.7 ps on the first run, with the same plan of stages), while the tap means are 20.2 ps apart and every other
item passes. The plan took all 3 stages off the east row pair, which it had read 53.6 ps late; the stage delays that it
counts (22.4 ps at SS, 13.5 ps at FF for each BUFx12) are fixed figures, and the routed result came 25 to 33 ps
earlier than the plan's figure. Measuring each chain's own delay on the extraction before taking stages off is the
next step.

Sign-off checks on the second hold ECO
--------------------------------------

We ran the sign-off command (commit ``2f61d68``) with ``--only routing,lvs,electrical,clocks,slack`` at 14 jobs on the
second database and its GDS (15 minutes). Slack passed all 36 items, and routing (6 of 7), LVS (7 of 8), clocks (16 of 17) and
electrical (13 of 14) failed only their pending item, since their pending rows had nothing left to hold; those rows
are now removed::

    figures: wire_length_um=7.0213e+05 period_ns=1.176 setup_slack_ns=0.046349 hold_slack_ns=0.001325
    SIGNOFF FAIL vue_top (not signed off): 1 passed; failed: routing, lvs, clocks, electrical; not run: ...

======================= ======================== ======================== ========================
Worst slack (ps)        SS                       TT                       FF
======================= ======================== ======================== ========================
setup, function         +46.3                    +122.4                   +172.6
hold, function          +10.6                    +5.6                     +1.3
setup, shift            +618.9                   +759.0                   +840.8
hold, shift             +10.6                    +5.6                     +1.3
======================= ======================== ======================== ========================

The DRC deck was then started on the same GDS on its own (``--only drc`` at 14 jobs). It was still cutting the GDS into
its windows (234 written in the first 9 minutes) when this record was written, and no DRC figure of this database is
given.

Flat timing on the second hold ECO (``make check-flat`` on the ``--only`` run's netlist, with the ECO's own extraction
of the same database in place of the sign-off's SPEF, which that run did not write): hold at FF fails, -7.3 ps in
function mode (TNS -40.7 ps) and -3.4 ps in shift mode, on ``vtx_in_data[166]`` into ``request_data[166]``, +38.8 ps
into the tiles and +20.6 ps out of them.

The hold ECO a third time: measured balance, tile views without their driving cell, hold at FF alone
-----------------------------------------------------------------------------------------------------

Three faults were found on the second hold ECO's database before the stage ran again, each by reading the paths:

- The balance's fixed stage delays. Measured on the flow's extraction, taking stages off a chain gains the clock's
  arrival at its buffer less that at the farthest stage taken off: 22.1, 45.4 and 84.8 ps at SS for one, two and three
  stages of the east row pair (13.3, 27.4 and 51.3 ps at FF), where the plan had counted 22.4 ps a stage. The farthest
  stage takes the long wire from the trunk, and without it the pair's buffer took 16 ps more at SS (41.3 ps for 25.1).
  Since commit ``ecb2afd`` the balance counts the measured gains, keeps the farthest stage, and then gives each tile
  pair's buffer and the stage in front of it the pair of sizes (BUFx8 to BUFx24) whose timed misses at SS and FF are
  least.
- The tile's timing views carried the clock port's driving cell. Flat timing of the second ECO at FF (the top's SPEF
  read first, so that OpenSTA joins each net across a tile's edge; read after the tiles' it left those nets without
  wire) put the tiles' registers at 287.4 to 294.1 ps, where the top's clock report, which adds the tile Liberty's
  insertion to the pin's arrival, read 296.5 to 303.3 ps. The tile alone, timed from the views SDC, showed the cause:
  its clock port had a BUFx2 of 11.5 ps and 23 ps slew, since the views SDC's ``set_drive 0`` did not take off the
  ports' ``set_driving_cell``. Written from an SDC with no driving cell (commit ``8ab366c``), the views' clock tree
  paths (midpoint of least and greatest) fell from 214.5 to 185.1 ps at SS, from 157.4 to 138.4 ps at TT and from
  125.1 to 112.0 ps at FF. The flat check's reference register had lain 8 ps before the top's for the same reason.
- A session with SS and FF both loaded picks another port reference register. The SDC counts port delays from the
  register nearest the mean clock arrival at every corner loaded: with both corners the flow picked
  ``u_edge_in.head_index[60]`` (294.6 ps at FF, early), a session of FF alone ``g_slice[4].u_slice.return_data[14]``
  (280.9 ps), 13.7 ps before it (found after the third run's sign-off, below).

A first start of the third run, with the old views, was stopped in its detailed route once the views were found wrong.
The stage then ran at 12 threads on the flow's routed database with the new views (commits ``ecb2afd`` to ``871e831``):

- Hold mode: 13 buffers for far clock registers and 1 leaf buffer off, as before; 5 pad stages off and 1 added (10 and
  2 on the second run); the four tile pairs sized to BUFx8 and BUFx10, BUFx8 and BUFx12, BUFx12f and BUFx10, BUFx12f
  and BUFx12f, for planned misses of +1.7/-0.4, +4.6/-6.6, +2.6/-3.3 and +8.4/-9.3 ps (SS/FF); 3 detoured nets split;
  hold repaired to 10 ps on 84 endpoints with 92 buffers; 109 cells added, 7 resized, 1,388 nets routed again. Its
  detailed route read 3,186, 297, 180, 4 and 0 violations.
- Slew mode, on the hold mode's extraction: 11 pins over the 320 ps limit at SS, by up to 2.1 ps. One net of one load
  (net9507, 213.5 um routed) was split; the other, net9230 of 10 loads, is not split, and its driver took the SLVT
  cell of its function and footprint (BUFx10, commit ``871e831``). Its detailed route read 222, 55, 55, 6, 6 and 0
  violations (the router works over the whole die after any change: about 40 minutes at 12 threads for 2 nets).

Checks on the third run's database: ``make top-gds-check`` passes (no joined path); ``make check-cells``: CELLS PASS,
38,102 routed cells, 2.1% SLVT; ``make top-clock-check``: CLOCK CHECK PASS:

=================================== ================== ==================
Core clock (ps)                     SS                 FF
=================================== ================== ==================
tap means, spread                   20.6               16.6
tile registers on the mean          -9.0 to -2.0       +0.0 to +8.9
SRAM clocks ahead of the mean       67.2 or more       36.0 or more
=================================== ================== ==================

``make scan-top`` on this database and the routed tile's netlist: ``SCAN PASS vue_top`` through all 36 chains,
52,021 scan flops (6,181 of the top's own and 5,730 in each tile), each on exactly one chain.

``make check-flat`` on the sign-off run's netlist and SPEF (below): FLAT PASS in every session, function mode setup
+41.6 ps at SS (+480.5 ps into the tiles, +416.9 ps out of them) and hold +5.5 ps at FF (+28.0 and +32.7 ps), shift
mode setup +625.3 ps and hold +0.2 ps at FF.

We ran the sign-off command whole, with ``--record``, at 13 jobs on this database (52 minutes, 31 of them in DRC)::

    figures: ... cell_area_um2=5172.7 wire_length_um=7.0229e+05 power_mw=351.51 period_ns=1.176
             setup_slack_ns=0.046515 hold_slack_ns=-7.4e-05 timed_endpoints=44306 ...
    SIGNOFF FAIL vue_top (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, antenna,
    rebuilt, faults, record

======================= ======================== ======================== ========================
Worst slack (ps)        SS                       TT                       FF
======================= ======================== ======================== ========================
setup, function         +46.5                    +122.9                   +172.4
hold, function          +7.6                     +4.1                     -0.07
setup, shift            +622.2                   +762.2                   +843.1
hold, shift             +7.6                     +4.1                     -0.07
======================= ======================== ======================== ========================

- DRC fails only its pending item: nothing fails under the row ``vue_top:drc``. The deck ran on 264 of the die's 1,320
  windows (the command's own draw), and 252,887 markers lie in 16 rules that stock blocks break too, which it does not
  judge.
- Slack fails on one endpoint at FF in both modes: ``vtx_in_data[166]`` into ``u_vertex_port.request_data[166]``,
  -0.074 ps, which the ECO's session of both corners read at +14.5 ps (the third fault above).
- Every other check passes: LVS (the GDS traced to the database's nets), routing, electrical (worst slew 319.3 ps at
  SS against 320), clocks (port skew 23.3 ps at SS against 58.8, clock slew 44.7 ps at TT against 60), IR (VDD 1.88%,
  VSS 1.80% at peak against 2%), lock, size, design, structure, placement, crossings, equiv, parasitics, corners,
  coverage, grid, macros, bench (15 of 15), gatesim (22 of 22), rtl, power (351.5 mW), constrained, exceptions, sdc,
  mutants, levels and goals.

The IR report of both levels on this database (``make ir-report`` on the whole run's power report): ``IR REPORT
PASS``, VDD 0.213% + 2.354% = 2.567% and VSS 0.231% + 2.245% = 2.476% against 3%, at 439.4 mW for the top at 1.25
times the workload's power.

The ECO's fast mode on the third run's database
-----------------------------------------------

Fast mode (commit ``b0f3195``) repairs hold once more in a session with the fast corner alone loaded, where the SDC
picks the port reference register that the sign-off's FF session picks. The make target now runs hold, slew and fast
mode in turn. It ran here on the slew mode's result of the third run, at 14 threads (the make target's default is 12):
the session read hold +0.8 ps at FF on ``request_data[166]`` before it (the sign-off -0.074 ps), repaired 3 endpoints
under its 5 ps margin with 3 buffers, and routed again 49 nets (43 of cells beside the new ones). Its detailed route
read 312, 61, 56, 1, 1 and 0 violations (about 40 minutes), and the session read hold +6.4 ps after it. The GDS
check passes, ``make check-cells`` reads 38,105 routed cells and 2.1% SLVT, and ``make top-clock-check`` passes (tap
means 20.5 ps apart at SS, tiles -8.5 to -1.6 ps on the register mean at SS and +0.4 to +9.3 ps at FF, SRAM clocks at
least 66.8 ps ahead at SS and 35.7 ps at FF).

``make check-flat`` on the run's netlist and SPEF below: FLAT PASS in every session, setup +41.5 ps at SS in function
mode (+480.4 ps into the tiles, +416.9 ps out of them) and +625.7 ps in shift mode, hold +5.5 ps at FF in both modes
(+28.0 ps into the tiles, +32.8 to +33.2 ps out of them).

We ran the sign-off command whole, with ``--record``, at 14 jobs on this database (commit ``de6a0e5``; 45 minutes, 20
of them in DRC)::

    figures: ... cell_area_um2=5173 wire_length_um=7.023e+05 power_mw=351.51 period_ns=1.176
             setup_slack_ns=0.046009 hold_slack_ns=0.004506 timed_endpoints=44306 ...
    SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================= ======================== ======================== ========================
Worst slack (ps)        SS                       TT                       FF
======================= ======================== ======================== ========================
setup, function         +46.0                    +123.4                   +172.1
hold, function          +8.5                     +7.8                     +4.5
setup, shift            +621.7                   +762.8                   +842.8
hold, shift             +8.5                     +7.8                     +4.5
======================= ======================== ======================== ========================

Every check passes. DRC ran on the command's draw of 264 of the die's 1,320 windows, and 252,885 markers lie in the 16
rules that it does not judge, as on the run before. Port skew 23.7 ps at SS (limit 58.8), clock slew 44.7 ps at TT
(limit 60), worst slew 319.3 ps at SS (limit 320), static IR VDD 1.88% and VSS 1.80% at peak (limit 2%). The worst hold
endpoint is now ``vtx_in_data[143]`` into ``request_data[143]``. The database was built stage by stage in this
checkout (README, Status), so this run is not a release run.

.. image:: vue_top_next_routed.png
   :width: 600

The IR report of both levels on this database (``make ir-report`` on the run's power report): ``IR REPORT PASS``,
VDD 0.213% + 2.354% = 2.567% and VSS 0.231% + 2.245% = 2.476% against 3%, as before fast mode.

Worst paths of the final top
----------------------------

From the sign-off run's reports on the final database (commit ``de6a0e5``; ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of its output), in ns, shortened to the stages that set the slack.

Setup at SS, function mode, +46.0 ps, a port path that the ``scan_in`` budget of 590 ps sets::

    Startpoint: scan_in[34] (input port clocked by core_clk)
    Endpoint: u_vertex_port.u_drain_skid.out_data[2]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by core_clk)
      0.5213 ^ u_vertex_port.u_drain_buffer.entry[1004]$_DFFE_PP_/CLK   reference pin, trunk east_outer_south tap
      0.5900   1.1113 v input external delay
      0.0355   1.1468 v scan_in[34] (in)
      0.0497   1.1965 v wire10955/Y (BUFx12_ASAP7_75t_L)
      0.1293   1.3258 v wire11352/Y (BUFx16f_ASAP7_75t_L)      from the north scan pins down to the drain buffer
      0.1130   1.4929 v wire11350/Y (BUFx16f_ASAP7_75t_L)
      0.0310   1.5240 v u_vertex_port.u_drain_skid.out_data[2]$_DFFE_PP_/SI
               1.6318 ^ .../CLK, trunk west_outer_south tap; uncertainty -0.0353, setup -0.0265
               1.5700   data required time
                                        0.0460   slack (MET)

Hold at FF, function mode, +4.5 ps, a port path with its minimum delay of 0::

    Startpoint: vtx_in_data[143] (input port clocked by core_clk)
    Endpoint: u_vertex_port.request_data[143]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      0.2789 ^ u_vertex_port.g_slice[5].u_slice.return_data[26]$_DFF_P_/CLK   reference pin, east_outer_south tap
      0.0000   0.2789 v input external delay
      0.0369   0.3158 v vtx_in_data[143] (in)
      0.0235   0.3394 v input508/Y (BUFx2_ASAP7_75t_L)
      0.0000   0.3394 v u_vertex_port.request_data[143]$_DFF_P_/D
               0.3217 ^ .../CLK, east_inner_south tap (two pad stages); uncertainty +0.0080, hold +0.0052
               0.3349   data required time
                                        0.0045   slack (MET)

The setup path crosses from the north edge's scan pins to the vertex port's drain buffer at the south edge through
three wire buffers (0.37 ns), and its capture register, on the west outer tap, is clocked 65.5 ps before the reference
register on the east outer tap at SS. The hold path is the vertex port's input buffer alone, captured 42.8 ps after the
reference register at FF. Both stand on port budgets counted from a reference register (interface specification,
section Port budgets), so the chip's own timing of the ports decides their margin.
