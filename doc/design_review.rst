Design review
=============

The plan was reviewed before design work, on the requirements and the plan alone. Concrete cases were worked through
ordinary operation, through limits, errors and mode changes, and through the budgets, and only faults that a failing case
shows are listed. Findings that several passes reported are merged into one row. A second review of the plan added the
five cases S1 to S5.

The plan carries every fix below, and the interface specification states the rules that the fixes add. A finding is closed
when the test or run in its row passes.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Every lane goes to one tile with random vertices. A cycle model of eight FIFO lane queues with per-bank order retires
       2.67 updates a cycle (2.97 with no vertex repeated), because a bank's next update waits behind another bank's head in
       the same queue. Only bank-balanced beats reach 4.00.
     - The rate of 4 a cycle and the power workload are defined on bank-balanced crowded beats (two lanes to each bank, no
       vertex repeated within 6 cycles in a bank). Crowded traffic with random vertices is measured and reported, not held
       to 4.
     - Tile bench crowded run (``tile_updates_per_cycle`` at least 4). Tile bench crowded run with uniform random indices,
       which prints its own figure. Throughput trace of the message model.
   * - R2
     - high
     - Two lanes of one beat go to one vertex. With the window counted in grants, the second update is blocked, no other
       update of the bank may pass it, no grant happens and the window never shifts. The queues fill and ``edge_ready``
       stays low.
     - The window holds the grants of the last 6 cycles and shifts every cycle, with an empty entry in a cycle without a
       grant.
     - Deadlock check of the pipeline model. Tile bench runs with same-vertex lanes in one beat and in back-to-back beats,
       with a progress watchdog.
   * - R3
     - high
     - A lone ``edge_last`` beat follows an idle gap. In the cycle after its acceptance all credits read full, every tile
       reads idle and the spines are empty, so FLUSH ends while the beat still waits in the skid buffer. Its writes are
       missing from DRAIN.
     - FLUSH starts when the distributor dispatches the ``edge_last`` beat. It ends on all credits back and all tiles idle,
       read no earlier than the spine depth plus 2 cycles after that dispatch.
     - Flush check of the message model. Top bench runs with a single-lane and an eight-lane ``edge_last`` beat after a
       30-cycle gap, with the drained interval compared against the reference model.
   * - R4
     - medium
     - The five phases are sent in Gray code. IDLE, LOAD, RUN, FLUSH and DRAIN form an odd cycle, so DRAIN to IDLE (and a
       core reset from some phases) changes two bits, and the fabric can read FLUSH after DRAIN.
     - The phase crosses with the flags and count increments in one snapshot handshake.
     - Top bench run that reads STATUS in every fabric cycle around each phase change, over many clock-phase offsets.
       Sign-off crossing check on the snapshot.
   * - R5
     - high
     - After one iteration the START toggle is 1 at both ends. A core reset alone clears the core's copy, and a START is
       decoded that nobody wrote. A fabric reset alone gives the mirror case. A CTRL write right after START can be sampled
       with mixed OP bits.
     - Each reset is also synchronized into the other domain and clears that domain's end of every handshake. Requests
       are ignored until both ends are out of reset. OP is copied into the request register at the START write and held
       until the acknowledge.
     - Top bench runs with each reset alone in IDLE and in RUN after an odd number of iterations, with the phase and
       CMD_ERR watched for 200 cycles. Top bench run with START followed at once by a CTRL write, over 20 clock-phase
       offsets.
   * - R6
     - high
     - A CTRL write in the first fabric cycle after ``fabric_rst_n`` rises completes with OKAY while the slave is still in
       synchronized reset, and is lost. A read there returns 0.
     - The address phase is captured in flops that the synchronized reset does not clear, and ``hreadyout`` is held low in
       a data phase until the synchronized reset has ended.
     - Top bench run that releases ``fabric_rst_n`` on a fabric edge, writes CTRL in each of the next 4 cycles in turn and
       reads it back.
   * - R7
     - medium
     - With the counters in the core domain, a core reset alone zeroes UPDATES, ERRORS and ITERATIONS at the next
       snapshot, and a fabric reset alone brings them back. Nothing sets STATUS.CORE_RESET for a core reset in IDLE.
     - The count registers are in the fabric domain and add the core's increments at each snapshot. The core reset, as
       synchronized into the fabric domain, sets CORE_RESET.
     - Top bench runs that read the counts and STATUS 20 fabric cycles after each reset alone, in IDLE and in RUN.
   * - R8
     - high
     - Scaled from a measured ASAP7 top (1.3% at 1.6 W/mm2 with 2,500 um2 a bump), a checkerboard at 45 um (4,050 um2 a
       bump of each rail) at 2 to 3 W/mm2 drops 2.6% to 3.9% with a mesh of stock strength. That is over the top's share
       of 1.8% in the first split, while the tile needs far less than 0.6%.
     - The split is 0.4% for the tile and 2.0% for the top (2.4% at peak, 3% at 1.25 times peak). The M9, M8 and M7
       straps are sized by calculation for at least twice the reference conductance, with source points over each bump's
       footprint. An early IR run of the top grid comes before the tile outline is frozen.
     - Early IR run of the top grid with estimated tile currents. Sign-off IR at both levels (the routed tile reads
       0.18% a rail). The project's IR maps at 1.25 times peak power (``make check-ir-map``: 0.80% VDD and 0.77% VSS
       on the top after global route, with the tile's sign-off power and the top's own power estimated).
   * - R9
     - medium
     - With the tile taken from ``v[12:10]``, a vertex-order sweep sends all 8 lanes of 128 beats in a row to one tile,
       and the engine runs at 4.11 updates a cycle.
     - The tile is taken from ``v[2:0]`` and the local index from ``v[12:3]``. A load or drain beat then touches one
       half-word in one bank of every tile, and each SRAM column carries only its own tile's 32 bits.
     - Top bench spread runs with random indices and with a vertex-order sweep (``engine_updates_per_cycle`` at least 8).
   * - S1
     - high
     - The host sees CORE_RESET and writes START at once. The write completes with OKAY while the core end of the START
       handshake is still in reset, and the request is ignored because both ends are not yet out of reset. The START is
       acknowledged on the bus and lost. The phase stays IDLE, CMD_ERR stays clear and DONE never comes.
     - A CMD write is held with ``hreadyout`` low while the core reset, as seen in the fabric domain, is asserted, and
       while an earlier START is unacknowledged. The stall does not look at ``hwdata``, to keep ``hwdata`` out of the
       ``hreadyout`` path. The fabric's copy is taken from the core's synchronized reset, so it is released only after the core end
       is out of reset.
     - Top bench run that writes START during a core reset and in each of the first fabric cycles after ``core_rst_n``
       rises, and checks that LOAD is entered and CMD_ERR stays clear.
   * - S2
     - high
     - A master presents a CTRL write at or just before the assertion of ``fabric_rst_n``. The capture flops that the
       synchronized reset does not clear (fix of R6) hold it through the reset, and it is completed afterwards. A write
       sent before the reset then takes effect after it, and CTRL is not 0 after the reset. Stale contents of the capture
       flops at power-up can be executed the same way.
     - A transfer that is held while the synchronized reset stays asserted 4 fabric cycles after its capture is discarded,
       and ``hreadyout`` returns high. A transfer captured later completes once the reset has ended. The minimum reset
       length of 8 fabric cycles keeps the synchronized reset asserted long enough for the discard. While
       ``fabric_rst_n`` itself is low, it drives ``hreadyout`` high and ``hresp`` low through gates, keeps a START from
       being taken and holds ``irq`` low from the next fabric edge, and the synchronized reset undoes any other write or
       late event.
     - Top bench run that asserts ``fabric_rst_n`` in each cycle of a CTRL write (address phase, data phase) and reads
       CTRL back as 0 after the reset, together with the R6 run. The ``reset_hready`` run asserts ``fabric_rst_n`` 0.2,
       0.7 and 1.2 ns into the data phase of a read, a CTRL write, a START, both ERROR cycles and a CMD write held by a
       core reset, checks ``hreadyout`` high and ``hresp`` low at every fabric edge while the pin is low, power-up
       included, and checks that the cut transfer had no effect. The ``reset_irq`` test, in the ``reset_fabric`` run,
       cuts a CTRL write that sets IRQ_EN while DONE is set 0.2, 0.7 and 1.2 ns into its data phase, asserts
       ``fabric_rst_n`` in each of the first 12 fabric cycles after the last drain beat with IRQ_EN set (cycles 4 to 9
       at three points of the cycle), and checks ``irq`` low from the first fabric edge while the pin is low and the
       registers and counts at their reset values after it.
   * - S3
     - medium
     - The plan named DONE, CMD_ERR, INDEX_ERR and ``irq`` but not how they clear. With the flags copied as levels in the
       snapshot, a write-1-to-clear is undone by the next snapshot, and an event that arrives in the cycle of a clear is
       lost, so ``irq`` does not rise for it.
     - The flags cross from the core as events in the snapshot. They are sticky write-1-to-clear bits in the register
       block, and an event wins over a clear in the same cycle. An accepted START write clears DONE. A DONE that the
       core records before it takes a START is dropped, and each snapshot carries the START acknowledge parity, so the
       fabric ignores DONE from a snapshot sampled before the core took its latest START or arriving in the START's
       completing cycle.
     - Top bench register run that clears each flag around its event over clock-phase offsets and follows ``irq``, and
       checks that a START write clears DONE. The ``done_start`` run writes START in each of the first 12 fabric cycles
       after the last drain beat, reads STATUS in every free bus cycle and follows ``irq`` at every fabric edge until the
       new iteration's drain ends, and checks that DONE stays clear and ``irq`` low until then.
   * - S4
     - medium
     - The plan kept 3 spare latency cycles for placement but gave the credit loop no bound. Two of them spent west of the
       queues make the loop 9 cycles, so 8 credits carry 8 / 9 of an update a cycle on each lane, and the engine runs at
       7.1 updates a cycle, under the 8 required.
     - The credit loop is budgeted at 8 cycles. As built it is 8 for the far tile row and 7 for the near row, because the
       lane queue loads its head register a cycle after the store. The spare latency cycles may only be spent east of
       the queues, and no register may be added to the far-row loop.
     - Top bench spread runs, in which the vertex-order sweep loads every lane of every tile, far row included
       (``engine_updates_per_cycle`` at least 8).
   * - S5
     - medium
     - With ``BANKS = 3`` the plan's mapping takes the bank from ``l[1:0]``, which names a fourth bank, and its interval
       of 8,192 vertices and 1,024 beats does not scale. A tile with 3 banks holds 768 vertices.
     - The mapping is defined generically (bank ``l mod BANKS``, row and half from ``l div BANKS``), with ``256 x BANKS``
       beats, and indices from ``2048 x BANKS`` up are rejected. The design is built with ``BANKS = 4``.
     - Reference model and RTL written with the generic rule. Tile and top benches at ``BANKS = 4``, with out-of-range
       indices up to 65,535. ``BANKS`` of 2 and 3 are not simulated, because the benches do not override parameters.
   * - C1
     - high
     - Sign-off run of the balanced top (run record "Top: the first whole sign-off run with DRC and LVS, and the clock
       leaves balanced", section "Detailed routing and a sign-off run of the balanced top"). ``vtx_out_ready`` arrives
       530 ps into the cycle and fans out through the drain buffer's pop, count, read pointers and group enables, and
       misses setup at SS by 53.8 ps on 50 endpoints.
     - ``vtx_out_ready`` is registered behind a skid stage at the port. It only selects the loads of the port and skid
       registers, and the drain buffer and the rest of the vertex port see the stage's ready from a flop. The drain
       reservation ends where a beat leaves the buffer, so its six slots still give one beat a cycle.
     - Top bench drain runs with random ready gaps and with ``vtx_out_ready`` held high (1,024 beats in 1,024 cycles).
       The ``reset_core`` run holds the last drain beat at the port through a core reset and checks that DONE, ``irq``
       and ITERATIONS stay clear. It fails on a copy whose drain end counts pops only. It passes on a copy without the
       early-reset term of the drain end, because the control and the crossing are in reset from the same edge, so that
       term is not observable at the ports. Sign-off setup check at SS on the next top run.
   * - C2
     - high
     - Sign-off run of the trunk pass (run record "Top: spine registers by query and a clock trunk"). One register held
       the synchronized core reset for all of the top's own logic. The placer put it in the north band of the east spine,
       and its fan-out to both distributor spines and the vertex port crossed the die through two long buffered wires:
       setup missed by 227.3 ps at SS on 71 endpoints, every one on that fan-out.
     - The synchronized reset is registered once for each region, all on the same edge: the control, edge port,
       crossings and credit counters (``core_reset_n``), the vertex port (``vertex_reset_n``), each spine
       (``g_spine_reset``) and each tile's vertex slice (``g_tile`` ``slice_reset_q``). The top's logic leaves reset in
       the same cycle as before, so the reset lengths and port behaviour do not change.
     - Top bench (every reset run, 15 of 15 items) and the four-state check on the RTL. Sign-off setup at SS on the next
       routed top.
   * - C3
     - high
     - Sign-off run of the regions pass (run record "Top: reset per region, the tile branch rebuilt, and repair on
       global-route wires"). The distributor's flush status reduced all eight idle flags in one expression, and
       synthesis mixed flags of both spines in one gate: the path from spine 0's ``idle_return[2]`` (south row, west
       spine) went to a gate at the east spine and back, and missed setup by 58.2 ps at SS.
     - Each spine's four flags are reduced beside that spine on a kept net (``spine_idle``), and the flush status takes
       the two results. The function and the cycle in which the flush status changes are as before.
     - Top bench (15 of 15 items), its mutants and coverage on the RTL; the tile bench. Sign-off setup at SS on the
       strips pass: met at every corner (+6.7 ps; run record "Top: idle flags reduced per spine, M7 strips at the
       tiles' sides, and a balance on calibrated clock wires").

Review of the top floorplan and clock trunk
-------------------------------------------

The spine placement by query and the clock trunk were reviewed against a trial of the new flow on the earlier netlist
(placement, and the tree with placement parasitics) and the placement of the new netlist. The crossing counts come
from the placed databases, with each net at the median height of its pins and the tiles blocking horizontal wiring,
not from a global route.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - F1
     - high
     - The spine channel at the foot of the north row carries 571 (spine 0) and 598 (spine 1) nets on the new
       netlist's placement, 99% and 103% of its 579 through tracks, against the budget's 404. The placer puts the
       distributor's head registers and credit counters in the middle strip at north-row height, so about 40% of each
       spine's feed enters through the row channel and climbs the spine channel beside the 336 near-to-far nets.
     - None in this pass. The track budget is corrected. Holding the head registers and counters in the north band
       would move the feed onto the band's tracks over the SRAM columns (F3).
     - Global route of the trunk pass: 0 overflow after 32 rounds. Its routed tile branches, which run down the spine
       channels, brought the tile registers 53 to 117 ps after the register mean at SS (``make top-clock-check``
       fails), so F1 stays open. On the regions pass the north pairs' branch no longer crosses the foot of the north
       row, and their routed arrivals stayed within 4 ps of the global route's.
   * - F2
     - medium
     - The row channel carries 293 and 281 nets beside tiles 1 and 4, against the budget's "under 100", for the same
       reason as F1.
     - Budget row corrected. Under 75% of its tracks.
     - Global route of this pass.
   * - F3
     - medium
     - The SRAM columns overhang 15.4 um of the north band's 19.9 um and block M1 to M4, so a cut of the band across a
       column has about 420 tracks, not 925. Band use measured 250 and 301 nets over the tiles and 106 and 36 over
       columns 1 and 4.
     - Budget row corrected.
     - Global route of this pass.
   * - F4
     - high
     - The SRAM clock lead comes from the tap balance alone. Before the balance the SRAM clocks led by only 28.1 to 53.8
       ps at SS and 9.7 to 33.8 ps at FF, and a tree that came out balanced would leave tile 0's bank 3 about 27 ps less
       lead at FF, near zero hold slack.
     - ``make top-clock-check`` fails the routed top where an SRAM clock leads the register mean by less than 30 ps at
       either corner (it fails on the balanced top of the earlier pass, which has no trunk).
     - ``make top-clock-check`` on the routed top: the SRAM clocks lead by at least 84.0 ps at SS and 45.0 ps at FF on
       the trunk pass, and the SRAM inputs meet hold.
   * - F5
     - medium
     - SRAM input hold at FF is +26.7 ps at worst on the trial tree (tile 0 bank 3: the tile's clock-to-output of about
       184 ps and the bank select against the SRAM clock at 313.9 ps and 50 ps of hold). 343 pins are under 40 ps, and a
       routed SRAM clock 30 ps later would put them under the repair margin. The timing margins table assumed 27 ps for
       the launching cell, not the tile's own output path of about 59 ps.
     - Hold repair after the tree, and the hold ECO on the routed top.
     - Sign-off hold at FF on the routed top.
   * - F6
     - medium
     - Port skew passes on the trial tree with 37.8 ps to spare (vertex port -15.3 to +21.0 ps at SS across six taps),
       but the outer and inner taps carry 100 to 150 um more trunk wire than the spine taps, and nothing rebalances
       after global routing. Long segments 30 to 50% longer once routed would bring the vertex port to about 50 ps.
     - None before routing. The plan's "two to four taps" is corrected to six for the vertex port.
     - Sign-off port skew on the routed top, which passes on the trunk pass at every corner. ``make top-clock-check``
       (tap means within 25 ps), which fails at SS on the trunk pass (54.1 ps).
   * - F7
     - medium
     - The fabric chain's end flop ``scan_out_stage_35`` sits beside its port at x of about 350 um, while the other 234
       fabric sinks lie at x 65 to 127 um, and its clock comes 97.3 ps (SS) after the fabric mean. The sign-off holds
       ``fabric_clk`` port registers to 125 ps, so 28 ps remain.
     - None in this pass. The scan ports could move beside the AHB pins.
     - Sign-off port skew of ``fabric_clk`` on the routed top.
   * - F8
     - medium
     - Five of the twelve tap buffers ended 20 to 47 um from the points that ``clock_trunk.tcl`` gave them, three of
       them in bank channels, inside the tree step (legalization after it moved cells at most 15.4 um).
     - None. The cause was not found.
     - ``make top-clock-check`` (tap means within 25 ps).
   * - F9
     - low
     - The tap balance only raises its target. On the trial one tap was overpadded by 10 ps in the first round, and the
       second round padded eight taps to meet it, which raised the mean by 45 ps at SS.
     - None in this pass.
     - ``make top-clock-check`` (tap means within 25 ps).
   * - F10
     - low
     - The tile branch can only take stages. If the tile's insertion delay grew by more than the three stages that the
       balance gives back (67 ps at SS, 40 ps at FF), the tiles would come late with no correction, and an earlier
       tile costs SRAM hold one for one.
     - The tile's Liberty views are inputs of the tree stage, so a new tile view builds the top's tree again.
     - ``make top-clock-check`` (tile registers within 15 ps of the mean), which fails on the trunk pass (+52.7 to
       +117.2 ps at SS) and on the regions pass (+46.0 to +73.7 ps), from the routed wires rather than from the tile's
       views.
   * - F11
     - low
     - The credit loop's eight cycles across the new spine placement: the longest wires are 127 to 166 um (dispatch) and
       263 um (return register to counter), with 232.5 ps and 547.2 ps of setup slack at SS.
     - None needed.
     - Sign-off setup at SS on the routed top.
   * - F12
     - low
     - ``spine_place.tcl`` breaks a tie between the last tile row and the first band row only by its stable sort, and
       its fallback rows reach beyond the tile rows. The floorplan check holds the spine flops but not the inverters on
       their outputs.
     - None in this pass.
     - Floorplan check (``spine registers``).
   * - F13
     - low
     - The chain end flops take the chain's last output on D as well, so in function mode the 32 tile chains make timed
       paths across the north band to x of about 350 um, and every chain gains one bit and one inversion.
     - Timed in function mode by the sign-off. The scan shift simulation follows each chain through its end flop.
     - Sign-off setup and hold in function mode. Scan shift simulation on the routed top.

Checked without a finding
-------------------------

The review also worked the following through the plan and found no fault:

- the 6-cycle window against the grant-to-write and read edges
- masked half-word writes
- 6-bit sequence numbers, which do not alias under 64 credits a tile
- order of updates to one vertex across queues
- the 9-cycle latency
- the FP32 and INT32 semantics
- the tile area (about 59 x 118 um at 58%)
- the east-edge pins on M4 (about 2,500 tracks for 584 pins)
- the SRAM column against the north and south bands
- the SRAM read path (about 0.9 ns of setup slack)
- the SRAM input hold at FF with the early SRAM clock (about 35 ps)
- the grant loop (450 to 800 ps of logic at SS)

Findings of the protocol models
-------------------------------

The models found no fault in the design as planned. Their mutants, and what their writer had to decide, give these rows.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - M1
     - high
     - Message model with FLUSH started at acceptance of ``edge_last`` and read in the next cycle: flush ends while an
       update is in flight (the R3 case, reproduced).
     - None needed. The design starts FLUSH at dispatch, as R3 fixed.
     - Message model mutant in ``make model``. Top bench flush run: a lone one-lane ``edge_last`` beat after a 30-cycle gap.
   * - M2
     - high
     - Pipeline model with a window of 5 entries: a read misses an earlier write of the same row and half.
     - None needed. The window is derived from the pipeline (write edge 7 minus read edge 1 gives 6).
     - Pipeline model mutant. Tile bench hazards run, every distance 0 to 8 between two updates of one row and half.
   * - M3
     - high
     - Pipeline model with the window counted in grants: deadlock (the R2 case, reproduced).
     - None needed. The window shifts every cycle.
     - Pipeline model mutant, caught by the deadlock check. Tile bench same-vertex run.
   * - M4
     - medium
     - The far row's credit loop measures exactly 8 cycles against 8 credits, so any added register on it breaks the
       engine rate.
     - Stated as a rule in the specification (no register may be added to the far-row loop). A study on a copy of the
       design found one one-cycle stall in 157,482 cycles with uniform random indices at depth 8, and none at 10 or 12.
     - Top bench spread runs, vertex-order sweep and 20,000 random beats.

Each model case also became a bench test, as the last column says.
