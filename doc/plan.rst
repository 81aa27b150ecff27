Plan
====

Woolly-VUE is a scratchpad vertex-update engine for graph analytics, built in ASAP7 for a core clock of 850 MHz. An
iteration preloads an interval of 8,192 32-bit destination vertices into 32 two-port SRAMs, applies a stream of edge
updates to it with one reduction operation, and drains it. Up to eight updates arrive in each cycle. Each update is a
read-modify-write of one vertex, and updates to one vertex take effect in arrival order.

We build the engine at two levels. The update tile ``vue_tile`` is hardened once and placed eight times. The top
``vue_top`` contains the 32 SRAMs, the distributor that routes each update to its tile, the vertex port, the AHB-Lite
registers, and the clock, reset and power structure. The sizing parameter ``BANKS`` (bank lanes per tile) is 4. The
architects accept 2 to 4 after trial synthesis, and a tile's peak rate and the interval scale with it. Every figure in
this note is for ``BANKS = 4`` unless a general rule is given.

The interface specification states what is seen at the ports and registers, and it takes precedence over this note. Figures
that rest on cell estimates, on the typical-only SRAM timing or on the planned power density are marked as estimates. Table
cells that read *trial synthesis*, *RTL freeze* or *sign-off* are filled in from those runs.

Iteration
---------

An iteration passes through IDLE, LOAD, RUN, FLUSH and DRAIN. A START request in IDLE samples ``CTRL.OP`` and holds it on
``cfg_op`` for the whole iteration. LOAD takes exactly ``256 x BANKS`` beats (1,024) on ``vtx_in``. RUN takes edge beats
until one with ``edge_last`` is accepted. DRAIN offers 1,024 beats on ``vtx_out``, and the last one taken returns the engine
to IDLE with a DONE event.

FLUSH starts when the distributor dispatches the beat marked ``edge_last``, not when the edge port accepts it, because the
beat can still sit in the skid buffer after acceptance. FLUSH ends when all 64 credits are back and every tile reports idle.
Both are read no earlier than the spine depth plus 2 cycles after that dispatch, so the last write has reached its SRAM
before DRAIN reads it.

Vertex ``v`` is owned by tile ``v mod 8`` at local index ``l = v div 8``. Within a tile, bank is ``l mod BANKS``, slot is
``s = l div BANKS``, half is ``s mod 2`` and row is ``s div 2``. For ``BANKS = 4`` these are ``v[2:0]``, ``l[1:0]``,
``l[2]`` and ``l[9:3]``. The interval holds ``2048 x BANKS`` vertices, and an index of ``2048 x BANKS`` or more is dropped
and counted. We take the tile from the low bits because consecutive vertices then spread over all eight tiles, and a
vertex-order sweep runs at the spread rate.

Load and drain beat ``k`` holds vertices ``8k`` to ``8k+7``, and vertex ``8k+j`` is tile ``j`` at local index ``k``. A beat
is therefore one half-word write (or read) in bank ``k mod BANKS`` of every tile. Each SRAM column needs only its own tile's
32 bits of the beat, which keeps the vertex strips narrow.

Units
-----

Top units, on ``core_clk`` unless noted:

- ``vue_edge_in`` contains a two-entry skid buffer on the edge port (``edge_ready`` is driven from a flop), the index check
  and the tile decode.
- ``vue_distributor`` dispatches a beat whole, only when every valid lane has a credit for its tile's queue. It holds 64
  credit counters (8 tiles by 8 lanes, 8 credits each). Lane data is broadcast down two spines with a register stage per
  tile row, together with a valid bit per tile and lane.
- ``vue_control`` holds the phase machine, the flush detection and the increments of the update and error counts.
- ``vue_vertex_port`` sequences load and drain from the south band, with pipeline registers along the three vertex strips
  and a drain buffer behind a skid stage at ``vtx_out``. ``vtx_out_ready`` only selects the loads of the stage's port and
  skid registers, and the buffer sees the stage's ready from a flop, because the 530 ps input budget leaves too little of
  the cycle for the buffer's control (run record "Top: the first whole sign-off run with DRC and LVS, and the clock leaves
  balanced", section "Detailed routing and a sign-off run of the balanced top").

  A drain read holds one of six slots from issue until it leaves the buffer for the skid stage: request register, strip
  register, SRAM, return register, buffer output register and the pop. Six slots keep one beat a cycle going, so the
  buffer has five entries in front of its output register. The port and skid registers lie past the pop and take no
  slot, because with ``vtx_out_ready`` held high the skid register stays empty and the stage takes a beat in every
  cycle. DRAIN ends in the cycle after the last beat is taken, once every beat has left the buffer and the port register
  is empty.
