Interface specification
=======================

Woolly-VUE applies a stream of edge updates to an interval of destination vertices that is held in on-die SRAM. The host
preloads the interval over the vertex port, streams updates over the edge port, and drains the interval when the stream
has ended. Registers on an AHB-Lite slave start an iteration and report its progress. This note gives what is seen at the
ports and registers of ``vue_top`` and of the hardened update tile ``vue_tile``, fully enough to verify the block from.

The sizing parameter ``BANKS`` (bank lanes per tile) is 4. Figures that depend on it are given for 4, with the general rule
where it differs.

Iteration
---------

An iteration passes through five phases. The phase is visible in ``STATUS.PHASE``.

.. list-table::
   :header-rows: 1

   * - Code
     - Phase
     - Entered when
     - Ports that can accept
   * - 0
     - IDLE
     - reset, or the last drain beat is taken
     - none (``edge_ready``, ``vtx_in_ready`` and ``vtx_out_valid`` are low)
   * - 1
     - LOAD
     - a START request is taken in IDLE, and ``CTRL.OP`` is sampled with it. This is at most 4 ``core_clk`` cycles after
       the START write completes (two synchronizer flops, the request register and the phase register).
     - ``vtx_in``, for exactly 1,024 beats
   * - 2
     - RUN
     - the 1,024th load beat has been written
     - ``edge``, until a beat with ``edge_last`` is accepted. ``edge_ready`` rises 4 cycles after the 1,024th load beat
       is taken (the strip, load end, phase and ``edge_ready`` registers).
   * - 3
     - FLUSH
     - the beat marked ``edge_last`` is dispatched to the tiles
     - none
   * - 4
     - DRAIN
     - every update of the iteration has been written to its SRAM
     - ``vtx_out``, for exactly 1,024 beats

After the last drain beat is taken the engine returns to IDLE, ``STATUS.DONE`` is set and ``ITERATIONS`` counts one more.
The operation sampled at START holds for the whole iteration. A later write to ``CTRL.OP`` takes effect at the next START.

Vertex mapping
--------------

The interval holds ``2048 x BANKS`` 32-bit vertices (8,192). Vertex ``v`` is owned by tile ``v mod 8`` at local index
``l = v div 8``. Within a tile, ``l`` selects bank ``l mod BANKS`` and slot ``s = l div BANKS``. The slot gives the SRAM row
``s div 2`` and the half ``s mod 2`` of the 64-bit word (0 is bits 31:0). For ``BANKS = 4`` these are ``v[2:0]``, ``l[1:0]``,
``l[9:3]`` and ``l[2]``.

Operations
----------

Each update replaces the vertex value ``old`` by ``old op operand``. The operation is chosen per iteration by ``CTRL.OP``.

.. list-table::
   :header-rows: 1

   * - OP
     - Operation
     - Result
   * - 0
     - INT32 add
     - ``old + operand`` modulo 2^32
   * - 1
     - INT32 min
     - the smaller as signed two's complement numbers
   * - 2
     - INT32 max
     - the larger as signed two's complement numbers
   * - 3
     - FP32 add
     - IEEE 754 binary32 sum, rounded to nearest even

FP32 add keeps subnormal inputs and results (no flush to zero). A sum that overflows is an infinity of the sign of the sum.
Every NaN result, including infinity minus infinity and any NaN input, is the quiet NaN ``0x7FC00000``. An exact zero sum is
+0, unless both inputs are -0, which gives -0.

Order
-----

Arrival order is beat order on the edge port, then lane order within a beat (lane 0 first). The drained interval equals a
sequential application of every accepted in-range update in arrival order, bit for bit, for every operation. This holds for
any pattern of vertices, including several lanes of one beat to one vertex.

The two vertices of one SRAM word (same tile, bank and row, other half) are independent. Updates to them can be written in
either order relative to each other.

