Register block mend: DONE after START and hreadyout in the fabric reset
========================================================================

Two defects in the fabric end of the top were found after release 1.0, both in RTL that the release's layout holds.

- DONE of a finished iteration came back after a START. ``vue_ahb_regs`` cleared DONE in the START write's completing
  cycle, but a DONE that the core had recorded before it took the START (still pending in ``vue_cdc``, in the held
  snapshot, or already in the fabric's snapshot registers) arrived in a later snapshot and set the flag again. A host
  that polled DONE after START saw the new iteration as ended while it loaded, and ``irq`` rose. Every START that
  completed within about 9 fabric cycles of the last drain beat did this.
- ``hreadyout`` followed the synchronized fabric reset, two fabric edges after the pin, so it could be low at up to 4
  fabric edges while ``fabric_rst_n`` was low (a transfer cut in the first cycle of an ERROR response, or a CMD write
  held by a core reset). AHB-Lite asks for HREADYOUT high during reset.

Fix
---

- The core drops a DONE that it recorded up to the cycle in which it takes a START, and each snapshot carries the START
  acknowledge parity that the core had when it was sampled. The fabric sets DONE only from a snapshot whose parity
  equals its own START toggle and that does not arrive in a START write's completing cycle.
- The pin itself, with ``scan_mode`` holding it off as it holds the synchronizers, drives ``hreadyout`` high and
  ``hresp`` low and keeps a START from being taken. The path from ``fabric_rst_n`` to ``hreadyout`` and ``hresp`` is
  constrained as a fabric input at the clock edge against the AHB output budget (``func.sdc``, section RESETS).

The first version of the second fix (commit ``ead3210``) gated every access with the pin. The sign-off's crossing check
on the new floorplan then listed 12 fabric registers that the raw pin reached, among them both bits of the START's held
OP, so a START cut as the pin fell could have been taken with a torn OP. Commit ``3a8a58e`` gates only the START and the
response, since the synchronized reset undoes any other write two edges later, and lets the held OP follow CTRL while no
START is pending. The check then passed with the pin's four registers listed::

    PASS  crossings    11 of 11 items passed, 116 s
            note: listed with a reason, and not verified: other/fabric_rst_n

That crossing rests on its reason and on the bench, not on the sign-off's structural check.

Tests
-----

Two top bench tests were written from the specification, apart from the RTL change, and share one bench run
(``+test=done_start,reset_hready``). ``done_start`` writes START in each of the first 12 fabric cycles after the last
drain beat, reads STATUS in every free bus cycle and follows ``irq``. ``reset_hready`` cuts a read, a CTRL write, a
START, both ERROR cycles and a CMD write held by a core reset with ``fabric_rst_n`` falling 0.2, 0.7 or 1.2 ns into the
cycle, and checks ``hreadyout`` and ``hresp`` at every fabric edge while the pin is low, from power-up on.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``done_start``
     - ``reset_hready``
   * - release 1.0
     - fails: ``STATUS.DONE reads 1 (PHASE 1) 7 fabric cycles after the START write completed``, offsets 0 to 5 and 7
     - fails: ``hreadyout low at a fabric edge with fabric_rst_n low`` (ERROR cut, held CMD write), ``hresp high`` at
       power-up, and a cut START taken
   * - commit ``3a8a58e``
     - passes
     - passes

The bench then checked the specification's revised figures at their bounds (snapshot lag, the reset reach in both
directions, LOAD after START, ``edge_ready`` after the load, the first drain beat after ``edge_last`` and ``irq``), and
its fabric reset run no longer allows ``hreadyout`` low in the reset. On commit ``fa9bd51`` (the RTL of ``3a8a58e``)
the sign-off's function groups read::

    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 463 s
    PASS  mutants      2 of 2 items passed, 1173 s

with 99.7% of lines and 99.6% of branches, 29 of 30 mutants and 20 of 20 control mutants (the survivor is the known
equivalent one in ``u_edge_in``). The four-state reset check on the RTL passes.

Layout
------

