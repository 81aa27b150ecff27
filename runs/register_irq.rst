Register block: irq in the fabric reset
=======================================

The mend of ``hreadyout`` in the fabric reset (run record "Register block mend: DONE after START and hreadyout in the
fabric reset") left one path from the reset's first two fabric edges to a port. ``vue_ahb_regs`` acts on the
synchronized fabric reset, which follows ``fabric_rst_n`` by two fabric edges, and only the START and the bus response
saw the pin. In those two edges a CTRL write cut by the pin still completed, and a snapshot still set DONE, and the
``irq`` flop (``irq_enable && flag_done``) followed either one for a cycle before the synchronized reset cleared them.
So ``irq`` rose at the second edge of the reset and fell at the third, against the interface specification (Fabric
reset), which wants ``irq`` low in the reset and drops events that had not crossed.

Fix
---

- The input of the ``irq`` flop is gated by the pin, with the ``scan_mode`` override that the other pin gates have
  (commit ``d9b1134``). Every other register behaves as before, and the synchronized reset still undoes a cut write or
  a late event two edges later, where no port sees it.
- The interface specification now says that ``irq`` is low from the first ``fabric_clk`` edge after ``fabric_rst_n``
  falls. The pin's crossing entry in the top's sign-off configuration lists the ``irq`` flop with its reason, and the
  reset section of both SDC modes says which registers the pin reaches under its 1,176 ps bound. A fall closer than
  that to an edge can leave ``irq`` at its value, or metastable, for that edge, which the integration notes state.

Tests
-----

The top bench's ``reset_irq`` test, written from the specification apart from the RTL change, shares the
``reset_fabric`` run (``+test=reset_fabric,reset_irq``), so the bench keeps its 12 runs. It cuts a CTRL write that sets
IRQ_EN while DONE and INDEX_ERR are set (STATUS 0x500) 0.2, 0.7 and 1.2 ns into its data phase, and asserts
``fabric_rst_n`` in each of the first 12 fabric cycles after the last drain beat with IRQ_EN set, half-way through the
cycle. DONE reaches the register 5 to 9 fabric cycles after the last drain beat, depending on the clock phases, so
cycles 4 to 9 are run again at a quarter and three quarters of the cycle. The pin is held for the minimum 8 fabric
cycles. The bench's ``irq`` monitor now wants ``irq`` low from the first fabric edge after the pin falls, sampled after
each rising edge (before, it allowed two more edges and sampled on the falling edge). After each reset the test reads
CTRL, STATUS and the three counts as 0 and checks ``irq`` low for 20 fabric cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``reset_irq``
     - ``reset_fabric``
   * - before commit ``d9b1134``
     - fails: all three cut writes (``irq 1 at fabric edge 2 after fabric_rst_n fell``, trace ``01000000``) and 12 of
       the 24 drain trials (``irq 1 at fabric edge 1``, or at edge 2 where DONE arrived just after the fall)
     - fails with the new monitor: ``irq 1 at fabric edge 1 after fabric_rst_n fell``
   * - commit ``d9b1134``
     - passes, every trace ``00000000``
     - passes

On commit ``594b84f`` the top sign-off's bench group passes (12 runs, 16 of 16 items; 39.6 s of simulation CPU time with
the top's flow running beside it, 33.0 s run one at a time, against the configuration's 40 s aim). The ``reset_irq``
test adds about 6 s. The top's function groups on the same commit
(``signoff run signoff/vue_top.toml --only lock,design,bench,mutants,coverage -j 2``)::

    PASS  design       14 of 14 items passed, 16 s
    PASS  coverage     3 of 3 items passed, 366 s
    PASS  bench        16 of 16 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 1368 s

with 99.7% of lines (615 of 617) and 99.6% of branches, 29 of 30 mutants and 20 of 20 control mutants (the survivor
is the known equivalent one in ``u_edge_in``). The four-state reset check on the RTL (``make xcheck-top-rtl``) passes
on commit ``d9b1134``.

Not checked: the bench saw DONE reach the register up to 9 fabric cycles after the last drain beat, and where that
beat falls just after a fabric edge this may lie slightly past the specification's bound of 7 fabric and 4 core cycles
(22.2 ns). The bench's status checks pass, and the bound was not measured at that point.

Clock balance: the SRAM lead
----------------------------

