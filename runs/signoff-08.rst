Recorded sign-off run of revision 2.0
=====================================

The layout of commit ``65fe2a9`` (every signal pin at its place in release
1.1's abstract) was built from a clean checkout with ``make final``, and the
sign-off command ran every check with ``--record``::

   signoff run signoff/mwf_engine.toml -j 8 --record

::

   PASS  faults       25 of 25 items passed, 763 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The recorded figures are committed in ``runs/signoff.csv``; the release run
is judged against them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-06)
     - revision 2.0 (this run)
   * - setup slack, slow corner, func
     - +0.628 ns
     - +1.074 ns
   * - hold slack, fast corner
     - +0.066 ns
     - +0.053 ns
   * - setup slack, shift mode, slow corner
     - +25.97 ns
     - +26.37 ns
   * - static IR drop
     - 0.064%
     - 0.055%
   * - power on the command's workload
     - 19.42 mW
     - 19.86 mW
   * - cells after synthesis
     - 47,291 (release 1.0)
     - 48,701
   * - placed instances (fill excluded)
     - -
     - 59,752
   * - cell area
     - 0.892 mm2
     - 0.941 mm2
   * - wire length
     - -
     - 3.66 m
   * - frame cycles, weight latency
     - 25,556 and 25,556
     - 25,556 and 25,556
   * - self-test cycles (testbench figure)
     - -
     - 10,253
   * - coverage: lines, branches
     - 100%, 100%
     - 100%, 99.86%
   * - mutants: all, control
     - 96.7%, 95%
     - 100%, 95%

The one branch that no run reaches is the self-test controller's idle arm,
which its gated clock reaches only in shift (bench-03). The project's own
checks ran on the same layout in the working tree and are recorded with the
release run.
