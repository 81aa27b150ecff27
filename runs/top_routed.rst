Top: scan chains, clock tree and routing
========================================

This pass took the top from the RTL with the registered drain output and one reset and operation register a tile
(the change "Top RTL: registered drain output, one reset and one operation register a tile") to a routed database.
The top runs from its own copy of the tile views in ``build/vue_top/tile_views`` (the abstract of the placed tile and
the Liberty views written from its clock tree database). Every timing figure below rests on those views, on the
typical-only SRAM model and on estimated parasitics unless it says otherwise, so it is an estimate.

Constraints
-----------

The worst setup paths of the first pass ran from the ``scan_in`` ports into the tiles' ``scan_in`` pins in function.
The tile's Liberty keeps that setup arc because the same view times shift. We first cut setup on these paths with a
false path. The crossing check then took the ports as asynchronous inputs, since nothing timed them against a clock::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31] (asynchronous) to g_tile[7].u_tile.scan_in[3] (core_clk)

``func.sdc`` now gives these paths two cycles for setup and keeps hold on the launch edge, with the reason above the
exception. The flow ran with the false path, and the paths meet either way.

The proof is ``tests/scan/func_isolation.py`` (``make top-func-isolation``). It reads the tile's netlist and the
``next_state`` of every scan flop in the kit's Liberty, and checks that each ``scan_in`` bit reaches, through buffers,
only SI pins of scan flops whose SE comes from ``scan_en`` through buffers, and that each of those flops ignores SI while
SE is 0. On the tile's clock tree netlist::

    ISOLATION PASS vue_tile: every scan_in bit reaches only the SI pins of 4 scan flops, whose SE comes from scan_en and whose next state ignores SI while SE is 0

``make top-func-isolation-fault`` runs it on two bad copies, and both fail::

    ISOLATION FAULT \u_lane_input.g_lane[5].operand_q[30]$_DFF_P_ takes its scan enable from 1'b1, not from scan_en
    ISOLATION FAIL vue_tile: 4 faults, 4 scan inputs reached
    ISOLATION FAULT scan_in[0] reaches _24726_ pin D (AND4x1_ASAP7_75t_SL)
    ISOLATION FAIL vue_tile: 1 faults, 4 scan inputs reached

We first wrote the check as a Yosys miter on the netlist with the kit's cell functions. It passed both bad copies,
because Yosys does not simplify the kit's scan flop function (``(!D * !SE) + (!D * !SI) + (SE * !SI)``) to ``!D`` with
SE at 0, and its handling of the kit's flops and clock gates in the miter hid the difference. The structural check
replaced it.

The path from a tile's ``scan_out`` to the ``scan_out`` ports is not cut. The chain's last flop drives the port
directly, so in function the port does follow a register, and no proof exists for a false path there. These paths meet
the 0.59 ns budget at placement and after the tree.

The flow reads ``constraints/vue_top/flow.sdc``, which sources ``func.sdc`` and leaves ``scan_en`` and ``scan_mode``
free, so that port buffering and ``repair_design`` reach their nets and the shift paths get hold repair. A port under
case analysis is skipped by both, which had left 857 ps and 699 ps of slew on them. ``scan_en`` has an input delay of
0 at the mean arrival. ``scan_mode`` has none, because its path through the reset bypass to ``hreadyout`` exists in
neither mode and read -587 ps in the first placement of this pass.

Top scan chains
---------------

The top's own flops are swapped to SDFH after the floorplan (``scan_swap.tcl``, 4,809 flops). The eight synchronizer
first stages are put back on plain flops and stay off the chains, so that no first stage drives anything beside its
second stage. ``scan_stitch.tcl`` traces each flop's clock pin to its port and stitches the core flops into chains 32 to
34 in three horizontal bands and the fabric flops into chain 35.

After the tree, ``post_cts.tcl`` orders every chain again by leaf clock net with the tile flow's ``leaf_order``. Links
between flops on different leaf nets fell from 2,515 to 500, and the hold buffers after the tree from 6,474 in the
first pass to 2,023. Chains 33 and 34 hold the south band, and their last flops missed the 0.59 ns port budget in
function by up to 80 ps at ``scan_out[34]``. Each now ends on the chain 32 flop nearest its port, and each of
``scan_out[32]`` to ``scan_out[35]`` gets a buffer beside its port, which also removed 400 ps of slew on those ports.

=========== ======= =============== ======================================================
Chain       Flops   Clock           Ends at
=========== ======= =============== ======================================================
32          1,521   ``core_clk``    ``u_cdc.update_total[20]``
33          1,525   ``core_clk``    ``g_tile[7].g_bank[2].u_bank_ram.vertex_owns_q``
34          1,525   ``core_clk``    ``g_tile[7].g_bank[3].u_bank_ram.vertex_owns_q``
35          230     ``fabric_clk``  ``u_ahb_regs.errors[26]``
=========== ======= =============== ======================================================