Edge port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``edge_valid``
     - in
     - 1
     - a beat is offered
   * - ``edge_ready``
     - out
     - 1
     - the beat is accepted on a rising ``core_clk`` edge where both are high; driven from a flop
   * - ``edge_data``
     - in
     - 384
     - lane ``j`` in bits ``48j+47:48j``: vertex index in ``[47:32]``, operand in ``[31:0]``
   * - ``edge_keep``
     - in
     - 8
     - bit ``j`` marks lane ``j`` as carrying an update
   * - ``edge_last``
     - in
     - 1
     - the last beat of the iteration

- The sender must hold a beat stable while ``edge_valid`` is high and ``edge_ready`` is low. ``edge_ready`` can be high
  before ``edge_valid`` and can fall at any cycle.
- ``edge_ready`` is high only in RUN, and is low again from the cycle after the ``edge_last`` beat is accepted.
- A lane whose index is ``2048 x BANKS`` or more (for ``BANKS = 4``, any of bits ``[15:13]`` set) is dropped. It counts
  in ``ERRORS`` and sets ``STATUS.INDEX_ERR``. The other lanes of the beat are applied as usual.
- Every accepted in-range lane counts in ``UPDATES``.
- A beat with ``edge_last`` and ``edge_keep`` all zero is legal and ends the iteration's stream. So is an iteration with no
  updates at all.
- The engine takes one beat a cycle while the updates are spread over the tiles. A tile retires at most ``BANKS`` updates a
  cycle, so traffic that crowds onto one tile is throttled to that rate.

Vertex port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``vtx_in_valid``
     - in
     - 1
     - a load beat is offered
   * - ``vtx_in_ready``
     - out
     - 1
     - the load beat is accepted where both are high
   * - ``vtx_in_data``
     - in
     - 256
     - vertex ``8k+j`` in bits ``32j+31:32j`` of load beat ``k``
   * - ``vtx_out_valid``
     - out
     - 1
     - a drain beat is offered
   * - ``vtx_out_ready``
     - in
     - 1
     - the drain beat is taken where both are high
   * - ``vtx_out_data``
     - out
     - 256
     - vertex ``8k+j`` in bits ``32j+31:32j`` of drain beat ``k``

- Load beats are taken in vertex order, beat 0 first, and exactly ``256 x BANKS`` (1,024) of them are taken per iteration.
  ``vtx_in_ready`` is low outside LOAD, and is high from the cycle after LOAD is entered until the 1,024th beat is taken.
  The host must hold a beat stable while ``vtx_in_valid`` is high and ``vtx_in_ready`` is low.
- Drain beats are offered in vertex order, exactly 1,024 of them. The first drain beat is offered at most 11 cycles after
  the last update of the iteration is written to its SRAM (the tile's idle flag, the spine return register, the idle
  register and the phase register, then the drain start, request, strip, SRAM, return, buffer output and port
  registers), or at most 12 cycles after the ``edge_last`` beat is accepted if that is later (the dispatch register,
  FLUSH, the 2-cycle flush hold and DRAIN, then the same 7 drain stages). Once ``vtx_out_valid`` is high, it stays high
  and ``vtx_out_data`` holds until the beat is taken. ``vtx_out_ready`` can be low for any number of cycles.
- ``vtx_out_valid`` and ``vtx_out_data`` are driven from flops. With ``vtx_out_ready`` held high, the 1,024 beats are
  taken in 1,024 consecutive cycles.
- The contents of a vertex that was never loaded in the iteration are undefined. Every iteration loads the whole interval.

AHB-Lite slave
--------------

