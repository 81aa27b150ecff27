Protocol models
===============

The order and hazard rules of the engine are checked by two Murphi models in ``model/``.
The message model follows updates from the edge port through the distributor, the spines and the tile queues to the bank write, with credits and the flush.
The pipeline model follows one far-row tile cycle by cycle, from the dispatch decision to the SRAM write edge.
Both are synchronous: one rule firing is one core cycle, and the only free choice in a cycle is the beat that the source presents.

We run them with ``make model``, which needs the Debian package ``rumur``.
The verifiers are compiled with ``-O2 -mcx16`` and run on two threads with stuttering deadlock detection.
Slots that hold no update are undefined, so empty registers add no states.

Message model
-------------

``model/vue_messages.m`` holds:

* the edge port with its two-entry skid buffer, acceptance only in RUN and only until edge_last is accepted,
* whole-beat dispatch, which waits until every valid lane has a credit for its tile and lane,
* one credit counter per tile and lane, decremented in the dispatch cycle,
* the spine, with the row-1 register read by the near tile and a row-2 register for the far tile,
* one return register in each row for the credits and upd_idle of its tile,
* per tile: lane registers, lane queues (storage and head register), per-bank arrival and grant counters, the grant loop, the hazard window, a shortened bank pipeline, the credit register and upd_idle,
* the control, which enters FLUSH at the dispatch of the edge_last beat and ends it when all credits are back and both tiles read idle, no earlier than spine depth plus 2 cycles (4) after that dispatch.

Every update carries its arrival number, and the word of a vertex is the arrival number of the last update written to it.
A write therefore checks order directly, and the words at the end of the flush are compared with a sequential application in arrival order.

Its size is 2 tiles (one per row), 2 lanes, 2 banks a tile, one row a bank, queue depth 2 and 4 updates an iteration.
Sequence numbers count modulo 4, which is lanes times depth, the same rule that gives 6 bits for 64 credits a tile.

Checks:

* ownership: every accepted update is in exactly one register or queue entry, or has been written exactly once,
* data: at the end of the flush every word equals the sequential result,
* order: each write to a vertex follows the previous arrival at that vertex,
* credits: a counter plus its updates and credits in transit equals the depth, and a credit that reaches a full counter is an error,
* an update that reaches a full queue, or a tile after the flush, is an error,
* flush: the flush never ends while an update is anywhere in the engine, skid buffer included,
* deadlock: no reachable state is stuck, which includes an iteration that can never leave FLUSH.

What it leaves out:

* The bank pipeline is cut from 7 cycles to 3, with a window of 2. The full pipeline is in the pipeline model.
* With one row a bank, two updates to one bank are always to one vertex, so a bank conflict without a vertex conflict is left to the pipeline model.
* LOAD and DRAIN are not modelled. Every word starts at the preloaded value.
* Resets, index errors and the arithmetic of the operations are left to the benches.

Pipeline model
--------------

``model/vue_pipeline.m`` holds one tile of the far row and the path that feeds it:

* dispatch with one credit counter per lane, the row-1 and row-2 spine registers and the return register,
* lane registers, queue storage and head registers, per-bank sequence numbers assigned in lane order,
* the grant loop, in which a bank grants only the head that carries its next number and is not in the window,
* the window, which holds the row and half of each grant of the last 6 cycles and shifts every cycle with an empty entry when there is no grant,
* the bank pipeline: request register, SRAM output, read register, ALU stages and write register,
* the SRAM, with one word of two halves per row, a masked write of one half, and a read on the write edge that returns the old word.