``check_extra.tcl`` now follows chains 32 to 35 from port to port and the 32 tile chains through their tiles. On the
tree database::

    PASS scan flops: 4801 scan flops, 8 plain flops, 0 of them not synchronizer first stages
    PASS chain 35: 230 flops on fabric_clk, 0 on another clock, ends at scan_out[35]
    PASS chain coverage: 4801 of 4801 scan flops on the top's chains
    PASS tile chains: 32 chains through the tiles, faults at 0 ports

``make top-check-fault`` adds a fourth fault, one SI pin of the drain buffer left open, and the check names it::

    FAIL chain 34: 1163 flops on core_clk, 0 on another clock, ends at no port

Placement
---------

The placement of the new RTL met the target of -60 ps. Its worst path is the drain handshake, where ``vtx_out_ready``
(530 ps of its budget gone at the port) fans out to the group enables of the drain buffer::

    530.0  530.0 v input external delay
     65.5  595.5 v vtx_out_ready (in)
    187.0 1057.4 v place7354/Y (BUFx6f_ASAP7_75t_L)
                 1157.5   data arrival time
                 -40.0   slack (VIOLATED)

The drain output mux of the first pass (726 ps short) is gone with the registered output.

Clock tree
----------

Two faults of the tree caused most of the hold buffers of the first pass.

- Each SRAM column's eight clock pins (25 fF each) hung on the last buffer of its chain. At FF that net had 380 ps of
  slew and 170 ps of wire delay, which does not scale with the corner, so the SRAMs that run 100 ps ahead of the
  register mean at SS ran 85 ps behind it at FF. The SRAM inputs then missed hold by up to 98 ps
  (``g_tile[3].g_bank[3].u_bank_ram.u_sram/ren_in``, 1,425 endpoints). Each SRAM now has a BUFx12 of its own beside
  its pins. In a trial on the earlier placement, the SRAM inputs that missed hold fell from 1,425 to 4 (worst -1.1 ps).
- The shift links crossed leaf nets (above).

The SRAM branches are now fitted column by column after the first round, and land at 446 to 475 ps against a target of
465 ps at SS (100 ps ahead of the register mean of 565 ps). In the trial, the top's registers at the ports lay within
60 ps of the mean at both corners (``u_vertex_port.request_data`` from -47 to +59 ps at SS, up to +50 ps at FF). We did
not move them further, and their hold misses at the vertex port inputs (-95 ps before repair) are repaired with
buffers.

Repair after global routing ran on global-route parasitics, which reroutes each net it touches, and had reached 17,000
of 37,000 nets after 20 minutes. The tree stage now runs ``repair_design`` with 20% margins on slew and capacitance,
``pre_global_route.tcl`` runs it once more after setup repair has cloned buffers onto the ``scan_en`` tree, and repair
after global routing is skipped (``SKIP_INCREMENTAL_REPAIR``).

Global routing
--------------

Global routing ended with no overflow (802,390 um of wire on 37,328 nets, 10 minutes). Timed on its parasitics, the top
reads -199.3 ps of setup and -46.2 ps of hold, and 1,221 pins over the 320 ps slew limit, 789 of them tile inputs
(``upd_operand``, ``upd_index``) fed from the spines::

    Pin                                    Limit    Slew   Slack
    g_tile[1].u_tile/upd_operand[104]     320.00 1865.64 -1545.64 (VIOLATED)
    g_tile[0].u_tile/upd_operand[104]     320.00 1864.04 -1544.04 (VIOLATED)

The cause is the capacity of the spines. The net from ``place7968`` in the upper spine of pair 0 to the lower tiles'
``upd_operand[104]`` has about 180 um between its pins, and its route guide runs north on M3 into the north band, west
on M2 to the west strip, down on M7 and M5 to the south band, and back east on M4, about 540 um in all. The 12 um spine
has fewer vertical tracks on M3, M5 and M7 than the traffic between the rows needs, and the router spills the rest
around the tile rows. Placement parasitics see the short path, so repair at the tree stage does not buffer these nets.

Layer adjustments do not cure it. A trial global route of the same tree database with the tile's adjustments (M2 0.50,
M3 0.40, M4 to M6 0.20) and M7 at 0.05 read -186.0 ps of setup, -50.1 ps of hold and 1,336 pins over the slew limit,
902 of them tile inputs.

Results
-------

