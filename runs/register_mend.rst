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
The tile's flow and views (``make tile-views TILE_THREADS=12``) took about 90 minutes, and the tile's sign-off in the run below
reads ``SIGNOFF PASS vue_tile: 27 passed`` with figures equal to the release's record. ``make signoff`` started at
commit ``3a8a58e`` on 2026-12-28 at 20:45 UTC in the working checkout (a start at ``778d136`` 21 minutes earlier was
stopped for the second fix). When this record was written the top had reached its ECO:

.. list-table::
   :header-rows: 1

   * - Stage of the top
     - Ended (UTC)
     - Result
   * - synthesis, floorplan, placement and the placed-design checks
     - 21:23
     - placed-design, floorplan and fault checks pass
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
     - setup +36.0 ps and hold -7.7 ps on the extraction, before the hold ECO
   * - ECO, split mode
     - running
     - 10 clock leaves split by 14 buffers, 219 nets to route again

.. image:: vue_top_mend_routed.png

The picture is the stock flow's view of the routed top before its ECO. The top's sign-off, the trunk check, flat timing,
the scan shift, the figures on the final netlists and the hand-off views of this top have not run.

The tap trim that slew mode now runs after the hold mode's route was tried in a scratch session on this run's tree
(``4_cts.odb``, wires estimated from placement, 147 s): it sized 9 pad stages, and each tap moved as planned, for
example ``clktap_east_outer_north`` from 16.3 ps after the taps' median at SS to 2.5 ps after it. It has not run on a routed top.