The slave is a 32-bit AHB-Lite slave on ``fabric_clk``. ``hburst``, ``hprot`` and ``hmastlock`` are not used.
``fabric_rst_n`` is the slave's HRESETn. The bus master is in reset with it and presents no transfer while it is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hmastlock``, ``hready``, ``hwdata``
     - in
     - 1, 12, 2, 1, 3, 3, 4, 1, 1, 32
     - as AHB-Lite defines them
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - as AHB-Lite defines them
   * - ``irq``
     - out
     - 1
     - driven from a flop, high one fabric cycle after ``CTRL.IRQ_EN`` and ``STATUS.DONE`` are both set and low one
       cycle after either is cleared

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - ``[31:16]`` 0x5655, ``[15:8]`` version 1, ``[7:0]`` BANKS
   * - 0x004
     - CTRL
     - RW
     - ``[1:0]`` OP, ``[8]`` IRQ_EN; other bits read 0
   * - 0x008
     - CMD
     - WO
     - ``[0]`` START (write 1); reads 0
   * - 0x00C
     - STATUS
     - RO and W1C
     - ``[2:0]`` PHASE (RO), ``[8]`` DONE, ``[9]`` CMD_ERR, ``[10]`` INDEX_ERR, ``[11]`` CORE_RESET (each W1C)
   * - 0x010
     - UPDATES
     - RO
     - in-range updates accepted on the edge port, modulo 2^32
   * - 0x014
     - ERRORS
     - RO
     - updates dropped for an out-of-range index, modulo 2^32
   * - 0x018
     - ITERATIONS
     - RO
     - iterations whose drain has ended, modulo 2^32

Every register resets to 0, except ID. The flags of STATUS are sticky. Writing 1 to a flag clears it, and an event that
sets the flag in the same cycle as the clear wins. ``PHASE`` and the counts are copied from the core domain by a snapshot
that repeats every few cycles. They show an event at the port (an accepted edge beat, the last drain beat, a START
reaching the core) at most 7 ``fabric_clk`` plus 4 ``core_clk`` cycles after it, 9 fabric cycles at the rated clocks.
The core registers the event on the edge after the port's. A snapshot sampled on that edge misses it, and the next one
is sampled at most a round trip of 3 cycles in each clock later (a cycle to the first synchronizer flop, the second flop
and the register at each end). That snapshot reaches the register 4 fabric cycles after it is sampled (two synchronizer
flops, the snapshot register and the register itself).

- A snapshot is consistent. The phase, the flags and the count increments in one snapshot belong to the same core cycle,
  so a read of STATUS that shows PHASE back at IDLE after a drain also shows DONE set, and the counts read after it include
  the whole iteration.
- DONE is set when the last drain beat of an iteration is taken. A START write that completes clears DONE in the same
  cycle, so a host that polls DONE after START sees only the new iteration's end. A DONE that the core records before it
  takes a START is dropped, and a snapshot sampled before the core took the latest START does not set DONE, nor does
  one that arrives in the cycle in which a START write completes. If a START write completes before the last drain beat
  is taken and still starts the next iteration, DONE may or may not show the earlier iteration's end.
- CMD_ERR is set when a START request reaches the core outside IDLE. That START is ignored.
- INDEX_ERR is set when a lane is dropped for its index.
- CORE_RESET is set once at the start of each core reset that the fabric domain sees while it is out of its own reset.
  Cleared during a long core reset, it stays clear until the next core reset begins.

Transfers
~~~~~~~~~

- Reads and writes complete with zero wait states, except for the CMD write stall below.
- A write takes effect at the end of its data phase. A read in the next transfer returns the written value.
- Any transfer with ``hsize`` other than 2 (32 bits), with ``haddr[1:0]`` not zero, or to an offset not in the table gets
  the two-cycle ERROR response and has no effect.
- Writes to read-only registers are ignored with an OKAY response.
- IDLE and BUSY transfers get a zero-wait OKAY response and have no effect.
- A CMD write waits (``hreadyout`` low) while an earlier START request has not been acknowledged by the core, and while the
  core reset is seen as asserted in the fabric domain. This keeps a START that is written during or just after a core reset
  from being acknowledged and lost. The stall does not look at ``hwdata``, so a CMD write of 0 waits in the same way and
  then has no effect.
- On the completing cycle of a START write, ``CTRL.OP`` is copied into the request. A CTRL write just before it takes effect
  for that START, and one just after does not.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Description
   * - ``core_clk``
     - core clock, 1.176 ns (850 MHz) in function, 10 ns in scan shift
   * - ``fabric_clk``
     - fabric clock, 2.5 ns (400 MHz), asynchronous to ``core_clk``; 10 ns in scan shift
   * - ``core_rst_n``
     - core reset, asynchronous, active low
   * - ``fabric_rst_n``
     - fabric reset, asynchronous, active low