- ``vue_bank_ram`` (32 copies) wraps ``fakeregfile_128x64``. It gives the read and write ports to the tile in RUN and FLUSH
  and to the vertex port in LOAD and DRAIN, and expands the 2-bit half mask to 64 bits.
- ``vue_ahb_regs`` (``fabric_clk``) is the 32-bit AHB-Lite slave with the seven registers. The count registers live here and
  add the core's increments at each snapshot, so a core reset alone leaves them.
- ``vue_cdc`` carries the START request with acknowledge from fabric to core, and phase, flags and count increments from core
  to fabric in one snapshot handshake. Five phases cannot be Gray-coded, so the phase never crosses on its own.
- ``vue_reset_sync``, ``vue_sync`` and ``vue_clock_gate`` are the only places where synchronizers and clock gates are
  instantiated.

Tile units, one bank lane per bank:

- Eight lane input registers feed eight lane queues. An entry holds the 10-bit local index, the 32-bit operand and a 6-bit
  bank sequence number (48 bits).
- Per-bank arrival counters hand out the sequence numbers, advanced in lane order within a cycle.
- The grant logic picks, for each bank, the queue head that carries the bank's next sequence number and whose row and half
  are not in the bank's hazard window.
- Each bank lane has a request register (drives ``bank_rd_*``), a read register with half select, four ALU stages (align,
  add, normalize, round, with the INT operations taking the same latency) and a write register (drives ``bank_wr_*``).

Pipeline and latency
--------------------

Cycle 0 is the cycle in which the lane register holds the update after the west-edge sampling edge. Without contention an
update moves as follows.

===== =======================================================
Cycle Stage
===== =======================================================
0     lane register
1     queue write (the entry becomes the head)
2     grant loop
3     read request leaves the east edge
4     SRAM read, data returns into the read register
5-8   ALU (align, add, normalize, round)
9     write leaves the east edge
===== =======================================================

The latency from the edge that samples ``upd_valid`` to the edge that launches ``bank_wr_en`` is 9 cycles, against the
specification's 12. We keep the 3 spare cycles for boundary or ALU stages that placement may ask for. They may only be
spent east of the queues, because a stage west of the queues also lengthens the credit loop (see Throughput and credits).

A grant in cycle ``g`` is written on the edge that ends cycle ``g+7``. A later grant ``g'`` of the same bank reads on the edge
that ends ``g'+1``. A read and a write of one row on the same edge return the old word, so the read must come on a later
edge than the write. This gives ``g'+1 > g+7``, so ``g'`` is at least ``g+7``, and the window must cover the 6 cycles
``g+1`` to ``g+6``. In general the window is the number of edges from the read to the write of one update. A stage added
between the read register and the write register widens it by one, and a stage ahead of the request register leaves it
unchanged. The pipeline model checks the window against the edges, and it must be rerun after every pipeline change.

Order and hazards
-----------------

- A bank grants only the head that carries the bank's next sequence number, so updates of one bank leave in arrival order
  whichever queue they wait in.
- At most 64 updates wait in a tile (8 queues of 8), so a 6-bit sequence number never aliases between two waiting updates of
  one bank.
- The window holds the row and half of each grant of the bank in the last 6 cycles. It shifts every cycle, with an empty
  entry in a cycle without a grant, so a head that matches is granted at most 6 cycles later.
- The globally oldest waiting update is always at a queue head and is always its bank's next, and the window empties within
  6 cycles, so the grant rule cannot deadlock. Two lanes of one beat to one vertex are the case that breaks a window counted
  in grants instead of cycles.

Throughput and credits
----------------------

- Spread traffic (uniform random indices, or a vertex-order sweep that puts one lane in each tile) is taken at one beat a
  cycle, 8 updates a cycle. The cycle model of the tile rules gives 8.00 for both.
- Crowded traffic with every lane to one tile, two lanes to each bank and no vertex repeated within 6 cycles in a bank is
  retired at 4 updates a cycle. This is the tile's full rate and the power workload.
- Crowded traffic with random vertices in one tile is measured and reported, not held to 4. The cycle model of eight FIFO lane
  queues with per-bank order gives 2.67 a cycle (2.97 with no vertex repeated), because a bank's next update can wait behind
  another bank's head in the same queue.

Each lane queue has 8 entries, and the distributor holds 8 credits for each tile and lane. A lane sustains one update a cycle
while the credit loop ``L`` is at most the credit count ``C``, because the rate is ``min(1, C / L)``. The loop for the far tile
row, from the dispatch that spends a credit to the counter update that makes it usable again, is planned as follows.

