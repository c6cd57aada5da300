Recorded sign-off run of release 2.1
====================================

The layout of commit ``2dbda87`` (trial F of clock-02) was built with
``make final``, and the sign-off command ran every check with ``--record``::

   signoff run signoff/mwf_engine.toml -j 8 --record

::

   PASS  mutants      2 of 2 items passed, 2202 s
   PASS  faults       25 of 25 items passed, 988 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout was built in the working checkout from the stages of the trial
folders, with every stage's scripts equal to those of ``2dbda87``; the
release run rebuilds it from a clean checkout. The recorded figures are
committed in ``runs/signoff.csv`` with the release commit ``585f0f7``, and
the release run is judged against them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-08)
     - release 2.1 (this run)
   * - setup slack, slow corner, func
     - +1.074 ns
     - +1.053 ns
   * - hold slack, fast corner
     - +0.053 ns
     - +0.081 ns
   * - setup slack, shift mode, slow corner
     - +26.37 ns
     - +26.27 ns
   * - static IR drop
     - 0.055%
     - 0.051%
   * - power on the command's workload
     - 19.86 mW
     - 19.11 mW, of which 4.20 mW in the clock network
   * - mean ``clk`` arrival at the registers, slow corner
     - -
     - 1.810 ns
   * - cells after synthesis
     - 48,701
     - 48,701
   * - placed instances (fill excluded)
     - 59,752
     - 59,960
   * - cell area
     - 0.941 mm2
     - 0.933 mm2
   * - wire length
     - 3.66 m
     - 3.65 m
   * - frame cycles, weight latency, self-test cycles
     - 25,556, 25,556 and 10,253
     - 25,556, 25,556 and 10,253
   * - coverage: lines, branches; mutants, control mutants
     - 100%, 99.86%; 100%, 95%
     - 100%, 99.86%; 100%, 95%

The mutants check notes that the main bench alone kills 90.0%, which is what
binds at a release, as in release 2.0. The project's own steps ran on the
same layout in the working checkout, not in this run: the power runs
(idle 0.775 mW in both runs, full load 16.248 mW, the partial-load run past
its bound at 2.026%), the clock report (PASS), the floorplan check (PASS,
58.2% routed) and the hand-off views (PASS).
