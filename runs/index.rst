Runs
====

Each row is one flow run that decided something. Slack is at SS with extracted or estimated parasitics as the stage
allows, 5% OCV and the specification's uncertainty. Hold is at FF. Area is standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - tile trial, ideal clock
     - vue_tile
     - detailed placement
     - +128.2
     - 0
     - -6.2 (no hold repair)
     - not routed
     - not routed
     - 4,169
     - Tile trial through the clock tree
   * - tile trial, clock tree
     - vue_tile
     - clock tree and repair
     - +95.7
     - 0
     - +9.8
     - not routed
     - not routed
     - 4,769
     - Tile trial through the clock tree
   * - tile first pass, clock tree
     - vue_tile
     - clock tree and repair, pins facing the SRAMs
     - +88.6
     - 0
     - +9.1
     - not routed
     - not routed
     - 4,761
     - Tile first pass: pins facing the SRAMs, clock tree and routing
   * - tile first pass, detailed route (stopped)
     - vue_tile
     - detailed route, iteration 0
     - not timed
     - not timed
     - not timed
     - 0 at global route
     - 11,189 router violations
     - 4,729
     - Tile first pass: pins facing the SRAMs, clock tree and routing
   * - tile routed, clock tree with scan order by leaf clock
     - vue_tile
     - clock tree and repair, HB cells free
     - +89.1
     - 0
     - +9.1
     - not routed
     - not routed
     - 4,487
     - Tile routed: scan order by leaf clock, detailed routing and sign-off
   * - tile routed, global route
     - vue_tile
     - global route, layer adjustments
     - no violation
     - 0
     - 19 buffers added
     - 0
     - not routed
     - not recorded
     - Tile routed: scan order by leaf clock, detailed routing and sign-off
   * - tile routed, sign-off
     - vue_tile
     - detailed route (7 iterations), fill, GDS, whole sign-off
     - +77.8
     - 0
     - +5.1
     - 0
     - 0 router violations, no DRC marker beyond the stock ones
     - 4,449.9
     - Tile routed: scan order by leaf clock, detailed routing and sign-off
   * - top trial, estimated tile
     - vue_top
     - detailed placement
     - not recorded
     - not recorded
     - not judged
     - not routed
     - not routed
     - see record
     - Top trial through placement
   * - top first pass, placed tile abstract
     - vue_top
     - detailed placement
     - -240.5
     - -1,200
     - -69.9 (no hold repair)
     - not routed
     - not routed
     - 72,895 with macros
     - First pass of the top
   * - top first pass, clock tree
     - vue_top
     - clock tree and repair
     - -221.1
     - -940
     - +7.6
     - not routed
     - not routed
     - 73,575 with macros
     - First pass of the top
   * - top first pass, global route (stopped in hold repair)
     - vue_top
     - global route
     - -156.2
     - not recorded
     - -51.2 when stopped
     - 0
     - not routed
     - not recorded
     - First pass of the top
   * - top routed pass, placed
     - vue_top
     - detailed placement, frozen RTL
     - -40.0
     - -1,000
     - -69.6 (no hold repair)
     - not routed
     - not routed
     - 73,119 with macros
     - Top: scan chains, clock tree and routing
   * - top routed pass, clock tree
     - vue_top
     - clock tree and repair, scan order by leaf clock, one buffer an SRAM
     - +1.2
     - 0
     - +8.5
     - not routed
     - not routed
     - 73,511 with macros
     - Top: scan chains, clock tree and routing
   * - top routed pass, global route
     - vue_top
     - global route, no repair after it
     - -199.3
     - not recorded
     - -46.2
     - 0
     - not routed
     - not recorded
     - Top: scan chains, clock tree and routing
   * - top routed pass, detailed route (first attempt)
     - vue_top
     - detailed route, iteration 1 half done
     - not timed
     - not timed
     - not timed
     - 0 at global route
     - 10,492 after iteration 0, 6,173 at half of iteration 1
     - not recorded
     - Top: scan chains, clock tree and routing
   * - early IR, placed top
     - vue_top
     - detailed placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - Early IR drop of the top grid
   * - tile from this checkout, signed off
     - vue_tile
     - whole sign-off run, SIGNOFF PASS
     - +110.5
     - 0
     - +5.5
     - 0 at global route
     - 0 router, 0 DRC
     - 4,445
     - Top: spine traffic, global routing over the tiles, and the tile's clock gate
   * - top spine pass, global route, tile's own abstract
     - vue_top
     - global route, no repair after it
     - -375.2
     - -30,164.7
     - -70.7
     - 0
     - not routed
     - not recorded
     - Top: spine traffic, global routing over the tiles, and the tile's clock gate
   * - top spine pass, global route, M7 over the tiles
     - vue_top
     - global route, no repair after it
     - -191.4
     - -37,333.8
     - -73.3
     - 0
     - not routed
     - not recorded
     - Top: spine traffic, global routing over the tiles, and the tile's clock gate
   * - top spine pass, detailed route
     - vue_top
     - detailed route, 64 iterations
     - not timed
     - not timed
     - not timed
     - 0 at global route
     - 2 router violations (M6 shorts)
     - not recorded
     - Top: spine traffic, global routing over the tiles, and the tile's clock gate
   * - top spine pass, whole sign-off run
     - vue_top
     - routed, GDS, SIGNOFF FAIL (drc and lvs not run)
     - -21.9 (output only)
     - not recorded
     - -93.0
     - 0 at global route
     - 2 router shorts (M6)
     - 4,595
     - Top: spine traffic, global routing over the tiles, and the tile's clock gate
   * - top spine pass, whole sign-off run with DRC and LVS
     - vue_top
     - routed, GDS, SIGNOFF FAIL (drc and lvs pass)
     - -21.9 (output only); flat -100.6
     - -21.9
     - -93.0; flat -114.4
     - 0 at global route
     - 2 router shorts (M6); DRC 0 beyond stock markers, LVS clean
     - 4,594.9
     - Top: the first whole sign-off run with DRC and LVS, and the clock leaves balanced
   * - top balance pass, global route
     - vue_top
     - routed tile views, leaf balance after the tree and at global route, no repair after it
     - -215.8 (flow-only scan_en paths)
     - -40,362.7
     - -100.9
     - 0
     - not routed
     - not recorded
     - Top: the first whole sign-off run with DRC and LVS, and the clock leaves balanced
   * - top balance pass, detailed route and sign-off checks
     - vue_top
     - detailed route (7 iterations, 12 threads), GDS, layout and timing checks of the sign-off command
     - -90.0 (output), -53.8 (input)
     - not recorded
     - -130.7 at SS, -88.7 at FF
     - 0 at global route
     - 0 router violations; LVS clean; DRC not run; port skew 39.0 ps at SS
     - not recorded
     - Top: the first whole sign-off run with DRC and LVS, and the clock leaves balanced
   * - top trunk trial, earlier netlist
     - vue_top
     - placement with the spine registers placed by query, tree with the trunk and tap balance
     - not recorded
     - not recorded
     - -75.6 before hold repair
     - not routed
     - not routed
     - not recorded
     - Top: spine registers by query and a clock trunk
   * - hold ECO trials on the balanced top
     - vue_top
     - 830 hold buffers on the routed database, detailed route stopped in its first pass
     - -106.8 before
     - -10,522.2 before
     - -130.7 before
     - not recorded
     - 631,812 at 30% of the first pass (two trials), 36 at 40% with no edit
     - not recorded
     - Top: spine registers by query and a clock trunk
   * - top trunk pass, global route (first try)
     - vue_top
     - new RTL, spine registers by query, trunk; global route stopped with GRT-0116 after 30 rounds
     - not recorded
     - not recorded
     - not recorded
     - 7 cells of overflow 1 at tile edges
     - not routed
     - not recorded
     - Top: spine registers by query and a clock trunk
   * - top trunk pass, global route
     - vue_top
     - M6 adjustment 0.6 um inside the tiles, 50 rounds; 0 overflow after 32
     - -394.1 (core reset fan-out to the vertex port)
     - -37,443.7
     - -67.5
     - 0
     - not routed
     - not recorded
     - Top: spine registers by query and a clock trunk
   * - top trunk pass, detailed route and sign-off checks
     - vue_top
     - 20 detailed routing iterations at 8 threads, GDS, layout, timing, LVS and goal checks of the sign-off command
     - -227.3 (core reset fan-out)
     - not recorded
     - -53.2 at FF (-31.3 at SS)
     - 0 at global route
     - 88 router violations, 17 shorts; LVS 5 shorts; DRC not run
     - 4,999.3
     - Top: spine registers by query and a clock trunk
   * - top regions pass, global route
     - vue_top
     - reset register per region, tile branch without the fold-back; slew and hold repair on global-route wires
       (371 slew buffers, 153 hold buffers); 0 overflow after 21 rounds
     - -99.2 (slice 0's merged registers into the SRAMs)
     - -14,347.1
     - +10.0
     - 0
     - not routed
     - not recorded
     - Top: reset per region, the tile branch rebuilt, and repair on global-route wires
   * - top regions pass, detailed route and whole sign-off
     - vue_top
     - 20 detailed routing iterations at 8 threads, GDS, whole sign-off run with DRC and LVS
     - -58.2 (spine idle return into the flush status)
     - -4,474
     - -11.9 at FF
     - 0 at global route
     - 75 router violations, 74 shorts; LVS 1 short; DRC 12 markers in 2 rules
     - 5,047.6
     - Top: reset per region, the tile branch rebuilt, and repair on global-route wires
   * - hold ECO probes on the trunk pass
     - vue_top
     - 101 hold buffers, routing only their nets, with and without an extraction of the database first
     - -227.3 (input, unchanged)
     - -10,433.0
     - -38.0 before the ECO
     - not run
     - 341,250 violations at 20% of the first pass with the extraction, 36 without
     - not recorded
     - Top: reset per region, the tile branch rebuilt, and repair on global-route wires
   * - top strips pass, global route
     - vue_top
     - idle flags reduced per spine, slice registers kept, M7 strips of 0.6 um, leaf buffers moved, balance on
       calibrated clock wires (769 hold buffers after the tree); slew and hold repair on global-route wires (449 slew
       buffers, 165 hold buffers); 0 overflow after 22 rounds
     - -147.2 (flow SDC only: ``scan_en`` into the fabric crossings); core clock -33.6
     - -10,396.3
     - +10.0
     - 0
     - not routed
     - not recorded
     - Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires
   * - top strips pass, detailed route and whole sign-off
     - vue_top
     - 20 detailed routing iterations at 8 threads (121 minutes), GDS, whole sign-off run with DRC and LVS
     - +6.7 (setup met at every corner)
     - 0
     - -7.6 at FF
     - 0 at global route
     - 72 router violations, all shorts at tile sides; LVS 2 shorts; DRC 14 markers in 4 rules
     - 5,121.9
     - Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires
   * - hold ECO on the strips pass
     - vue_top
     - 64 cells and the 12 violating nets routed again, M7 strips of 2 um
     - -31.4 (flow SDC, input)
     - -358.0 (flow SDC, input)
     - -19.7 before the ECO (flow SDC)
     - not run
     - stopped with DRT-1231 in the third iteration (611 violations after the second); no result
     - not recorded
     - Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires
   * - top next pass (2 um strips), global route
     - vue_top
     - M7 strips of 2 um, slew repair at 30% margin (783 buffers on 461 nets), ``scan_en`` into the fabric domain given
       one fabric period in the flow SDC; 2,764 hold buffers after the tree; 0 overflow after 11 rounds
     - +9.7
     - 0
     - +5.0
     - 0
     - not routed
     - not recorded
     - Top: idle flags reduced per spine, M7 strips at the tiles' sides, and a balance on calibrated clock wires
   * - top next pass, detailed route
     - vue_top
     - routed at 12 threads in 61 minutes; routing and LVS checks of the sign-off pass on it
     - +54.6 (flow SDC, extracted)
     - 0
     - -15.5 (flow SDC, extracted)
     - 0
     - 0 router violations; DRC not run
     - not recorded
     - Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
   * - hold ECO on the next pass
     - vue_top
     - 3 clock leaves split, 10 pad stages off and 2 added, 65 hold buffers, 678 nets routed again; trunk check passes;
       sign-off run stopped before its DRC ended
     - +44.0 (sign-off, SS)
     - 0
     - +0.4 at FF (sign-off)
     - 0
     - patch wires lost to an extraction before the write (24,369 M2 minimum-area markers), 9 wires missing from the
       GDS at 3 nm wire ends; DRC not judged
     - not recorded
     - Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
   * - hold ECO on the next pass, run again
     - vue_top
     - written before its extraction; 13 buffers for far clock registers, 3 detoured nets split, 62 hold buffers, 806
       nets routed again; routing, LVS, slack, clocks and electrical checks of the sign-off pass (``--only``); trunk
       check fails by 4 ps on tiles 6 and 7 at SS
     - +46.3 (sign-off, SS)
     - 0
     - +1.3 at FF (sign-off)
     - 0
     - 0 router violations; LVS passes; DRC not judged
     - not recorded
     - Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
   * - hold ECO on the next pass, third run
     - vue_top
     - balance on measured chain gains and sized tile-pair buffers, tile views without their driving cell; 5 pad
       stages off and 1 added, 92 hold buffers, 1,388 nets routed again; slew mode: 1 net split, 1 driver to SLVT;
       whole sign-off run (27 passed; DRC failed only its pending row); trunk check, flat timing, cells, GDS and IR
       report pass
     - +46.5 (sign-off, SS)
     - 0
     - -0.074 at FF on 1 endpoint (sign-off)
     - 0
     - 0 router violations; DRC passes on 264 of 1,320 windows; LVS passes
     - 5,172.7
     - Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
   * - ECO fast mode on the third run
     - vue_top
     - hold repaired with the fast corner alone loaded: 3 hold buffers, 49 nets routed again at 14 threads; whole
       sign-off run ``SIGNOFF PASS vue_top: 29 passed``; trunk check, flat timing, cells and GDS check pass
     - +46.0 (sign-off, SS)
     - 0
     - +4.5 at FF (sign-off)
     - 0
     - 0 router violations; DRC passes on 264 of 1,320 windows; LVS passes
     - 5,173.0
     - Top: 2 um M7 strips, slew margin at global route, and the hold ECO with clock balance on extracted wires
   * - release run, make signoff from a clean checkout (commit ``e058b24``, resumed twice, the third part at
       ``75f384a``, release 1.0)
     - both
     - ended, every step passing but the trunk check (tap means 28.4 ps apart at SS against the plan's 25 ps):
       ``SIGNOFF PASS vue_tile: 27 passed`` and ``SIGNOFF PASS vue_top: 29 passed`` with eight placed tiles, flat
       timing, IR report (VDD 2.565%, VSS 2.476% for both levels at 1.25 times), scan shift of both levels, netlist
       figures, hand-off views with their checks; 608 minutes over three parts, about 7.6 hours without stops
     - tile +110.5; top +44.5 (sign-off, SS); flat +40.4
     - 0
     - tile +5.5; top +7.0 at FF (sign-off); flat +5.5
     - 0
     - both pass (top: DRC on 264 of 1,320 windows, LVS)
     - tile 4,445.3; top 5,189.6
     - Release run: make signoff from a clean checkout
   * - trial: the hold ECO's split mode on a copy of the release's routed top (8 threads)
     - vue_top
     - split mode routed (240 nets, 0 violations, 75 min) and extracted; the balance after it run without a route
     - +48.1 (the mode's session)
     - 0
     - -10.3 (before the hold repair)
     - 0
     - 0 router violations
     - not read
     - Release run: make signoff from a clean checkout

   * - make signoff with the mended register block (commits ``3a8a58e`` and ``88ea085``, working checkout, two parts)
     - both
     - both levels signed off (``SIGNOFF PASS vue_tile: 27 passed``, ``SIGNOFF PASS vue_top: 29 passed``); the top's
       ECO in four modes, trunk check fails on the SRAM lead at FF (29.1 ps against 30)
     - tile +110.5; top +30.1 (flat +24.9)
     - 0
     - tile +5.5; top +3.2 (flat +5.5)
     - 0
     - 0 router violations
     - top 5,164
     - Register block mend: DONE after START and hreadyout in the fabric reset

   * - make signoff with the irq mend and the SRAM lead floor (commit ``23c305b``, working checkout), stopped
     - both
     - tile signed off (``SIGNOFF PASS vue_tile: 27 passed``); top routed and through its ECO's hold mode, stopped in
       the slew mode for a setup miss that the hold repair made
     - -62.4 after the hold mode (+37.7 before the ECO)
     - -86.4
     - +7.7
     - 0
     - 0 router violations
     - not read
     - Register block: irq in the fabric reset

   * - make signoff with the hold repair's 100 ps setup margin (commit ``495a601``, working checkout)
     - both
     - tile signed off again (``SIGNOFF PASS vue_tile: 27 passed``); top through its ECO's four modes, trunk check
       passes, ``SIGNOFF FAIL vue_top``: clock slew 66.9 ps at TT at ``scan_out_stage_35`` (1 pin); flat timing passes
     - +43.2 (top sign-off)
     - 0
     - +1.1 (top sign-off)
     - 0
     - 0 router violations
     - not read
     - Register block: irq in the fabric reset

   * - main's run: make signoff with the ECO's clock slew pass (commit ``b44695e``, working checkout, resumed from the
       routed top)
     - both
     - ``SIGNOFF PASS`` at both levels (top: 29 passed); every step passes, the trunk check among them
     - +43.1 (top sign-off)
     - 0
     - +0.7 (top sign-off)
     - 0
     - 0 router violations
     - 5,186.6
     - Register block: irq in the fabric reset

Checks of the project's own that were seen to fail once on a bad input are listed in the record Own checks seen to fail.