On the run at commit ``88ea085`` the trunk check read the SRAM clocks 29.1 ps ahead of the register mean at FF against its 30 ps bar,
because the hold mode's balance took 13 pad stages off to align the taps and so moved the mean 4.9 ps earlier at FF
while the SRAM branches kept their arrival. The balance and the tap trim now raise the taps' target at a corner where a
register mean at it would leave the latest SRAM clock less than ``SRAM_LEAD`` plus 3 ps ahead (commit ``23c305b``).
``SRAM_LEAD`` is one make variable that the ECO and the trunk check share. The floor was tried on the routed top of the
first run below before its ECO, and with ``SRAM_LEAD`` set to 60 ps it raised the FF target from 299.8 to 323.4 ps. On
that top, at 30 ps, it did not bind (the latest SRAM clock 260.4 ps at FF, the floor 293.4 ps, the taps' median
299.8 ps).

Layout
------

The machine that held the run at commit ``88ea085`` was replaced, so both levels were built again in the working checkout. The tile's
flow and views (``make tile-views TILE_THREADS=12``) ran from 16:06 to 16:55 UTC on 2026-12-29 at commit ``6bb8cdd``
(the tile's RTL, constraints and flow are those of that run). Then ``make signoff`` ran at commit ``23c305b`` from 16:55. It was stopped in the top's slew mode, because the hold
mode had left a setup miss that no later mode repairs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - tile sign-off, scan shift and hand-off views
     - 17:24
     - ``SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``,
       the recorded figures unchanged; ``scan-tile`` and ``tile-handoff`` pass
   * - top synthesis, floorplan, placement and the placed-design checks
     - 17:15
     - placed-design, floorplan and fault checks pass
   * - clock tree
     - 17:18
     -
   * - global route with repair
     - 17:38
     - no overflow on any layer, 785,095 um of wire; 185 hold buffers; setup -20.5 ps (``scan_in[34]`` into the drain
       skid stage's scan input, on estimated wires) and hold +5.1 ps
   * - detailed route
     - 18:06
     - 11,709 violations after the first iteration, 0 at the end
   * - final report and GDS
     - 18:12
     - setup +37.7 ps and hold -1.7 ps on the extraction, before the ECO
   * - ECO, split mode
     - 18:34
     - 9 clock leaves split by 14 buffers, 179 nets routed again, 0 violations; setup +37.8 ps, hold -1.5 ps
   * - ECO, hold mode
     - 19:03
     - 2 more leaves split (4 buffers added, 1 taken off), the balance took 10 pad stages off and added 2, 1 net split
       for slew, 40 hold buffers on 41 endpoints; 47 cells added, 7 resized, 594 nets routed again, 0 violations;
       setup **-62.4 ps** (TNS -86.4 ps, two endpoints), hold +7.7 ps
   * - ECO, slew mode
     - stopped
     - the trim sized 10 pad stages; the mode was stopped in its route

The two endpoints, ``u_edge_in.head_lane_valid[7]`` (-62.4 ps) and ``u_edge_in.skid_q[368]`` (-24.0 ps), read
``edge_data[383]`` through two hold buffers that the hold mode had put on the cone shared with the lane's range
compare, one at the input buffer (79.7 ps at SS) and one after the OR3 that feeds both (139.5 ps)::

    1.5   12.5    4.2 1127.1 v edge_data[383] (in)
    0.9   30.3   79.7 1206.8 v hold15119/Y (HB4xp67_ASAP7_75t_L)
    1.0   11.3   28.7 1235.5 v input320/Y (BUFx2_ASAP7_75t_L)
   11.4  108.8   78.8 1314.3 v _37015_/Y (OR3x1_ASAP7_75t_L)
    4.0   72.3  139.5 1453.7 v hold15120/Y (HB4xp67_ASAP7_75t_L)

On the split mode's result the same endpoints had +169.8 and +208.5 ps of setup at SS and +56.2 and +36.0 ps of hold
at FF, so the buffers served another endpoint of the cone. The repair timed their nets by wire load (EST-0027) with a
setup margin of 0. The balance also gave the port delays' reference register (on the east outer north tap) one more
pad stage, 25.6 ps later at SS, which the hold mode's session kept as its reference. The repair's setup margin is now
100 ps (commit ``495a601``), and ``make signoff`` was started again at that commit.

The second start, at commit ``495a601`` from 19:22, kept the tile's views and the top's stages through its final
report by their stamps (the tile's sign-off, scan shift and hand-off views ran again and passed), and ran the ECO from
its split mode, whose result repeated the first start's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - ECO, split mode
     - 19:54
     - as in the first start: 14 buffers, 179 nets, 0 violations; setup +37.8 ps, hold -1.5 ps
   * - ECO, hold mode
     - 20:18
     - the same balance (10 pad stages off, 2 added; the SRAM lead floor not binding), 38 hold buffers on 41 endpoints
       (2 fewer than the first start); 45 cells added, 7 resized, 553 nets routed again, 0 violations; setup +25.2 ps,
       hold +7.8 ps
   * - ECO, slew mode
     - 20:42
     - the trim sized 10 pad stages, no net over the slew limit; 119 nets routed again, 0 violations; setup +34.7 ps,
       hold +4.3 ps
   * - ECO, fast mode
     - 21:05
     - FF alone: 3 hold buffers on 3 endpoints, 36 nets routed again, 0 violations; hold +4.6 ps at FF
   * - final report and GDS of the ECO variant
     - 21:10
     - GDS stream check passes

The last lanes started at 21:10. The top's sign-off (12 jobs, 27 minutes) fails one check::

    FAIL  clocks       14 of 16 items passed, 469 s
            fail slew/func/TT: 66.867 ps (at most 60), scan_out_stage_35/CLK; 1 of 6191 pins over
            fail slew/shift/TT: 66.867 ps (at most 60), scan_out_stage_35/CLK; 1 of 6191 pins over
    SIGNOFF FAIL vue_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

``scan_out_stage_35`` is the flop beside ``scan_out[35]`` in the north-east corner, on ``fabric_clk``. Its clock net
comes from a BUFx12f that the global route's repair put 105 um away (``wire10861``, behind ``max_length10862``), and
no ECO mode looks at ``fabric_clk`` or at a clock pin's slew at TT. Every other group passes, among them slack (setup
+43.2 ps at SS, ``edge_data[382]`` into ``u_edge_in.head_lane_valid[7]``; hold +1.1 ps at FF), crossings (11 of 11,
with ``irq`` in the pin's entry), IR (VDD 1.883%, VSS 1.797%), DRC, LVS and routing. The trunk check passes: taps
21.0 ps apart at SS and 16.6 ps at FF, tiles within 7.6 ps of the mean, and the SRAM clocks at least 65.6 ps ahead at
SS and 34.3 ps at FF, where the floor did not bind. ``make check-cells`` passes. Flat timing passes (function mode: setup
+35.4 ps at SS, hold +5.5 ps at FF; shift mode: +598.4 and +1.5 ps), the figures on the final netlists pass
(``NETLIST FIGURES PASS vue_top``: 8 a cycle spread, 4 crowded), the four-state reset checks pass on the RTL of both levels
(``make xcheck``, which does not read the final netlists), and so do the top's hand-off views and their LEF against GDS check. The IR report passes (sums at 1.25 times
the workload's power: VDD 0.213% + 2.353% = 2.566%, VSS 0.231% + 2.245% = 2.476%), and so does the views' read-back.
The scan shift had not ended when the session stopped the run. The run's figures were not kept in ``runs/signoff.csv``.

Clock slew at a far clock pin
-----------------------------

The sign-off holds every clock pin to 60 ps of slew at TT, a corner that the ECO sessions do not load, and the SDC's
320 ps limit, the only one that the ECO's slew pass read, does not see it. ``scan_out_stage_35/CLK`` read 70.4 ps at
SS, 66.9 ps at TT and 65.3 ps at FF, the slew of 105 um of wire: its net had that one load, and the next clock pins read
56.7 ps at SS and 43.1 ps at TT. The ECO's slew pass (``slew_split.tcl``) now also takes every register or macro clock
pin over 60 ps at a corner that the session loads, which holds it at TT since a pin's slew at SS is at least its slew
at TT, and splits its net at the middle of its routed path like a data net, with a buffer of the driver's cell on a new
clock net; a clock net's driver is never given another Vt (commit ``b44695e``). The pass runs in the hold mode, ahead of
the hold repair, and again in the slew mode. On the hold mode's input database of the second start it took that pin
alone and placed a BUFx12f at (304.7, 290.4) um on the 108.2 um route.

The third start of ``make signoff``, at commit ``b44695e`` from 01:36 UTC on 2026-12-30, kept the tile's views and the
top's stages through its final report by their stamps (the tile's sign-off, scan shift and hand-off views and the top's
placed-design, floorplan and fault checks ran again and passed), and ran the ECO from its split mode, since its scripts'
checksum had changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - tile sign-off, scan shift and hand-off views
     - 02:04
     - ``SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record``;
       ``scan-tile`` and ``tile-handoff`` pass
   * - ECO, split mode
     - 02:05
     - as in the second start: 9 leaves split by 14 buffers, 179 nets routed again, 0 violations; setup +37.8 ps, hold
       -1.5 ps
   * - ECO, hold mode
     - 02:28
     - the same balance (10 pad stages off, 2 added; the SRAM lead floor not binding), 2 nets split, one for the SDC's
       slew limit and ``scan_out_stage_35``'s clock net for the clock slew limit, 38 hold buffers on 41 endpoints; 46
       cells added, 7 resized, 555 nets routed again, 0 violations; setup +25.2 ps, hold +7.7 ps
   * - ECO, slew mode
     - 02:51
     - the trim sized 10 pad stages, no net or clock pin over a slew limit; 119 nets routed again, 0 violations; setup
       +34.7 ps, hold +4.4 ps
   * - ECO, fast mode
     - 03:15
     - FF alone: 3 hold buffers on 3 endpoints, 36 nets routed again, 0 violations; hold +4.6 ps at FF
   * - final report and GDS of the ECO variant
     - 03:20
     - GDS stream check passes
   * - top sign-off (12 jobs)
     - 03:46
     - ``SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``

The top's sign-off figures: setup +43.1 ps at SS (``edge_data[382]`` into ``u_edge_in.head_lane_valid[7]``), +116.9 ps
at TT and +165.4 ps at FF in function mode; hold +0.7 ps at FF (``vtx_in_data[29]`` into
``u_vertex_port.request_data[29]``), +4.9 ps at TT and +8.4 ps at SS, the same in shift mode. Clock-pin slew at TT
35.8 ps at worst (``g_tile[7].tile_reset_n``); ``scan_out_stage_35/CLK`` now reads 16.1 ps, and its clock arrives
10.1 ps later at SS (203.1 ps), which sets the ``fabric_clk`` port skew: 92.7, 75.5 and 66.6 ps at SS, TT and FF
against 125. ``core_clk`` port skew 21.9, 20.0 and 19.1 ps against 58.8. No pin over the slew or capacitance limit
(worst 313.6 ps at SS, 14.3 fF). Static IR VDD 1.883% (13.2 mV, at ``g_tile[2].g_bank[1]``'s SRAM) and VSS 1.797%;
power 351.8 mW; LVS traced 43,393 nets; DRC passes on 264 of the 1,320 windows; 28,883 cells in the size check.

The last lanes ended at 04:16, and ``make signoff: every step passed`` (160 minutes of wall time; the ECO took 101 of
them and the top's scan shift, 56 minutes in one thread, set the last lanes):

- the trunk check (``CLOCK CHECK PASS``) as on the second start: taps 21.0 ps apart at SS and 16.6 ps at FF, tiles
  -4.6 to +1.4 ps from the mean at SS and +1.7 to +7.2 ps at FF, and the SRAM clocks 65.6 to 100.9 ps ahead at SS and
  34.3 to 65.4 ps at FF, where the floor (293.4 ps at FF against a tap target of 295.3 ps) did not bind;
- ``CELLS PASS`` (top: 30,828 synthesized, 38,103 final, SLVT 2.1%);
- flat timing (``FLAT PASS``): function mode setup +35.2 ps at SS and hold +5.5 ps at FF; shift mode +598.4 and +1.7 ps;
- ``NETLIST FIGURES PASS`` at both levels (latency 9, tile rate 4, engine rate 8, crowded rate 4), its bench build
  within the 5,400 s limit beside the top's sign-off (34 minutes for the step);
- the four-state reset checks on the RTL of both levels (``make xcheck``);
- the top's hand-off views, ``LEFGDS PASS`` at both levels, and the read-back (the top +42.2 ps setup at SS and +0.5 ps
  hold at FF, against the sign-off's +43.1 and +0.7);
- ``IR REPORT PASS`` at 1.25 times the workload's power (439.7 mW): VDD 0.213% + 2.352% = 2.565%, VSS 0.231% +
  2.245% = 2.476%, the top's worst pins at SRAMs of tile 2's column;
- the top's scan shift (``SCAN PASS vue_top``): 36 chains, 52,023 scan flops, each on exactly one chain.

The four-state reset check on the final netlists was not part of ``make signoff`` at ``b44695e``: ``make xcheck`` reads
the RTL alone. It was run by hand on the same databases after the run (``make xcheck-tile`` and ``make xcheck-top``
with the final netlists, the top's with the routed tile's) and passes at both levels (``XCHECK PASS vue_tile
(netlist)``, ``XCHECK PASS vue_top (netlist)``). ``make xcheck-final`` now runs both, in ``make signoff``'s lanes. The
sign-off's figures of this run are recorded in ``runs/signoff.csv``.

The release bars on the same databases (``make release-check SIGNOFF_JOBS=12``, ended 04:51 UTC) pass at both
levels, the recorded figures equal::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vue_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS vue_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. image:: vue_top_irq_final.png

The picture is the final top of the third start (``make top-picture-routed``).