The window is not a free constant in the model.
It is derived as the write edge minus the read edge, counted in cycles after the grant (7 - 1 = 6).
The same constants give the latency from the lane register to the write register (9 cycles, against the specification's 12) and the credit loop of the far row.

The model checks each read at the SRAM edge, where it must return the word written by the previous arrival at that vertex.
It also checks that grants of one vertex follow arrival order, that the final words equal the sequential result, and that no state is stuck.

Its size is 2 lanes, 2 banks, one row of two halves a bank, queue depth 2 and 4 updates a run.
The source may present any beat in any cycle, which includes two lanes of one beat to one vertex and back-to-back beats to one vertex.

What it leaves out:

* Rows other than row 0. A second row made the run exceed 5 minutes (we stopped it after 240 s at 8 million states), and it only adds grants that never match the window.
* A beat that lacks a credit is withdrawn by the source instead of being held. Holding it is covered by the message model.
* The ALU arithmetic and the operations. The written word is the arrival number of the update.
* The near row, resets and cfg_op.

Credit loop
~~~~~~~~~~~

The credit loop is counted from the cycle in which the dispatch decision takes a credit to the first cycle in which the counter offers it again.
For the far row the stages are:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - dispatch decision
     - 1
   * - row-1 and row-2 spine registers
     - 2
   * - tile lane register
     - 1
   * - queue write
     - 1
   * - head register, grant and pop
     - 1
   * - credit register (upd_credit)
     - 1
   * - return register, loads the counter
     - 1
   * - total
     - 8

The model measures the loop on the first update of each run, which never waits, and asserts that it equals the stage count and is at most 8.
The loop therefore uses all 8 credits with no margin. The near row has one spine register fewer, so its loop is 7.
One more register anywhere on the loop, for example a second return register for the far row or a stage west of the queues, stalls a lane that sends every cycle.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time (2 threads)
     - result
   * - message model
     - 2,607,811
     - 105 s
     - no error
   * - pipeline model
     - 928,429
     - 10 s
     - no error
   * - message model, flush started at acceptance of edge_last
     - 152
     - 1 s
     - fails as expected (flush ends while an update is in flight)
   * - pipeline model, window of 5
     - about 270,000
     - 2 s
     - fails as expected (read misses an earlier write)
   * - pipeline model, window counted in grants
     - 19,426 and 273,787 in two runs
     - 3 s or less
     - fails as expected (deadlock)

Each mutant stops at its first error, so its state count is not the size of its state space, and it varies a little between runs on two threads.
The three mutants are built from the models by ``make model``, which fails when a mutant passes or stops on another assertion.
We also ran the message model once with the flush condition read in the cycle after the dispatch instead of 4 cycles after it, and it found no error in 2,143,568 states.
The wait is kept as margin, because it is only needed if a credit counter is decremented later than the dispatch cycle.

The grant mutant is the failing case of design review R2.
It checks the grant against a second window that shifts only in a cycle in which its bank grants.
Such a window never covers fewer than 6 cycles, so every read is correct and no assertion fires.
Once an update is held, no later update of its bank can be granted and the window no longer changes.
The model then reaches a state whose only successor is itself, and the stuttering deadlock check stops there.
A run has at most 3 other grants, which cannot push an entry out of 6, so any later update to the row and half of a granted update is held forever.
Two lanes of one beat to one vertex is one such case, but the trace reported on two threads changes from run to run.
One run sent vertex 0 on lane 0 and vertex 3 on lane 1 in the first beat, then vertex 0 twice more on lane 1.
In the real model the second window stays empty and is never read, and the state count is the same as before it was added.

Test cases
----------

Each counterexample is a test for the benches.
Vertex and lane numbers below are those of the design, and cycles are counted from the edge that samples the first update.

Lone edge_last beat (message model, design review R3)
  The engine is in RUN with every credit back, every tile idle and the skid buffer empty, after at least 30 cycles without a beat.
  The source presents one beat with edge_keep = 8'b0000_0010, lane 1 carrying vertex 0, and edge_last asserted.
  No beat follows.
  Under the old rule the flush ended in the cycle after acceptance while the beat was still in the skid buffer.
  The top bench must drain vertex 0 as the operation applied to the preloaded word and the operand, and every other vertex unchanged.

One vertex six cycles apart on one lane (pipeline model, window of 5)
  The tile is idle.
  In cycle 0 lane 1 carries local index 1 (bank 1, half 0, row 0) with operand a.
  No update arrives in cycles 1 to 5.
  In cycle 6 lane 1 carries local index 1 again with operand b, and nothing follows.
  A run on two threads may report bank 0 instead, which is the same case.
  The first update is granted in cycle 2 and leaves in the write register in cycle 9.
  The second reaches its head in cycle 8, is held by the window for one cycle, is granted in cycle 9 and leaves in cycle 16.
  With a window of 5 it is granted in cycle 8, reads on the edge of the first write and returns the old word.
  The tile bench must see the second write carry (old op a) op b, and its bank_wr_en no earlier than cycle 16.

Two lanes of one beat to one vertex (pipeline model, no error)
  The tile is idle, and in cycle 0 lanes 0 and 1 both carry local index 0.
  Lane 0 is granted in cycle 2 and writes from cycle 9.
  Lane 1 is held by the window until cycle 9 and writes from cycle 16.
  The same timing holds when the second update comes in the next beat on any lane.

Rules for the specification
---------------------------

Writing the models required the following rules, which the specification of the ports and registers should state:

* A lane credit counter is decremented in the cycle in which the beat is dispatched, so a counter is never full while an update of its lane is between the distributor and the pop.
* FLUSH begins at the dispatch of the edge_last beat. Its end is read no earlier than spine depth plus 2 cycles after that dispatch and requires all 64 credits back and every tile idle as seen at the control.
* The credits and upd_idle of a tile pass through the same return register, so the idle seen at the control is never newer than the credits.
* upd_idle is low in a cycle when, one cycle earlier, an update was in a lane register, a queue, a head, the bank pipeline or the write register.
* An update that is written into an empty queue is at the head one cycle later, never in the same cycle.
* Sequence numbers are assigned at the queue write, per bank, in lane order within a cycle, and count modulo lanes times queue depth (64 in the design).
* A bank grants at most one update a cycle, only the head that carries its next number, and never one whose row and half match an entry of the window.
* The window length is the write edge minus the read edge after the grant (6). Every change of the bank pipeline changes it, and a window one entry shorter loses an update.
* A write changes only the half given by bank_wr_mask, so grants to the other half of a row in the window are not held.
* The far-row credit loop is 8 cycles and equals the credits of a lane. No register may be added to it.