======================================== ======
Stage                                    Cycles
======================================== ======
dispatch, counter decremented            1
row-2 spine register                     1
tile lane register                       1
queue write                              1
head register loaded from the store      1
grant and pop, into the credit register  1
spine return registers                   1
counter incremented                      1
**loop for the far row**                 **8**
======================================== ======

The budget is 8 cycles, and 8 / 8 still gives one update a cycle. A loop of 9 would give 8 / 9 = 0.89 a lane, or 7.1 updates
a cycle for the engine, under the specification's 8. As built the far row uses all 8 cycles, because the lane queue loads
its head register a cycle after the store, and the near row uses 7. No register may be added on the far-row loop, so the
spare latency cycles are spent only east of the queues.

With no slack in the far-row loop, a head that waits several cycles (a burst on one bank, or the hazard window) can let one
(tile, lane) counter run dry. A study on a copy of the design measured one one-cycle stall in 157,482 cycles with uniform
random indices at depth 8 (9 seeds), and none at depths 10 and 12, which would cost about 880 and 1,660 flops a tile. We keep
depth 8, since the loss is about 0.001%.

Clocks and resets
-----------------

============== ============ ============ ==========================================================
Clock          Function     Scan shift   Loads
============== ============ ============ ==========================================================
``core_clk``   1.176 ns     10 ns        tiles, SRAMs, distributor, vertex port, control
``fabric_clk`` 2.5 ns       10 ns        AHB slave, fabric ends of the crossings
============== ============ ============ ==========================================================

- The SDC clock names equal the ports. Setup uncertainty is 3% of the period (35.3 ps and 75 ps), hold uncertainty is 8 ps,
  in both modes. Setup and hold are signed off at SS and FF, power at TT.
- The two clocks are asynchronous. Every crossing has a ``set_max_delay -ignore_clock_latency`` of at most one core period
  and a ``set_false_path -hold``, and no clock groups are used.
- The SRAM clock pins are clocked about 100 ps ahead of the tile registers at SS. This gives the SRAM inputs most of
  their 50 ps of hold without buffer chains (see Timing margins).