The machine that held release 1.0's databases was replaced, so both levels were built again in the working checkout.
The tile's flow and views (``make tile-views TILE_THREADS=12``) took about 90 minutes. Then ``make signoff`` ran in the
working checkout, in two parts in the same ``build/`` folder:

- part 1 at commit ``3a8a58e``, from 2026-12-28 20:45 UTC: the tile's sign-off, scan check and hand-off views, and the
  top from synthesis through its detailed route and the first ECO mode, which the session's end stopped 34 minutes in;
- part 2 at commit ``88ea085``, from 2026-12-29 00:13 UTC: every step again, with the stages that had ended kept (the
  tile's views unchanged, the top's stages through ``6_final`` kept by their stamps and ``make flow-dates``), the ECO
  from the start of its split mode, and the last lanes.

The commits from ``3a8a58e`` to ``88ea085`` changed the top bench, documents and run records, and no RTL, constraint or
flow script. A start at ``778d136`` 21 minutes before part 1 was stopped for the second fix. This is not a run from a
clean checkout: the release run of release 1.0 was one, and this run was not repeated in a fresh clone.

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Ended (UTC)
     - Result
   * - synthesis, floorplan, placement and the placed-design checks
     - 12-28 21:23
     - placed-design, floorplan and fault checks pass (again in part 2)
   * - clock tree
     - 21:29
     -
   * - global route with repair
     - 21:59
     - no overflow on any layer, 780,324 um of wire; setup +8.6 ps and hold +8.6 ps after repair
   * - detailed route
     - 23:05
     - 7,303 violations after the first iteration, 0 at the end
   * - final report and GDS
     - 23:14
     - setup +36.0 ps and hold -7.7 ps on the extraction, before the ECO
   * - ECO, split mode (part 2, 55 min)
     - 12-29 01:15
     - 10 clock leaves split by 14 buffers, 219 nets routed again, 0 violations; setup +29.7 ps, hold -6.1 ps
   * - ECO, hold mode (57 min)
     - 02:12
     - 4 more leaves split (8 buffers added, 3 taken off), the clock balance took 13 pad stages off the trunk and added
       1, 3 nets split for slew, 42 hold buffers on 39 endpoints; 54 cells added, 7 resized, 757 nets routed again,
       0 violations; setup +19.4 ps, hold +2.0 ps (SS and FF in one session)
   * - ECO, slew mode (55 min)
     - 03:07
     - the tap trim sized 9 pad stages, no net over the slew limit; 55 nets routed again, 0 violations; setup +24.5 ps,
       hold +6.9 ps
   * - ECO, fast mode (12 min)
     - 03:19
     - FF alone: hold +9.0 ps, nothing to repair; GDS stream check passes

The trim did what the scratch trials planned: after the hold mode's route the twelve taps' mean arrivals at SS lay 482.0
to 504.5 ps (22.5 ps apart), the trim estimated 482.0 to 491.4 ps, and after the slew mode's route they lay 482.0 to
491.5 ps (9.5 ps apart; 297.2 to 301.4 ps at FF).

.. image:: vue_top_mend_final.png

The picture is the final top after its ECO (``make top-picture-routed``).

Sign-off and the project's checks on this top
---------------------------------------------

The steps, their times and the verdict lines that they printed, as ``runs/release_summary.py`` writes them from the
run's steps log and what ``make signoff`` printed (the start at ``778d136`` is the stopped one named above):

The run has 3 parts in this log:

- part 1, at commit ``778d136``: started 2026-12-28 20:24 UTC, stopped, last logged 2026-12-28 20:26 UTC, 2 min
- part 2, at commit ``3a8a58e``: started 2026-12-28 20:45 UTC, stopped, last logged 2026-12-28 21:33 UTC, 48 min
- part 3, at commit ``88ea085``: started 2026-12-29 00:13 UTC, ended 2026-12-29 04:44 UTC, 271 min

The parts ran for at least 321 min together (a stopped part counts to its last logged step start or end).

