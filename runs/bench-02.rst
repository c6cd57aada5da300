========================================
bench-02: three faults of release 1.0
========================================

A reading of the release 1.0 RTL against "Interface" found two faults that
no run of the bench caught, and a third case that had not been simulated.
Three tests were added to the bench, each chained after an existing run, so
that the bench keeps its twelve runs. The test changes are
``eco/eco1_tests.patch`` and the fixes ``eco/eco1_rtl.patch``. Both were run
through ``signoff run signoff/mwf_engine.toml --only lock,design,bench`` on a
tree with the test patch alone (release 1.0 RTL) and with both patches.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Sweep
   * - ``+test=idle +then=idle_start``
     - The next frame start offered 3 to 7 edges after the beat that
       completes a frame in buffer 1 with the block idle (frames 0 to 10 of
       ``settled``, ``SOLVE_QUARTER`` set)
   * - ``+test=reset_reg +then=short_reset``
     - A write of 0x77 to ``FORGET`` cut by ``rst_n`` pulses of 100 to
       200 ns in 10 ns steps, falling 1 to 141 ns after ``reg_req`` rises,
       165 points, ``reg_req`` lowered as ``rst_n`` rises
   * - ``+test=stream +then=release_edge``
     - A frame start taken from two edges before the release of buffer 0
       to two edges after it, with buffer 1 free, then once more at the
       release edge and played through the solve

Release 1.0 RTL
===============

The bench check failed 3 of 16 items, one for each new test. The first
failure of each:

.. code-block:: text

   idle_start: frame 5 completed at edge 56443 with the block idle, frame 6 started 5 edges later: STATUS 19, then ERRORS 0000003f
   BENCH FAIL idle_start: STATUS 19 with frame 5 running from buffer 1 and frame 6 filling buffer 0, expected 11

   BENCH FAIL short_reset: FORGET after a write cut by a 100.0 ns rst_n pulse 1.0 ns after reg_req rose: register 02 reads 00000077, expected 00000053

   release_edge: frame 1 started 0 edges from the release of buffer 0: STATUS 0b, ERRORS 00000000
   BENCH FAIL release_edge: STATUS 0b with frame 1 started 0 edges from the release of buffer 0, expected 13

Case C is therefore a fault of release 1.0 as well: a frame start taken at
the release edge opens its frame in buffer 0. A copy of the bench that
reported misses and went on (built by hand for this diagnosis, not part of
the project) showed that only the 5-edge gap fails in ``idle_start``, after
which 496 of the 512 words of the next solved set were wrong, that 18 of the
165 points of ``short_reset`` fail, all with pulses of 100 to 122 ns, and
that only offset 0 fails in ``release_edge``.

Patched RTL
===========

With both patches the bench check passed 16 of 16 items. Every gap of
``idle_start`` gave ``STATUS`` 0x11 and ``ERRORS`` 0, and all three solved
sets matched the model word for word. All 165 points of ``short_reset`` read
``FORGET`` 0x53, none of the cut writes was acknowledged, and the weights
stayed at their default words. ``release_edge`` gave ``STATUS`` 0x13 at
offsets -2 to 0 and 0x0B after, and its solved set matched. The workload run
measured 25,556 cycles a frame, one less than release 1.0, because the stale
routing of fault A had delayed the start of a frame whose last beat was
followed at once by another beat.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 bench
     - With the tests and fixes
     - Change
   * - Bench items passed
     - 13 of 16 (with the tests)
     - 16 of 16
     -
   * - Simulation time of the twelve runs
     - 22.6 s
     - 28.8 s
     - about 2.3 s at equal load
   * - Line and branch coverage
     - 100%
     - 100%
     -
   * - Mutants, all and control
     - 96.7%, 95%
     - 96.7%, 95%
     - same survivors

The machine was loaded during the second timing, about 18% slower on the
unchanged runs. The mutant draw placed no mutant in the lines that the RTL
patch adds, so the mutant figures say nothing about them. The sign-off
configuration of ECO 1 lists three planted faults instead, each of which
takes back one fix and must fail its run.

Not covered: ``idle_start`` sweeps only the order of the fault (the complete
frame in buffer 1, the next start into buffer 0). ``short_reset`` lowers
``reg_req`` only as ``rst_n`` rises. ``release_edge`` finds the release edge
from the earliest edge at which a waiting beat is taken, so a correct block
that raised ``smp_ready`` later would fail it.
