CI wall time
============

``make test`` ran every step one after another. From an empty build folder it took 2,910 s (48.5 min) on the
15-core machine, against the 20 minutes that CI aims at. We timed each step of that run, then changed the test target
so that only the tile is placed and the remaining steps run in two jobs side by side. The same CI then took 949 s
(15.8 min) and passed.

Where the time went
-------------------

Each prerequisite of ``test`` was run on its own with ``make STEP THREADS=6`` in a fresh clone, in the order that make
used. The machine was shared with other place-and-route runs, and its load average stayed between 12 and 20.

Two things took most of the time:

- The top was floorplanned, placed and checked, which took 1,058 s of the 2,910 s. Both the top's floorplan hook and
  ``placed_checks.tcl`` end with ``check_power_grid`` on VDD and VSS over the whole M1 to M9 mesh. The top's placed
  checks took 239 s, and its floorplan and placement logs give::

      Took 238 seconds: source flow/vue_top/post_pdn.tcl
      Took 328 seconds: global_placement -density 0.55 ... -routability_driven -timing_driven

  The specification asks CI, in a hierarchy, for the flow through global placement of the main partition only. That
  partition is the tile, which the top places eight times.
- The top's function checks took 875 s, and 872 s of it was the mutant check. It builds the bench with Verilator a
  second time, and then repeats the bench runs for each of 51 mutants. Of these, 15 hung and each held a slot for 19
  to 36 s until its time-out.

Nothing else ran while these steps ran, although the tile flow uses little more than one core (global placement ran at
164% CPU with six threads).

What we changed
---------------

- Only the tile is placed. The top is synthesized to its Yosys netlist (``1_2_yosys.v``), and the top's early run
  reads that netlist. It judges the same SDC, constraint and exception items as on the placed top, with the same
  notes. Only the tap rule has nothing to judge (``N/A placement a netlist has no taps to judge``).
- ``make test`` runs two jobs with ``make -j 2``, and they share ``THREADS``. The function job takes two thirds
  (``bench-top``, then ``bench-tile``). The flow job takes the rest and runs the tile flow through placement, the
  placed checks, the tile's floorplan and scan check, the tile's early run, the four-state check, the top's synthesis
  and the top's early run.
- The tile flow's ``NUM_CORES`` and the tile's early run follow the flow job's share. ``tile-early`` gave the sign-off
  command no core count, so it took every core of the machine, and CI now runs its own copy with ``-j``.
- ``.ci/run`` passes ``THREADS=6``, which is now the total over both jobs.

A first version left ``bench-tile`` in the flow job. That run passed in 1,024 s, with the function job idle for the
last 270 s, so ``bench-tile`` was moved to the function job.

Results
-------

Times are in seconds. Before, each step ran alone. After, the two jobs ran side by side, so the after column does not
add up to the wall time.

=============================================== =================== =================================
Step                                            Before              After
=============================================== =================== =================================
lock                                            1                   1
top function checks (``bench-top``)             875 (``-j 6``)      751 (``-j 4``, function job)
of which mutants                                872                 750
tile function checks (``bench-tile``)           179 (``-j 6``)      193 (``-j 4``, function job)
four-state check (``xcheck``)                   20                  11 (flow job)
tile synthesis                                  129                 83 (flow job, 2 threads)
tile floorplan                                  98                  63
tile placement                                  289                 276
tile placed checks                              29                  26
tile floorplan and scan check                   4                   2
tile early run                                  82 (every core)     130 (``-j 2``)
top synthesis                                   79 (to database)    50 (to netlist)
top floorplan                                   331                 not run
top placement                                   479                 not run
top placed checks                               239                 not run
top floorplan and scan check                    9                   not run
top early run                                   67 (placed)         102 (netlist, ``-j 2``)
function job                                                        946
flow job                                                            743
wall time of CI                                 2,910               949
=============================================== =================== =================================

The after run was ``.ci/run`` itself, from an empty build folder. It ended with::

    SIGNOFF PARTIAL vue_top (not signed off): 4 passed; not applicable: placement; ...
    SIGNOFF PARTIAL vue_tile (not signed off): 5 passed; not run: gatesim, ...
    make test: every step passed

A failure in one job stops CI once the other job has finished its current step. We saw this with
``SIGNOFF=false``, which ended with ``make: *** [Makefile:51: ci-function] Error 2`` and exit status 2.

Open items
----------

- The top's placed checks and its floorplan and scan check no longer run in CI, and ``make signoff`` does not run them
  either. They should be added to the whole sign-off run.
- Each timing comes from one run on a shared machine with a changing load, so the figures can move by a minute.
  CI had used ``THREADS=8``, and the before run used 6 for every step.
- The top bench's watchdog fires only at 200 us, while the longest passing run ends at 37 us. A hung mutant is
  therefore ended by the sign-off command's time-out. A watchdog per run near twice its passing length would end the
  15 hung mutants sooner, which we estimate saves about a minute of the function job. This was not tried.
- The README still says that ``make test`` places both levels.
- Make prints ``-j1 forced in submake: resetting jobserver mode`` for each job. The warning is expected, because each
  job runs its own steps one at a time.