make signoff at commit ``88ea085``, started 2026-12-29 00:13 UTC.
Ended 2026-12-29 04:44 UTC, wall time 271 min: a step failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``tile-views TILE_THREADS=12``
     - 00:13
     - 2 min
     - pass
   * - ``tile-signoff TILE_THREADS=12 SIGNOFF_JOBS=3``
     - 00:15
     - 36 min
     - pass
   * - ``top-placed-checks TOP_THREADS=12``
     - 00:15
     - 4 min
     - pass
   * - ``top-check``
     - 00:19
     - 0 min
     - pass
   * - ``top-check-fault``
     - 00:20
     - 0 min
     - pass
   * - ``top-eco TOP_THREADS=12``
     - 00:20
     - 179 min
     - pass
   * - ``scan-tile NETLIST=/work/main/build/vue_tile/results/asap7/vue_tile/base/6_final.odb``
     - 00:50
     - 5 min
     - pass
   * - ``tile-handoff``
     - 00:56
     - 5 min
     - pass
   * - ``top-gds-check``
     - 03:19
     - 0 min
     - pass
   * - ``top-signoff TOP_THREADS=12 SIGNOFF_JOBS=12``
     - 03:19
     - 51 min
     - pass
   * - ``scan-top NETLIST=/work/main/build/vue_top/results/asap7/vue_top/eco/6_final.odb TILE_NETLIST=/work/main/build/vue_tile/results/asap7/vue_tile/base/6_final.v``
     - 03:19
     - 86 min
     - pass
   * - ``netlist-figures``
     - 03:19
     - 40 min
     - FAIL
   * - ``xcheck``
     - 03:59
     - 0 min
     - pass
   * - ``top-handoff``
     - 03:59
     - 8 min
     - pass
   * - ``handoff-lef-gds``
     - 04:07
     - 0 min
     - pass
   * - ``handoff-readback``
     - 04:07
     - 4 min
     - pass
   * - ``top-clock-check``
     - 04:10
     - 1 min
     - FAIL
   * - ``check-cells``
     - 04:11
     - 0 min
     - pass
   * - ``check-flat``
     - 04:11
     - 22 min
     - pass
   * - ``ir-report``
     - 04:34
     - 7 min
     - pass