Slack after the tree is from placement parasitics, and at global route from the router's estimate, with no repair
after global routing. Area is the design area with the 40 macros (68,565 um2 of it).

============================== ================= ================= ================= =================
Top                            placed, first     placed, this      tree, first       tree, this
============================== ================= ================= ================= =================
WNS at SS (ps)                 -240.5            -40.0             -221.1            +1.2
TNS at SS (ns)                 -1.2              -1.0              -0.94             0.0
worst hold at FF (ps)          -69.9 (ideal)     -69.6 (ideal)     +7.6              +8.5
hold buffers                   none              none              6,474             2,023
cells, SLVT                    46,542, 0.9%      49,243, 0.9%      54,105, 1.0%      52,655, 1.1%
area (um2)                     72,895            73,119            73,575            73,511
============================== ================= ================= ================= =================

At global route the first pass read -156.2 ps of setup and -51.2 ps of hold after 100 rounds of hold repair. This pass
reads -199.3 ps and -46.2 ps with no repair, both with no overflow. Detailed routing (M2 to M7, 5 threads) ended its
first iteration with 10,492 violations after 42 minutes, mostly end-of-line keep-out and spacing on M2 and M3::

    [INFO DRT-0199]   Number of violations = 10492.
    Short                0      1    775     27    166      8     72     29    182     27    212      7     36
    eolKeepOut           0      0   2184      0    294      0    125      0     30      0     18      0      0

What failed or was not checked
------------------------------

- Detailed routing had not converged when this record was written. The first run was stopped at half of iteration 1
  (6,173 violations) when the session that started it ended, and a second run started again from the global-route
  database. The second run repeated iteration 0 exactly (10,492 violations) and ended iteration 1 with 1,165, about
  as the tile converged. So there is no routed database, no DRC count, no GDS and no whole sign-off run of the top. Antenna repair, fill and the
  GDS follow in ``make top-final``, and the top GDS will lack the tile's layout until the tile views are copied with
  ``make top-tile-views``.
- The spine nets that global routing detours (above) are not repaired. Repair on global-route parasitics is too slow at
  this size, and repair on placement parasitics does not see the detours. The misses will show in the sign-off's
  slack and electrical checks until the traffic between the rows has more vertical tracks (M7 over the tiles) or is
  buffered on the routed database.
- The scan shift simulation (``make scan-top``) on the tree database passed its simulation for all 36 chains
  (``SCAN TB PASS``, chains 32 to 35 of 1,521, 1,525, 1,525 and 230 flops, no mismatch) and failed in the chain trace,
  which counted the eight plain synchronizer first stages as flops without a scan input. It took 58 minutes. The
  trace now lets a first stage stay a plain flop, and a second run on the same tree database passed::

      SCAN TB PASS
      SCAN PASS vue_top: 36 chains of 1432,1433,...,1521,1525,1525,230 flops, all 50641 scan flops on exactly one chain
- The sign-off's logic checks on the tree database passed lock, design, size, structure and crossings (SIGNOFF
  PARTIAL), after the multicycle path above. ``scan_out[32]`` to ``scan_out[35]`` no longer read as constant outputs.
- All timing is on the tile's placed abstract and its Liberty views from the clock tree database, and on estimated
  parasitics. The typical SRAM view is derated for both corners.
- The signal slew at the ports and clock pins, and the clock-pin slew limit of the sign-off's clock check, were read
  only in the flow's own reports, not by the sign-off.

IR maps at 1.25 times the power
-------------------------------

``make check-ir-map`` was run on the top after global routing (``5_1_grt.odb``), fed only at the bump points of
``power_sources.toml``, with each tile at its own sign-off power (14.59 mW in the workload window, from the routed
tile's run), each SRAM at 2.0 mW and the top's own cells at the early estimate of 14 mW spread by area, all times 1.25::

    total 243.4 mW at 1.25 times the workload's power (estimated)
    VDD worst drop 5.60 mV, 0.80% of 0.70 V, limit 2.50%, at g_tile[0].g_bank[3].u_bank_ram.u_sram (37.0120, 125.3760)
    VSS worst drop 5.36 mV, 0.77% of 0.70 V, limit 2.50%, at g_tile[4].u_tile (81.7020, 214.8120)
    IR PASS: both rails within the limit, at 1.25 times estimated power, limit 2.50% of 0.70 V per rail

The figures are estimates, because the top's own power is not yet measured and the tile's crowded-workload power is
given to all eight tiles at once, which no workload reaches. The maps show M7, with the bumps as dots and the tiles and
SRAM columns outlined.

.. image:: ir_top_vdd.png
   :width: 440

.. image:: ir_top_vss.png
   :width: 440