- The top's core clock runs on a trunk that the flow places in the bands and channels (``clock_trunk.tcl``), and the
  tree builder builds only below its twelve taps. The tree builder's own tree over the whole top was bent by the tiles,
  since clock wires cannot cross a tile horizontally, and its leaves were 115 ps apart on placement parasitics and
  250 ps once routed. The BUFx2 chains that balanced them at SS did not scale like the tree, so the SRAM clocks came
  122 ps after their registers at FF (run record "Top: the first whole sign-off run with DRC and LVS, and the clock
  leaves balanced").
- The trunk is built of BUFx12 on segments of at most about 100 um. From the root at the port it runs two stages down
  the middle strip to the centre of the row channel, one stage along the row channel to a hub at each spine, and from
  each hub one stage to three column nodes (outer strip, spine and inner middle strip). Each column node drives a tap
  in the north row and one in the south row, and every register belongs to the tap of its column and row. Every tap is
  eight stages from the port, so tap delays differ by wire only, and a region's own tree decides the rest.
- After the tree, each early tap gets further BUFx12 stages ahead of its buffer. The count minimizes the larger of its
  misses at SS and FF, because a BUFx12 stage scales with the corner as the trunk does (22.4 ps at SS, 13.5 ps at FF).
  No balance follows at global routing. Hold is repaired after the tree and once more on the global route's wires,
  since the routed tile branches of the trunk pass came late where placement parasitics had them balanced.
- The balance reads the clock wires at 0.75 times M5's capacitance. On the regions pass the stage loads of the trunk
  and the trees came to 0.56 to 0.86 times their placement estimate once extracted, since the clock nets' non-default
  rule doubles their spacing, and the register mean fell by 51 ps from global route to extraction while the tile
  branches, which have almost no wire, kept their delay. The tiles, padded to the estimate, came 46 to 74 ps after the
  mean once routed. With the calibrated estimate (strips pass) they came 24 to 56 ps after it, and the spine taps came
  out latest: the estimates do not follow the extraction alike for the register trees and the tile branches. The
  hold ECO on the routed top therefore sets the pad stages again on the extracted parasitics, before its hold repair
  (``clock_rebalance.tcl``): taps aim at the median tap mean, tile pairs at the register mean that follows, and a
  stage is taken off or added where that lowers the larger of the misses at SS and FF. On the regions pass's database,
  without routing the changed nets, it took 12 stages off and added 5, and left the tap means 15.0 ps apart and the
  tile registers -4.8 to +2.5 ps on the mean at SS (-0.9 to +12.2 ps at FF); it has not run through a route.
- On the release run the balance planned the taps 19.7 ps apart and they came 28.4 ps apart once routed: it had timed
  the nets of the far-load buffers, added just before it, without wire, and the column node's net of the west spine
  taps came out of the route with more wire than it had read (run record "Release run: make signoff from a clean
  checkout"). The far-load split therefore runs as an ECO mode of its own, routed and extracted before the hold mode's
  balance. A trim of the taps after the hold mode's route, for what its route moves, is planned and not written.
- Where a tap's registers wrap round a tile's corner, the tree builder leaves some H-tree buffers at branch points beside
  the tile: on the regions pass a leaf net ran 115 um to 12 registers in the north band and gave them 134 ps of clock
  slew at TT. After the tree, each tree buffer that drives only registers and stands more than 15 um from their
  centroid moves to it, before the balance.
- The SRAM clock pins take two stages after their column node (a column buffer and one buffer beside each SRAM),
  against the tap and the region's tree on the register side. The tile clock pins take a branch from the root for each
  spine: along the north band, one stage down the top of the spine channel, and there a buffer beside the north row's
  two pins and a stage to the row channel that feeds a buffer beside the south row's two pins. Each row's pair is
  padded on its own after the tree, so that the tile's registers (pin plus the insertion delay of the tile's Liberty,
  214 ps at SS and 125 ps at FF) meet the top's mean. The trunk pass ran one branch down to the row channel and back up
  to the north pins, across the foot of the north row twice, where the spine channel is full (review F1); its routed
  nets went round over M7, and the tile registers came 53 to 117 ps after the mean at SS (run record "Top: spine
  registers by query and a clock trunk", the trunk pass).

The trunk's figures on a trial placement of the earlier netlist, after the tap balance and before timing repair
(placement parasitics, run record "Top: spine registers by query and a clock trunk"):

=========================================== ================ ================
Figure                                      SS               FF
=========================================== ================ ================
register insertion delay, mean              545.8 ps         333.1 ps
register arrivals, first to last            530.5 to 567.6   319.3 to 357.2
tap means, first to last                    536.1 to 557.2   322.3 to 343.5
tile registers on the mean                  -9.4 to -7.1     -8.0 to -5.6
SRAM clock ahead of the mean                73.1 to 98.9     36.9 to 61.0
=========================================== ================ ================

- The port-skew limit is 58.8 ps. The edge port's registers stand in two taps and the vertex port's in six, whose means
  differ by at most 21 ps at either corner, and each tap's own tree spans 9 to 26 ps.
- The SRAM clock leads by 73 to 99 ps at SS, as the timing margins below assume, but only by 37 to 61 ps at FF. The hold
  margin at the SRAM inputs is therefore smaller at FF than the table below assumes, and the hold repair after the tree
  covers the difference.
- Both resets are synchronized in their own domain and used synchronously by every register, because no ASAP7 scan flop
  has an asynchronous reset. The core reset reaches each tile through a registered fan-out with one stage at the top and
  one at the tile's west edge. The top's own logic takes the synchronized core reset through one register for each
  region, all on the same edge: the control, edge port, crossings and credit counters; the vertex port; each spine; and
  each tile's vertex slice. A single register for the whole top missed setup by 227 ps at SS on the trunk pass, since it
  drove the distributor's spines and the vertex port across the die.
- Each reset is also synchronized into the other domain and clears that domain's end of the START and snapshot handshakes.
  A request is ignored until both ends are out of reset.

The minimum reset lengths follow from the handshakes that each reset must clear. Each is given in both clocks, so that it
holds whatever their frequencies.

- A core reset releases the core end of the handshakes before the fabric end, and the core end samples the fabric
  toggles on its first edge out of reset. The fabric end must be cleared by then, or a toggle left from the last START is
  taken as a new one. The fabric clears its end at most 3 fabric cycles after the core's reset register asserts (a cycle
  until the first synchronizer flop samples it, the second flop and the clearing edge). The core end leaves reset no
  earlier than the low time of ``core_rst_n`` after that register asserts, so the low time must exceed 3 fabric cycles.
  We ask for 4, which leaves a cycle for a synchronizer that resolves late.
- Within the core one edge of the synchronized reset clears every register. The tile leaves reset a cycle after the top,
  so its credit register must be cleared before the spine samples it, which takes 2 cycles. We set the core minimum at
  16 core cycles (18.8 ns), well above that.
- A fabric reset releases the fabric end first, and its synchronizers sample the core toggles on its first edge out of
  reset, so a stale acknowledge or snapshot would be taken as new. The core clears its end at most 3 core cycles after
  the synchronized fabric reset asserts (the same three steps), so the low time of ``fabric_rst_n`` must exceed 3 core
  cycles, and we ask for 4.
- Within the fabric one edge of the synchronized reset clears every register, and the pin itself holds ``hreadyout``
  high. We set the fabric minimum at 8 fabric cycles (20 ns), well above that.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile is a rectangle twice as tall as it is wide, at 58% utilization, and its outline is fixed at RTL freeze from the
cell area of the frozen netlist. The frozen outline is given at the end of this section. With the estimate of 27,000 cells at about 0.15 um2 placed:

- cell area 27,000 x 0.15 = 4,050 um2
- core area 4,050 / 0.58 = 6,983 um2
- width ``sqrt(6,983 / 2)`` = 59.1 um, height 118.2 um
- on the kit's grid, 1,095 sites of 0.054 um (59.13 um) by 438 rows of 0.27 um (118.26 um)

Note that the scan flops alone take a large part of the estimate. About 6,500 SDFHx1 cells of 1.35 x 0.27 um are 2,370 um2,
59% of 4,050 um2, which leaves about 0.08 um2 for each of the other 20,500 cells. We expect trial synthesis to move the
outline. The top below allots 60 x 120 um to each tile, which leaves about 3% of area for that growth.

The first netlist has 27,243 cells in 3,733.0 um2 with 5,730 flops. The outline is sized from that area, plus the growth of
the flops into their scan twins (417.7 um2) and about 52 um2 of taps, divided by 0.58. Solving ``(W - 1.08)(2W - 1.08) = A``
for a 0.54 um margin and rounding up to a 0.27 um grid gives a die of 61.02 x 122.04 um and a core of 59.94 x 120.96 um. The
top's placement uses this outline, which is 1.02 um wider and 2.04 um taller than the 60 x 120 um it allotted.

The RTL was frozen at commit ``27b636e``. The tile's RTL did not change after its first netlist, so the frozen netlist
is the same 27,243 cells in 3,733.0 um2 with 5,730 flops, and the derivation above holds:

- scan growth 5,730 x 0.0729 = 417.7 um2 (SDFHx1 against DFFHQNx1), taps about 52 um2
- needed core ``(3,733.0 + 417.7 + 52) / 0.58`` = 7,246 um2
- ``(W - 1.08)(2W - 1.08) = 7,246`` gives ``W`` = 61.0 um, rounded up to the 0.27 um row grid and an even number of
  rows: die 61.02 x 122.04 um, core 59.94 x 120.96 um (7,250.3 um2), 58.0% filled

The floorplan script now sets this outline as a fixed die area and reports the fill of the netlist it is given, so a
netlist that would need another outline shows up in the floorplan log rather than moving the tile.

Rows run east to west. The lane queues sit along the west edge, the grant logic beside them in the middle of the west half,
and the four bank lanes in horizontal bands in the east half, each facing its SRAM.

Tile pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - West
     - East
   * - ``upd_valid`` 8, ``upd_index`` 80, ``upd_operand`` 256
     - 344
     -
   * - ``upd_credit`` 8, ``upd_idle`` 1, ``cfg_op`` 2
     - 11
     -
   * - ``core_clk``, ``core_rst_n``, ``scan_mode``, ``scan_en``
     - 4
     -
   * - ``scan_in`` 4, ``scan_out`` 4
     - 8
     -
   * - per bank: ``bank_rd_en`` 1, ``bank_rd_addr`` 7, ``bank_rd_data`` 64, ``bank_wr_en`` 1, ``bank_wr_addr`` 7,
       ``bank_wr_data`` 64, ``bank_wr_mask`` 2
     -
     - 146 x 4
   * - **total**
     - **367**
     - **584**

The east pins are on M4, in four bands of 146, each band facing one SRAM. An edge of 118.26 um has 118.26 / 0.048 = 2,463
M4 tracks, so the east edge uses 24% of them, and a band of 29.6 um has 616 tracks for its 146 pins. The west pins are on M4
and M6 (1,847 M6 tracks), which leaves room for the M6 supply straps.

Top
~~~

The top places two rows of four tiles. Tiles pair around a distributor spine of at most 12 um, and the left tile of a pair
is placed MY, so its west edge faces the spine. Edges are named in the tile's own frame. Each tile's four SRAMs stand in one
column on its east side, with the pins facing the tile across a bank channel of about 10 um that holds the
``vue_bank_ram`` logic. From west to east, a row contains: vertex strip, SRAM column, tile (MY), spine, tile, SRAM column,
vertex strip, SRAM column, tile (MY), spine, tile, SRAM column, vertex strip.

Tile ``t`` hangs on distributor spine ``t / 4`` at position ``t mod 4`` (``vue_distributor``, ``vue_spine``), and spine
``s`` runs down pair ``s``, west to east. Positions 0 and 1 take the spine's near register stage and stand in the row next
to the north band, where the spine starts; positions 2 and 3 take its far stage and stand in the south row. The even
position is the mirrored tile on the west side of the spine. So the north row holds tiles 0, 1, 4 and 5 and the south row
tiles 2, 3, 6 and 7, and each spine's lane data stays in its own channel. The vertex strips serve tiles 0 and 2 (west),
1, 3, 4 and 6 (middle), and 5 and 7 (east). An earlier floorplan put tile ``t`` in row ``t / 4``, which sent both spines'
lane data across the other pair and through the row channel (the run record of the first routed top).

================================== =============================== ==========
Width                              Count x size                    um
================================== =============================== ==========
tiles                              4 x 60                          240.0
spines                             2 x 12                          24.0
SRAM columns                       4 x 8.36                        33.4
bank channels                      4 x 10                          40.0
vertex strips                      3 x about 34                    102.6
**die width**                                                      **440**
================================== =============================== ==========

================================== =============================== ==========
Height                             Count x size                    um
================================== =============================== ==========
north band                         1 x 25                          25
tiles                              2 x 120                         240
row channel                        1 x 12                          12
south band                         1 x 20                          20
**die height**                                                     **297**
================================== =============================== ==========

The die is about 440 x 297 um (0.131 mm2). The vertex strips take what the die width leaves after the tiles, SRAM columns,
bank channels and spines (337.4 um). They carry the load and drain slices of their tiles (32 bits a tile each way) over the
SRAMs on M5 to M7 and hold the vertex port's pipeline registers. The strips can narrow if the top's placement shows that they
need less, and the bump array below then shrinks with the die.

An SRAM column is 4 x 33.6 + 3 x 1 = 137.4 um tall. It is flush with the row channel and overhangs the 120 um tile slot by
17.4 um at the die edge, which fits in the 20 um south band and the 25 um north band.

The north band holds the edge port, the skid buffer, the distributor root, the credits, the control, the AHB slave and the
crossings. The south band holds the vertex port. Tiles route on M1 to M6 and the top adds only vertical M7, so horizontal
top wiring cannot cross a tile. It runs only in the bands, the row channel and over the SRAMs.

============================================ ======= ===== ========================================
Top pins                                     Count   Edge  Tracks along 440 um
============================================ ======= ===== ========================================
edge stream                                  395     north
AHB-Lite and ``irq``                         95      north
clocks and resets                            4       north
scan (``scan_mode``, ``scan_en``, 36 + 36)   74      north
**north edge**                               **568** north 9,166 on M5, 6,875 on M7
vertex port                                  516     south 9,166 on M5, 6,875 on M7
**total**                                    1,084
============================================ ======= ===== ========================================

Track budget
~~~~~~~~~~~~

Every band and channel must carry the nets that cross it on the tracks that the power straps leave. The tracks below
follow from the layer pitches (M2 and M3 36 nm, M4 and M5 48 nm, M6 and M7 64 nm) and from the straps of the top's grid:
a followpin on M2 every 0.27 um row, an M5 pair of 0.12 um straps and an M6 pair of 0.288 um straps every 5.4 um, and
the M7 mesh pair every bump pitch. Cells in a band or channel use M2 and M3 for their own pins, so only half of those
layers counts for through wiring.

The second column counts the nets that the RTL sends across each region's worst cut. The third counts, on the placed
database of the new netlist, the nets whose pins lie on both sides of that cut (each net at the median height of its
pins, moved out of any tile).

======================== ============================= ================ ================ ======
Region                   Through tracks after straps   Nets, from RTL   Nets, placed     Share
======================== ============================= ================ ================ ======
north band over tiles    M2 239, M4 414, M6 272 = 925  663 and 650      250 and 301      33%
north band over SRAMs    about 420 (M5 to M7 only)     (same)           106 and 36       25%
spine channel, north     M3 166, M5 232, M7 181 = 579  404              571 and 598      103%
row channel              M2 145, M4 249, M6 164 = 558  under 100        293 and 281      53%
======================== ============================= ================ ================ ======

- The SRAM columns overhang 15.4 um of the north band and block M1 to M4 there, which leaves about 420 tracks where the
  band crosses a column.
- The spine channel carries most at the foot of the north row and least at its top. The placer puts the distributor's
  head registers and credit counters in the middle strip at north-row height, not in the north band, so about 40% of a
  spine's feed enters through the row channel and climbs the spine channel beside the 336 near-to-far nets. M7 over the
  two tiles beside the channel adds about 160 tracks each, so the channel and its neighbours have about 900 tracks for
  under 600 nets, but the channel alone is full. The specification holds the channels between tiles to 12 um, so the
  channel cannot widen, and the M7 over the tiles is its reserve. The global route of the next pass is the test.
- M7 over a tile loses a strip of 2 um inside the tile's west and east edges, 31 tracks a side. The global router keeps
  M6 capacity in the 0.6 um strip inside each tile edge (a full block there left seven overflowing cells beside the
  spine registers), and on the regions pass it let M7 wires over a tile's side drop to the cells beside the tile inside
  the straddling global-route cell. The detailed router took the M7 track inside the tile and stood its via stack 0.25
  to 0.9 um inside the tile's obstruction: 74 of the pass's 75 router violations and its LVS short (run record "Top:
  reset per region, the tile branch rebuilt, and repair on global-route wires"). A 0.6 um M7 strip on the strips pass
  only moved the drops past it (72 violations, up to 0.94 um inside; run record "Top: idle flags reduced per spine, M7
  strips at the tiles' sides, and a balance on calibrated clock wires"). With 2 um, the next pass is the test.
- The spine registers must stand beside the tile pins that they drive. The placer alone put spine 0's near stage in the
  middle strip, and 791 of the 1,512 spine registers stood outside their channels on the balanced top, whose spine nets
  then went round the tile row. ``flow/vue_top/spine_place.tcl`` places every spine register, with the inverter on its
  QN, in its channel at the height of its tile pins before global placement, and the floorplan check holds each one
  inside its channel.

Power
-----

The block has one supply domain (VDD and VSS). Supply enters only through an area bump array at 45 um pitch over the whole
die, with VDD and VSS in a checkerboard. We take a bump footprint of 16 um, the pad size of the measured ASAP7 top that the
grid is scaled from, and keep every footprint inside the die.

- across, ``(440 - 16) / 45 = 9.4`` pitches fit, so 10 columns spanning 405 um, with the outer centres 17.5 um from the die edge
- up, ``(297 - 16) / 45 = 6.2`` pitches fit, so 7 rows spanning 270 um, with the outer centres 13.5 um from the die edge
- 70 sites, 35 VDD and 35 VSS
- an inner bump of each rail serves 2 x 45 x 45 = 4,050 um2

Each bump is a set of source points on the M9 straps under its footprint.

- Top grid: wide M9 vertical and M8 horizontal straps with no signals, M7 straps down to the tiles' M6 strap pins and to
  M5 straps over the SRAM columns, and M1, M2, M5 and M6 in the top's own logic.
- Tile grid: M1 and M2 followpins, M5 vertical and M6 horizontal straps. The tile's supply pins are its M6 straps. The strap
  pitch is chosen against the crossbar and the east-edge pins.

The specification allows 3% static drop per rail at 1.25 times peak power. Static drop is linear in current, so that is
3 / 1.25 = 2.4% at peak power, and the two levels add. We give 0.4% to the tile and 2.0% to the top, stated at the
workload's power. At the TT supply of 0.7 V that is 2.8 mV and 14.0 mV. At 1.25 times peak the same grids read 0.5% and 2.5%,
which add to the 3% of the specification.

The top grid is sized by calculation. A measured ASAP7 top dropped 1.3% at 1.6 W/mm2 with 2,500 um2 a bump of each rail.
Drop scales with power density and with the area that one bump serves, so a mesh of that strength here drops
1.3% x (2.0 / 1.6) x (4,050 / 2,500) = 2.6% at 2 W/mm2 and 1.3% x (3.0 / 1.6) x (4,050 / 2,500) = 3.9% at 3 W/mm2. Meeting
2.0% at 3 W/mm2 needs 3.9 / 2.0 = 1.97 times the conductance, so the M9, M8 and M7 straps are sized for at least twice the
reference. An early IR run of the top grid with estimated tile currents comes before the tile outline is frozen.

The peak workload is the crowded FP32-add run (4 updates a cycle into one tile, random operands), over its sustained phase
only. Every tile copy takes that tile's power, and each SRAM adds 2.0 mW, since the SRAM models carry no power.

==================================== ============================================= ===============
Item                                 Estimate                                      Measured
==================================== ============================================= ===============
tile power                           20 to 30 mW                                   sign-off
tile power density                   20 / 0.0072 to 30 / 0.0072 = 2.8 to 4.2 W/mm2 sign-off
tiles and SRAMs                      8 x (20 to 30) + 32 x 2.0 = 224 to 304 mW     sign-off
die power density, top logic in      2 to 3 W/mm2, 261 to 392 mW on 0.131 mm2      sign-off
supply current at 0.7 V              373 to 560 mA, 10.7 to 16.0 mA a VDD bump     sign-off
==================================== ============================================= ===============

The density over a tile is the main risk of the project, because the FP32 lanes sit under only a few bumps.

Test modes
----------

========= ============= =========== ===================================
Mode      ``scan_mode`` ``scan_en`` Clocks
========= ============= =========== ===================================
func      0             0           1.176 ns and 2.5 ns
shift     1             1           10 ns on both clock ports
========= ============= =========== ===================================

- The modes are set by case analysis in the constraints of each mode.
- Full scan. Flops are swapped to SDFH by an odb script after floorplan and stitched by location after placement, because
  the kit's ``scan_replace`` fails. SDFHx1 has only QN, so every chain inverts.
- Core and fabric flops are on separate chains, and no chain ends on a synchronizer's first stage.
- ``scan_mode`` holds the synchronized resets inactive and enables the test input of every clock gate.
- The tile has 4 chains (``scan_in[3:0]``, ``scan_out[3:0]``) of about 6,500 / 4 = 1,625 flops (estimate). The top passes the
  32 tile chains out unchanged and adds three core chains and one fabric chain of its own, 36 in all.

Timing margins
--------------

The grant loop closes in one cycle. It runs from the head, sequence counter and window registers through the head sequence
compare, the window compare, the grant, the pop and the stall fan-out to all eight queues, and back into the credit and
window registers. The figures are estimates at SS from the kit's Liberty (SDFHx1 clock-to-QN 60 to 70 ps at 1.4 to 2.9 fF,
setup about 26 ps), with the 5% late derate.

=============================================== =============
Term                                            ps
=============================================== =============
period                                          1,176
setup uncertainty (3%)                          -35.3
clock-to-QN, 70 x 1.05                          -73.5
setup                                           -26
**left for logic and wire**                     **1,041**
logic, 20 levels at 22 to 39 ps, x 1.05         -462 to -819
**left for wire and skew**                      **222 to 579**
=============================================== =============

Every update's read-modify-write crosses the tile boundary three times (read request out, read data in, write out). The SRAM
figures below rest on the typical-only Liberty of ``fakeregfile_128x64`` (218 ps clock to output, 50 ps setup and hold),
which carries a 10% derate, and are estimates.

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - Read data, SS
     - Request, SS
     - Request hold, FF
   * - period
     - 1,176
     - 1,176
     -
   * - uncertainty
     - -35.3
     - -35.3
     - -8
   * - SRAM clock advance
     - +100 (earlier launch)
     - -100 (earlier capture)
     - +100
   * - clock to output of the launching cell
     - -240 (218 x 1.1)
     - -73.5
     - +27
   * - setup or hold at the capture
     - -26
     - -50
     - -50
   * - OCV on the non-common clock branches
     -
     -
     - about -30
   * - **margin for wire and buffering**
     - **975**
     - **917**
     - **about 39**

- The read data path keeps at least 600 ps of slack as long as the bank channel wire, the tile's input buffering and the
  half select take less than 375 ps.
- The request and write paths (``bank_rd_*``, ``bank_wr_*`` through the ``vue_bank_ram`` port select) lose the 100 ps of
  advance and still keep over 900 ps before wire.
- The hold margin of about 39 ps at the 144 data and control inputs of each SRAM (4,608 in all) is what removes the need for
  hold buffers in the bank channels. The advance is built from clock buffers, so it shrinks at FF. It must be measured at FF,
  where the table assumes the full 100 ps.
- The read data hold at FF is about -100 + 218 x 0.9 - 5 - 8 - 30 = 53 ps, with a register hold of about 5 ps.

Budgets
-------

================================ ===================================================== ==================
Item                             Plan                                                  Measured
================================ ===================================================== ==================
cells                            27,000 a tile, 15,000 top, 8 x 27,000 + 15,000        27,243 a tile, 24,016 top
                                 = 231,000 (estimate)                                  (trial synthesis)
flops                            about 6,500 a tile, 5,000 top (estimate)              5,730 a tile, about 4,700 top
tile outline                     59.13 x 118.26 um at 58%                              61.02 x 122.04 um die (frozen)
die                              440 x 297 um                                          440 x 297 um (floorplan)
latency                          9 of 12 cycles                                        9 (RTL bench)
engine, spread traffic           8 updates a cycle                                     8.0000 random, 8.0000 sweep (RTL)
one crowded tile                 4 updates a cycle (bank-balanced)                     4.000 (RTL)
crowded tile, random vertices    about 2.7 updates a cycle, reported only              2.683 tile, 2.671 top (RTL)
credit loop, far row             7 of 8 cycles                                         8 of 8 (RTL)
grant loop                       462 to 819 ps of logic in 1,041 ps                    sign-off
IR drop at peak                  0.4% tile, 2.0% top                                   sign-off
SLVT share                       at most 32% of cells, LVT unrestricted                sign-off
bumps                            70 sites at 45 um, 35 a rail                          floorplan
pins                             367 west and 584 east a tile, 1,084 top               floorplan
================================ ===================================================== ==================