Verdict lines that the steps printed::

    PLACED CHECKS PASS
    check_floorplan: 12 passed, 0 failed
    check_extra: 42 passed, 0 failed
    SIGNOFF PASS vue_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SCAN PASS vue_tile: 4 chains of 1432,1433,1432,1433 flops, all 5730 scan flops on exactly one chain
    handoff: core_clk mean arrival at its registers: slow 215.1 ps, fast 125.9 ps, typical 158.0 ps
    handoff: core_clk mean arrival at its registers: slow 205.0 ps, fast 118.7 ps, typical 149.7 ps
    handoff: 11 views in /work/main/build/handoff/vue_tile/
    GDS CHECK PASS: no joined path in /work/main/build/vue_top/logs/asap7/vue_top/eco/6_1_merge.log
    NETLIST FIGURES PASS vue_tile: bench_latency_cycles, bench_tile_updates_per_cycle met in 8 runs
    NETLIST FIGURES FAIL vue_top: Verilator could not build the bench (status 124, see build/netlist_figures/vue_top/build.log)
    XCHECK PASS vue_tile
    XCHECK PASS vue_tile (rtl)
    XCHECK PASS vue_top
    XCHECK PASS vue_top (rtl)
    handoff: core_clk mean arrival at its registers: slow 485.1 ps, fast 294.6 ps, typical 363.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 115.9 ps, fast 68.2 ps, typical 85.6 ps
    handoff: core_clk mean arrival at its registers: slow 485.1 ps, fast 294.6 ps, typical 363.6 ps
    handoff: fabric_clk mean arrival at its registers: slow 115.9 ps, fast 68.2 ps, typical 85.6 ps
    handoff: 11 views in /work/main/build/handoff/vue_top/
    LEFGDS PASS vue_tile: 953 pins, 1025 rectangles on M4, M6, each on the GDS's pin shapes with its label and on drawn metal (but for unconnected ports); size 61.02 x 122.04 um; every drawn metal lies un
    LEFGDS PASS vue_top: 1086 pins, 1744 rectangles on M5, M7, M8, M9, each on the GDS's pin shapes with its label and on drawn metal (but for unconnected ports); size 440.0 x 297.0 um; every drawn metal 
    READBACK vue_tile func slow: unannotated drivers 404; setup +110.5 ps (g_bank[2].u_bank_lane.read_operand[26]$_DFF_P_/QN to g_bank[2].u_bank_lane.u_alu.align_small[2]$_DFF_P_/D); hold +28.0 ps (u_lane
    READBACK vue_tile func fast: unannotated drivers 404; setup +320.5 ps (cfg_op[0] to g_bank[0].u_bank_lane.u_alu.align_int[12]$_DFF_P_/D); hold +5.5 ps (g_bank[1].u_bank_lane.request_operand[1]$_DFF_P_
    READBACK vue_tile shift slow: unannotated drivers 404; setup +5481.4 ps (scan_in[0] to u_lane_input.g_lane[1].operand_q[30]$_DFF_P_/SI); hold +24.8 ps (scan_in[1] to u_lane_input.g_lane[3].operand_q[3
    READBACK vue_tile shift fast: unannotated drivers 404; setup +5588.2 ps (scan_in[2] to u_lane_input.g_lane[5].operand_q[24]$_DFF_P_/SI); hold +4.5 ps (scan_in[1] to u_lane_input.g_lane[3].operand_q[31
    READBACK vue_top func slow: unannotated drivers 277; setup +30.7 ps (scan_in[34] to u_vertex_port.u_drain_skid.out_data[18]$_DFFE_PP_/SI); hold +4.9 ps (vtx_in_data[35] to u_vertex_port.request_data[3
    SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    READBACK vue_top func fast: unannotated drivers 277; setup +152.3 ps (scan_in[34] to u_vertex_port.u_drain_skid.out_data[18]$_DFFE_PP_/SI); hold +3.8 ps (vtx_in_data[25] to u_vertex_port.request_data[
    READBACK vue_top shift slow: unannotated drivers 277; setup +626.7 ps (core_rst_n to u_core_reset_sync.first_stage$_DFF_P_/D); hold +4.9 ps (vtx_in_data[35] to u_vertex_port.request_data[35]$_DFF_P_/D
    READBACK vue_top shift fast: unannotated drivers 277; setup +846.5 ps (core_rst_n to u_core_reset_sync.first_stage$_DFF_P_/D); hold +3.8 ps (vtx_in_data[25] to u_vertex_port.request_data[25]$_DFF_P_/D
    CLOCK CHECK FAIL: 1 items
    CELLS PASS: SLVT at most 32.0% and final cells within bounds at both levels
    FLAT PASS func SS setup: worst 24.9 ps, TNS 0.0 ps, into the tiles 422.7 ps, out of the tiles 421.6 ps
    FLAT PASS func FF hold: worst 5.5 ps, TNS 0.0 ps, into the tiles 25.6 ps, out of the tiles 31.8 ps
    FLAT PASS shift SS setup: worst 628.2 ps, TNS 0.0 ps, into the tiles 8987.4 ps, out of the tiles 8980.9 ps
    FLAT PASS shift FF hold: worst 4.6 ps, TNS 0.0 ps, into the tiles 25.6 ps, out of the tiles 35.6 ps
    FLAT PASS
    IR PASS: both rails within the limit, at 1.25 times the workload's power, limit 2.50% of 0.70 V per rail
    IR REPORT PASS: tile, top and their sum within 0.50%, 2.50% and 3.00% on both rails
    SCAN PASS vue_top: 36 chains of 1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1433,1434,1973,197
    make signoff: a step failed; see build/signoff_steps.log

What the last lanes showed:

- ``SIGNOFF PASS vue_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record``, 51 minutes at 12
  jobs. Setup +30.1 ps at SS (``scan_in[34]`` to the drain skid stage's scan input in function mode), hold +3.2 ps at
  FF, +4.6 ps at SS and +6.8 ps at TT in both modes (``vtx_in_data`` into ``u_vertex_port.request_data``); clock-pin
  slew 50.6 ps at TT; port skew of ``core_clk`` 21.8, 19.4 and 17.9 ps at SS, TT and FF and of ``fabric_clk`` 61.6,
  51.9 and 46.8 ps; worst slew 318.9 ps at SS against 320 ps, worst load 14.5 fF against 23.0; static IR 1.997% on VDD
  (14.0 mV) and 1.798% on VSS against 2.0%; power 351.6 mW; 37,997 placed cells, 706,480 um of wire; DRC on 264 of the
  1,320 windows and LVS over 43,287 nets pass. The crossing check passes with the fabric reset pin's four registers
  listed (scheme other).
- The trunk check fails on one bar: ``clock check fail fast: SRAM clocks at least 29.1 ps ahead of the mean, at
  g_tile[4].g_bank[3].u_bank_ram.u_sram/rclk (at least 30.0)``. The taps' means lie 9.5 ps apart at SS and 9.7 ps at
  FF (at most 25), each tile's registers within -6.3 to -0.8 ps of the mean at SS and +3.7 to +10.7 ps at FF (at most
  15), and the SRAM clocks lead by 59.0 ps or more at SS. Cause, from the ECO's clock reports: the hold mode's clock
  balance took 13 pad stages off the trunk to bring the taps together, which moved the mean arrival of the top's
  registers 4.9 ps earlier at FF (300.3 to 295.4 ps), while the SRAM columns' branches kept their 265.5 ps; the lead of
  that SRAM fell from 34.8 to 29.7 ps once routed, and the trim and its route took 0.6 ps more. The balance and the trim align the taps and do not
  hold the SRAM lead as a bound. Hold at every SRAM input passes in the sign-off at every corner; the lead is the plan's
  bar for that margin.
- ``make netlist-figures`` failed on the top: ``NETLIST FIGURES FAIL vue_top: Verilator could not build the bench
  (status 124)``. Its build, beside the top's sign-off at 12 jobs, passed the bench's 2,400 s limit, most of it in one
  compiler process on the largest generated file. The tile's part passed. A first run of the top's part on its own
  (4 build jobs) was spoilt: the script was edited while it ran, and bash read the new text at the old offset (status
  127, ``ULTIDRIVEN: command not found``). With the limit raised to 5,400 s (``NETLIST_BUILD_TIMEOUT``, commit
  ``b699806``), ``make netlist-figures-top NETLIST_OUT=build/netlist_figures_long``, beside ``make release-check`` at 8
  jobs, built the bench in 2,661 s and passed: ``NETLIST FIGURES PASS vue_top: bench_engine_updates_per_cycle,
  bench_crowded_updates_per_cycle met in 2 runs`` (8 updates a cycle random and vertex-order sweep, 4 crowded).
- Flat timing across the hierarchy (``make check-flat``, 22 minutes) passes: setup +24.9 ps at SS in function mode
  (+422.7 ps into the tiles and +421.6 ps out of them) and +628.2 ps in shift mode; hold +5.5 ps at FF in function mode
  (+25.6 ps into the tiles, +31.8 ps out of them) and +4.6 ps in shift mode.
- ``make ir-report`` (7 minutes) passes: at 1.25 times the workload's power (439.5 mW) the top's drop is 2.496% on VDD
  against its 2.5% share and 2.246% on VSS, and with the tile's 0.213% and 0.231% the sums are 2.709% and 2.477%
  against 3%. The top's worst VDD pin is on ``place9409``, a placement buffer in the north band at (246.2, 289.7) um,
  north of the last bump row (release 1.0's worst was on an SRAM, 2.352%). The VDD map on M7:

  .. image:: ir_mend_top_vdd.png
- The scan shift on the final top with the routed tile's netlist (``make scan-top``, 85 minutes in one thread) passes:
  36 chains, 52,023 scan flops (two more than release 1.0's, for the START acknowledge parity's two registers), each on
  exactly one chain. The tile's passes with 4 chains of 5,730 flops. The four-state reset checks on the RTL of both
  levels pass (``make xcheck``). That target does not read the final netlists, and they were not checked in this run;
  ``make xcheck-final`` (added after it) does, and runs in ``make signoff`` since.