Both resets are synchronized in their own domain and then used synchronously, because no scan flop of the kit has an
asynchronous reset. Each is also synchronized into the other domain, where it clears that domain's end of the START and
snapshot handshakes.

Core reset
~~~~~~~~~~

``core_rst_n`` must be held low for at least 16 ``core_clk`` cycles and at least 4 ``fabric_clk`` cycles, with both
clocks running.

A core reset alone has these effects:

- The engine returns to IDLE. Queued and in-flight updates are dropped. SRAM contents become undefined.
- ``edge_ready``, ``vtx_in_ready`` and ``vtx_out_valid`` are low from at most 3 ``core_clk`` edges after the first edge
  that samples ``core_rst_n`` low (two synchronizer flops and the fan-out register), and stay low until the engine is back
  in IDLE and a new iteration opens them. No transfer is accepted while the logic behind a port is in reset.
- The registers keep their values. STATUS.CORE_RESET is set when the fabric domain, out of its own reset, sees a core
  reset begin, so a power-up reset of both domains leaves it clear. STATUS.PHASE reads IDLE while the fabric domain sees
  the core reset. Count increments that had not yet crossed in a snapshot are
  lost, so the counts of an iteration cut by the reset are undefined, but never larger than the true counts.
- The fabric domain sees the start and the end of a core reset at most 3 ``core_clk`` plus 3 ``fabric_clk`` cycles after
  ``core_rst_n`` changes (two synchronizer flops and the reset register in the core, two synchronizer flops and the
  register that acts on it in the fabric). A START that the core had not yet taken, or that completes before the fabric
  domain sees the start, is dropped. A START written while the reset is seen in the fabric domain waits, as described
  under Transfers, and is taken once the reset has ended.

Fabric reset
~~~~~~~~~~~~

``fabric_rst_n`` must be held low for at least 8 ``fabric_clk`` cycles and at least 4 ``core_clk`` cycles, with both
clocks running.

A fabric reset alone has these effects:

- Every register returns to its reset value. ``irq`` is low from the first ``fabric_clk`` edge after ``fabric_rst_n`` falls.
- A running iteration goes on. Count increments and events of the iteration that had not yet crossed are dropped.
- ``PHASE`` reads IDLE until the first snapshot after the reset, at most 6 ``fabric_clk`` plus 3 ``core_clk`` cycles
  after ``fabric_rst_n`` rises (two synchronizer flops in the fabric, two in the core and the first snapshot, then 4
  fabric cycles to the register).
- ``hreadyout`` is high while ``fabric_rst_n`` is low.

Transfers near a fabric reset are handled as follows. While ``fabric_rst_n`` is low, a data phase ends with an OKAY
response and has no effect. The address phase of a transfer is captured in flops that the synchronized reset does not
clear. A transfer captured after ``fabric_rst_n`` rises, while the synchronized reset is still asserted, is held with
``hreadyout`` low. If the synchronized reset is still asserted 4 fabric cycles after the capture, it is discarded with an
OKAY response and no effect. Otherwise it completes normally once the reset has ended. So a transfer in the first fabric
cycle after ``fabric_rst_n`` rises is completed, and a transfer caught at the assertion of a reset, or left in the
capture flops at power-up, is never executed.

Both resets
~~~~~~~~~~~

Both resets together put the whole block in its reset state. No port accepts a transfer while the logic behind it is in
reset.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``scan_mode``
     - in
     - 1
     - test mode: holds the synchronized resets inactive, keeps ``fabric_rst_n`` from driving ``hreadyout`` and ``irq``,
       and enables the clock gates' test input
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 36
     - chain inputs
   * - ``scan_out``
     - out
     - 36
     - chain outputs

