Top: the first whole sign-off run with DRC and LVS, and the clock leaves balanced
===================================================================================

This record has two parts. The first is the whole sign-off run of the routed top of the earlier pass (run record "Top:
spine traffic, global routing over the tiles, and the tile's clock gate"), now with DRC and LVS, and the project's own
checks on the same top. The second is the next pass of the top, on the routed tile's views, with the clock leaves
balanced (a move of the spine stages into their channels was tried there and taken out).

Whole sign-off run of the routed top
------------------------------------

The routed top of the earlier pass (flow of commit ``d40e0d5``, laid out on the early tile views) was copied aside
with its GDS and synthesized netlist, so that the next pass could run in the build folder, and judged there::

    signoff run signoff/vue_top.toml -j 8 -D top_odb=COPY/6_final.odb -D top_gds=COPY/6_final.gds \
        -D top_synth=COPY/1_2_yosys.v --out COPY/signoff --record

``signoff/vue_top.toml`` takes the GDS and the netlist as variables for this (``top_gds``, ``top_synth``), and sets
``patience = 4``. The run took 68 minutes on 8 threads, most of it in DRC::

    FAIL  drc          3 of 4 items passed, 4097 s
            fail pending/*: nothing fails under the pending row vue_top:drc: remove the row
            note: the deck ran on 264 of the die's 1320 windows; --seed draws others
            note: 248703 markers lie in 16 rules that stock blocks break too, and are not judged
    FAIL  lvs          7 of 8 items passed, 1359 s
            fail pending/*: nothing fails under the pending row vue_top:lvs: remove the row
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
            note: traced to their pins, and not checked inside: vue_tile
    SIGNOFF FAIL vue_top (not signed off): 22 passed; failed: drc, lvs, record; open: macros, routing, slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, faults

- DRC: 0 markers beyond the rules that stock blocks break (``drc_violations`` 0; 248,703 stock markers), on the 264
  windows that the command draws of the die's 1,320. LVS: 0 shorts, 0 of 38,765 nets open, 0 of 1,086 ports without
  their label, 0 n-wells without a tap. The SRAMs are black boxes, and each tile is traced to its pins; the tile's own
  run checked its inside. The rows ``vue_top:drc``, ``vue_top:lvs`` and ``vue_top:record`` failed only because they
  had nothing left to cover, and are gone.
- ``--record`` wrote the top's first 21 figures to ``runs/signoff.csv``.
- Power is 351.1 mW in the workload window at TT: the command now counts each tile with the 14.44 mW of its own run
  ("each vue_tile counts with the 14.44 mW of its own run"), 115.5 mW that the earlier run's 235.5 mW did not hold.
  Static IR at that power, fed only at the bump array: 1.919% (13.4 mV) on VDD at the SRAM
  ``g_tile[4].g_bank[1]`` and 1.784% (12.5 mV) on VSS, against 2%.
- Still open from the earlier run, unchanged: 2 M6 shorts at tile 5's west edge, setup -21.9 ps on ``scan_out[34]``,
  hold -93.0 ps at FF on 316 endpoints, 1,120 pins over the slew limit, port skew 180.5 ps, and the tile abstract that
  the top was laid out on.

Project checks on the same top
------------------------------

On the same copy, with the command's own netlists and parasitics of both levels:

- Flat timing (``make check-flat``), one sta session a mode and corner::

      FLAT FAIL func SS setup: worst -100.6 ps, TNS -228.8 ps, into the tiles -44.2 ps, out of the tiles 527.7 ps
      FLAT FAIL func FF hold: worst -114.4 ps, TNS -14910.4 ps, into the tiles 69.3 ps, out of the tiles -22.7 ps
      FLAT PASS shift SS setup: worst 435.1 ps, TNS 0.0 ps, into the tiles 8873.0 ps, out of the tiles 9087.0 ps
      FLAT FAIL shift FF hold: worst -94.3 ps, TNS -8508.7 ps, into the tiles 70.9 ps, out of the tiles -16.6 ps

  The worst setup path is the same output as at sign-off (``far_operand_q[24]`` to ``scan_out[34]``), -100.6 ps flat
  against -21.9 ps at sign-off; the cause of the difference was not looked into. The worst path into the tiles is a
  detoured spine net (``near_index_q[42]`` of spine 0 to tile 1), and hold out of the tiles misses by 22.7 ps flat.
- Cell counts (``make check-cells``)::

      vue_tile         27238        28747        30627        81000      93.6       6.4       0.0
      vue_top          28084        33474       219835        45000      98.4       1.6       0.0
      CELLS PASS: SLVT at most 32.0% and final cells within bounds at both levels

- Scan shift simulation of the final netlists (``make scan-top``, the routed top's database and the routed tile's
  netlist)::

      SCAN TB PASS
      SCAN PASS vue_top: 36 chains of 1432,1433,...,1745,1749,1749,230 flops, all 51313 scan flops on exactly one chain

- IR maps (``make check-ir-map``) at 1.25 times the workload's power, fed only at the bump array::

      SRAMs: 214.6 mW, their Liberty's power in the sign-off run plus 2.0 mW each
      total 438.8 mW at 1.25 times the workload's power
      VDD worst drop 16.78 mV, 2.40% of 0.70 V, limit 2.50%, at g_tile[4].g_bank[1].u_bank_ram.u_sram (240.5920, 205.5360)
      VSS worst drop 15.60 mV, 2.23% of 0.70 V, limit 2.50%, at g_tile[7].g_bank[1].u_bank_ram.u_sram (402.9700, 55.7760)
      IR PASS: both rails within the limit, at 1.25 times the workload's power, limit 2.50% of 0.70 V per rail

  The first run of the script on this top gave each SRAM only the specification's 2.0 mW and read 250.6 mW in all
  (1.37% and 1.44%), where the sign-off power check adds to that figure the 4.7 mW that the SRAM's Liberty gives. The
  script now does the same, and fails where an SRAM has no power in the sign-off report.

  .. image:: ir_top_routed_vdd.png
     :width: 440
  .. image:: ir_top_routed_vss.png
     :width: 440

  The worst drop on each rail is at an SRAM column (green), farthest from the bumps that the tiles' straps leave.

Why the top's clock arrivals spread
-----------------------------------

The port-skew and hold misses come from the top's register tree. Arrivals at its registers, read from the sign-off
parasitics of the routed top at SS, by place (vertex-port registers, 40 um bins)::

    (0, 0)     121 registers  678.2 to 744.8 ps
    (200, 0)   520 registers  486.6 to 511.4 ps
    (400, 80)  102 registers  597.2 to 639.6 ps

A clock path to the south-west corner shows the cause: the H-tree's branch points fall over the tiles and are moved
off them, so a level-6 buffer at (117, 88) drives a repair buffer at (48.9, 64.3) that feeds nine leaf buffers from
x 23 to 46, and the level-2 buffer ``clkbuf_2_0_0`` drives 38 fF with 200 ps of slew at its load::

     1   38.0   67.7   32.1  294.5 ^ clkbuf_2_0_0_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
               201.5   66.0  360.5 ^ clkbuf_2_0_1_core_clk_regs/A (BUFx8_ASAP7_75t_L)

On placement parasitics after the tree the leaves already spread over 115 ps. Routing then moved the middle and east
of the die 70 to 100 ps earlier than that estimate and left the south-west where it was, since the long branches run
on M6 and M7 at about 12 ohm/um where the estimate takes M5 at 19. Hold repair on the estimate put its buffers where
the routed skew no longer needed them and missed the paths that it made, such as the scan link from spine 0 to
``u_vertex_port.request_valid`` (launch clock 462 ps, capture 655 ps, hold -85.7 ps at SS).

A hold ECO on the routed database, not in the flow
--------------------------------------------------

A scripted ECO stage was tried on a copy of the routed top: extract the routed database, read the parasitics for each
corner, repair hold on them with every standing cell locked, legalize the new buffers, destroy the wires of the nets
on them, route those nets globally (``global_route -start_incremental`` and ``-end_incremental``) and run
``detailed_route``. Hold repair itself worked (1,020 endpoints, from -107.7 ps to +10.0 ps with its 10 ps margin,
1,154 buffers)::

    [INFO RSZ-0046] Found 1020 endpoints with hold violations.
        final |       6 |     205 |            0 |    +0.2% |  10.030 |   0.000 | g_tile[3].g_bank[0]...
    [INFO FLW-0934] ECO: 1154 buffers added, 2294 nets to route again.

but detailed routing then treated the whole top as new work::

    Completing 20% with 272085 violations.
    elapsed time = 00:13:02, memory = 17679.98 (MB).
    Completing 30% with 581716 violations.
    elapsed time = 00:17:29, memory = 20279.65 (MB).

and was stopped. The stage is not in the flow; hold is instead repaired on global-route parasitics before detailed
routing (next section). The cause was not found: the routed database of the copy had no global-route guides for the
nets that the ECO left alone, which may be why the router took them up again.

The next pass: routed tile views and balanced clock leaves
----------------------------------------------------------

This pass starts from the floorplan on the routed tile's views (``make top-tile-views``: its LEF, one Liberty per
corner, netlist and GDS), with the synthesized netlist of the earlier pass. It ran in a second build folder beside
the first, from a checkout of the same scripts: placement and the tree as in commit ``b90a93b`` (the tree stage ran
before that commit moved ``tile_insertion`` into the library without a change of behaviour, and the build's checksum
of the tree scripts was renewed by hand rather than running the stage again), global and detailed routing and the
GDS by the flow of commit ``0dfa079``.

Spine stages in their channels (trial, taken out)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of this pass moved each spine register and its QN cell into its spine channel after global placement
(``FLW-0929``, 1,376 registers). Its global route was at extra iteration 18 of 30 after 80 minutes, where the same
design without the move needs 26 iterations in about 25 minutes, and was stopped; the move is not in the flow. The
spine nets of spine 0's near stage still detour from the middle strip.

Leaf balance after the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/lib/clock_balance.tcl`` measures the mean arrival at the registers of each leaf buffer at SS and puts a chain
of BUFx2 ahead of each leaf that is early, up to the latest leaf less 5 ps, in passes with the delay a stage measured
from the last pass (about 17 to 19 ps). A net that also feeds other tree buffers is not a leaf; the tree builder's
dummy loads, BUFx8 cells that drive nothing, don't count (the first version took them for tree buffers and balanced
only 315 of 499 leaves). In the tree stage, on placement parasitics::

    [INFO FLW-0930] Leaf balance, pass 1: 505 leaves, 5243 registers, mean 549.8 ps, leaves from 518.6 to 612.8 ps (target 607.8); 20.0 ps a stage, 1494 buffers added, 0 removed.
    [INFO FLW-0930] Leaf balance, pass 4: 505 leaves, 5243 registers, mean 612.3 ps, leaves from 602.8 to 621.4 ps (target 607.8); 18.2 ps a stage, 0 buffers added, 0 removed.
    [INFO FLW-0931] Leaf balance: mean 549.8 to 612.3 ps, leaf spread 94.2 to 18.6 ps, 1844 buffers.
    post_cts.tcl: tile clock pins aim at 401.4 ps (insertion 214.5 ps)
    post_cts.tcl: g_tile\[0\].u_tile clock pin 402.4 ps ... g_tile\[4\].u_tile clock pin 399.7 ps
    [INFO RSZ-0032] Inserted 2147 hold buffers.

The tile clock pins aim at the register mean less the tile's insertion delay, the middle of the early and late clock
tree paths in the tile's slow Liberty (195.8 and 233.2 ps). The tree stage met setup (+1.8 ps) and hold (+9.8 ps, with
the 10 ps margin) on placement parasitics in the run with the spine move; hold repair took 2,147 buffers here.

Leaf balance on global-route parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing (0 overflow, 26 extra iterations) showed the leaves 160 ps apart again, and the balance in
``post_global_route.tcl`` brought them to 24 ps::

    [INFO FLW-0930] Leaf balance, pass 1: 505 leaves, 5243 registers, mean 649.8 ps, leaves from 610.4 to 770.5 ps (target 765.5); 20.0 ps a stage, 2927 buffers added, 0 removed.
    [INFO FLW-0932] Leaf balance on global-route parasitics: mean 649.8 to 769.5 ps, leaf spread 160.1 to 24.0 ps, 3210 buffers.
    [INFO FLW-0933] Tile clock pins aim at 555.0 ps: 70 buffers added.
    [INFO FLW-0935] SRAM clock pins aim at 669.5 ps: 242 buffers added.

Two orders of the incremental route failed before this one ran through:

- edits first, then ``global_route -start_incremental`` and ``detailed_placement``, as the stock flow does for its
  repairs: detailed placement crashed (signal 11 in ``grt::GlobalRouter::addDirtyNet``) on the chain buffers' nets;
- chains inside ``-start_incremental`` routed, but ``repair_timing -hold`` then stopped with ``EST-0104``
  (inconsistent parasitics state), inside the incremental route and again after ``-end_incremental``.

So the chains are added inside the incremental route, and hold is not repaired at this stage.

Timing at global route, on global-route parasitics (``make top-timing``, setup at SS and hold at FF, flow SDC with
``scan_en`` free)::

    worst slack max -215.8
    worst slack min -100.9
    tns max -40362.7

The worst setup paths run from ``scan_en`` into the fabric registers (``u_ahb_regs``, ``u_cdc``): the flow's SDC times
``scan_en`` against the core clock's mean arrival, which the balance moved from 612 to 770 ps, while the fabric
registers are clocked at about 100 ps. Sign-off holds ``scan_en`` constant in function and times it at 10 ns in shift,
so these paths are the flow's own. The worst hold paths are the SRAM inputs at FF, from
``g_tile[5].g_bank[0].u_bank_ram.vertex_owns_q`` (-65.7 ps against the SRAM's 50 ps hold): the SRAM clock pins follow
the mean less 100 ps at SS, and at FF that advance no longer covers their hold. Detailed routing started from this
database (12 threads, at most 20 iterations).

Detailed routing and a sign-off run of the balanced top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing (12 threads, at most 20 iterations) took 58 minutes and ended clean, with the routed tile's own
abstract in place (the earlier pass kept 2 M6 shorts at tile 5 for 54 iterations)::

    [INFO DRT-0199]   Number of violations = 12878.
    [INFO DRT-0199]   Number of violations = 1255.
    [INFO DRT-0199]   Number of violations = 645.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

.. image:: vue_top_balanced_routed.png
   :width: 700

A sign-off run of the layout and timing checks alone (``--only`` without drc and the RTL-level checks; 13 threads)
began at the end of this session. What it had reported when the session's records were written::

    OPEN  electrical   1 of 13 items passed
        fail slew/func/SS: 1203 pins over; worst g_tile[1].u_tile/upd_index[46] 1.683 ns (at most 0.32)
        fail capacitance/func/SS: 12 pins over; worst u_distributor.g_spine[1].u_spine.near_index_q[55]$_DFF_P_/QN 56.77 fF (at most 46.08)
    OPEN  slack        28 of 36 items passed
        fail setup/func/SS: -0.053753 ns (at least 0), vtx_out_ready to u_vertex_port.u_drain_buffer.g_group[0].slice_data[12]$_DFFE_PP_/D; 50 of 20418 endpoints miss
        fail output_setup/func/SS: -0.090026 ns (at least 0), g_tile[2].u_tile/scan_out[3] to scan_out[11]; 3 of 330 endpoints miss
        fail hold/func/SS: -0.13066 ns (at least 0), g_tile[5].g_bank[0].u_bank_ram.vertex_owns_q$_DFF_P_/QN to g_tile[5].g_bank[0].u_bank_ram.u_sram/ren_in; 203 of 20414 endpoints miss
        fail hold/func/FF: -0.088662 ns (at least 0), ... u_sram/ren_in; 397 of 20414 endpoints miss
    FAIL  macros       11 of 12 items passed
        fail pending/*: nothing fails under the pending row vue_top:macros: remove the row
    PASS  power        4 of 4 items passed
    PASS  lvs          7 of 7 items passed

The run then finished::

    PASS  ir           2 of 2 items passed, 979 s
    FAIL  routing      6 of 7 items passed, 1072 s
            fail pending/*: nothing fails under the pending row vue_top:routing: remove the row
    OPEN  clocks       13 of 16 items passed, 1153 s
            fail slew/func/TT: 221.77 ps (at most 60), g_tile[0].g_bank[1].u_bank_ram.vertex_owns_q$_DFF_P_/CLK; 3 of 5481 pins over
            fail port_skew/func/FF/core_clk: 0.070101 ns (at most 0.0588), u_vertex_port.request_data[64]$_DFF_P_/CLK at 0.4748, mean 0.4047; 30 of 1344 port registers over
    SIGNOFF FAIL vue_top (not signed off): 14 passed; failed: macros, routing; open: slack, clocks, electrical; not run:
    design, bench, coverage, mutants, gatesim, equiv, rtl, crossings, frozen, antenna, drc, rebuilt, goals, faults, record

Port skew at SS is 39.0 ps (at most 58.8; 180.5 ps on the earlier pass) with no register over, and 70.1 ps at FF
with 30 of 1,344 over. Power is 357.4 mW (clock 14.1 mW) and IR 1.976% on VDD (13.8 mV) and 1.797% on VSS, against
2%. Three clock pins break the 60 ps slew limit at TT (221.8 ps at ``g_tile[0].g_bank[1].u_bank_ram.vertex_owns_q``);
the cause was not looked into.

So the routed tile abstract ends the macros miss and the router's shorts, and the balanced tree meets the port-skew
limit at SS, but it did not improve slack: the SRAM inputs now miss hold by up to 130.7 ps at SS (the SRAM clock pins were moved to 100 ps before the new
mean at global route, and hold was not repaired after that move; the same path read -65.7 ps at FF at global route),
the input ``vtx_out_ready`` misses setup by 53.8 ps on 50 endpoints (+6.9 ps on the earlier pass; the cause was not
looked into), and the detoured spine nets still break the slew limit (1,203 pins). The pending rows still describe the
earlier pass's top, whose whole run stands; this top replaces it once a whole run of it is made.

The project's checks on the balanced top, as far as they had run when these records were written: cell counts pass
(38,927 final cells in the top, SLVT 1.4%); the IR maps pass at 1.25 times (446.8 mW) with VDD 2.47% and VSS 2.25%
against 2.5%, so the balance's clock buffers leave 0.03 points of margin on VDD; flat timing fails setup at SS by
115.7 ps, on a path into the tiles::

    FLAT FAIL func SS setup: worst -115.7 ps, TNS -3210.7 ps, into the tiles -115.7 ps, out of the tiles 410.1 ps

The other flat sessions and the scan shift simulation of this top had not finished and were stopped with the session.