Chains 0 to 31 are the tile chains (chain ``4t+c`` is chain ``c`` of tile ``t``). Chains 32 to 34 are the top's own core
chains and chain 35 is the fabric chain. Chains invert, because the kit's scan flop has only an inverted output, so the
value at ``scan_out`` after a shift is the value at ``scan_in`` inverted once per flop. In function both ``scan_mode`` and
``scan_en`` are 0. In shift both are 1, and both clocks run at 10 ns.

Update tile
-----------

``vue_tile`` is hardened once and placed eight times. Updates enter on its west edge and its bank ports leave on its east
edge toward its four SRAMs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's registered fan-out
   * - ``upd_valid``
     - in
     - 8
     - lane ``j`` carries an update this cycle
   * - ``upd_index``
     - in
     - 80
     - local index ``l`` of lane ``j``, below 256 x BANKS, in bits ``10j+9:10j``
   * - ``upd_operand``
     - in
     - 256
     - operand of lane ``j`` in bits ``32j+31:32j``
   * - ``upd_credit``
     - out
     - 8
     - one-cycle pulse, one entry of lane queue ``j`` freed; from a flop
   * - ``upd_idle``
     - out
     - 1
     - the tile holds no update; from a flop
   * - ``cfg_op``
     - in
     - 2
     - operation, held stable while the tile is not idle
   * - ``scan_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the tile's four chains
   * - ``bank_rd_en``
     - out
     - BANKS
     - read request of bank ``b``
   * - ``bank_rd_addr``
     - out
     - 7 x BANKS
     - row of bank ``b`` in bits ``7b+6:7b``
   * - ``bank_rd_data``
     - in
     - 64 x BANKS
     - word read from bank ``b``, valid in the cycle after its request
   * - ``bank_wr_en``
     - out
     - BANKS
     - write of bank ``b`` in this cycle
   * - ``bank_wr_addr``
     - out
     - 7 x BANKS
     - row of bank ``b``
   * - ``bank_wr_data``
     - out
     - 64 x BANKS
     - the new value in the half being written, zero in the other half
   * - ``bank_wr_mask``
     - out
     - 2 x BANKS
     - bit ``2b`` writes bits 31:0 of bank ``b``, bit ``2b+1`` bits 63:32

Lanes and credits
~~~~~~~~~~~~~~~~~

- Each lane has a queue of 8 entries. The sender starts with 8 credits per lane after reset, spends one for every update it
  sends on the lane, and gets one back for every pulse on ``upd_credit``. It must never send on a lane without a credit.
- Arrival order in a tile is cycle order, then lane order.
- ``core_rst_n`` is registered once at the west edge. Updates are taken from the rising edge after the first edge that
  samples ``core_rst_n`` high. An update sampled earlier is dropped and returns no credit. The tile's own minimum reset
  length is 2 cycles.
- ``upd_idle`` is low in every cycle in which, one cycle earlier, an update was held anywhere in the tile (lane registers,
  queues, bank pipelines) or ``bank_wr_en`` was high.

Bank ports
~~~~~~~~~~

- The SRAM samples a read request at the end of the cycle in which ``bank_rd_en`` is high, and returns the word in the next
  cycle on ``bank_rd_data``.
- The SRAM performs a write at the end of the cycle in which ``bank_wr_en`` is high, on the halves that ``bank_wr_mask``
  selects.
- A read and a write of one row on the same edge return the old word.

Timing
~~~~~~

- Latency is counted from the rising edge that samples ``upd_valid`` to the rising edge that launches ``bank_wr_en`` for
  that update. It is at most 12 cycles without contention. As built it is 9.
- A tile retires up to ``BANKS`` updates a cycle, one per bank. Updates to one vertex are applied in arrival order. An update
  whose row and half were granted in the last 6 cycles in its bank waits until that write has reached the SRAM.
- The credit loop, from a credit spent in the distributor through the spine, the tile's lane register, queue and grant, and
  back through the spine to the counter, is at most 8 cycles for the far tile row. As built it is 8 for the far row and 7
  for the near row. With 8 credits per lane this sustains one update a cycle on every lane. Spare latency cycles can only
  be spent east of the queues, because a further stage west of them would break this budget.
