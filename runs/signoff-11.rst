Release run of release 2.1
==========================

``SIGNOFF_RELEASE=1 make signoff`` ran from a clean clone of the release
commit ``585f0f7``, with its build folder empty, in 76 minutes. It
synthesized the RTL, laid the block out to GDS (its DEF is byte for byte
the DEF of the record run signoff-10 and of the layout whose extra DRC ran
in drc-03), ran every check of the sign-off command at the release bars and
the project's own twelve steps.

Sign-off command::

   PASS  faults       25 of 25 items passed, 729 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels

Own steps::

   signoff: verdict of signoff/mwf_engine.toml: SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: failed: power runs: sustained, partial load, idle from reset, idle after traffic, self-test
   signoff: failed: power figures of the power report
   10 passed, 2 failed, 0 not run

Both failed steps are the partial-load run, which is open in
signoff/pending. The run went past its bound on unknown net time, so it has
no result, and the summary and the power figures count it as missed::

   power window: partial nets unknown for 2.026% of the window over 60155 nets, above the bound of 2.0%
   Sustained standard cells: 16.248 mW (at most 17.17 mW) met
   Idle from reset standard cells: 0.775 mW (at most 0.90 mW) met
   Idle after traffic standard cells: 0.775 mW (at most 0.90 mW) met
   power ratios: FAIL no result of the partial run

The power figures the step wrote equal the committed ``doc/power_figures.rst``
line for line. The clock report of the routed layout with the hand-off's
slow SPEF::

   trunk nets 47
   trunk wire 10131.1 um routed
   trunk buffers 46
   compare group smp slow now 1.7252 release 1.7540 difference -0.0288 ok
   compare group smp fast now 0.7592 release 0.7578 difference +0.0014 ok
   compare group wgt slow now 1.7991 release 1.7671 difference +0.0320 ok
   compare group wgt fast now 0.8124 release 0.7681 difference +0.0443 ok
   compare group reg slow now 0.5068 release 0.5089 difference -0.0021 ok
   compare group reg fast now 0.2165 release 0.2173 difference -0.0008 ok
   result PASS

Release 2.1 against release 2.0
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-09)
     - release 2.1 (this run)
   * - idle standard-cell power, from reset and after traffic
     - 1.326 and 1.326 mW
     - 0.775 and 0.775 mW (limit 0.90 mW)
   * - full-load standard-cell power
     - 17.004 mW
     - 16.248 mW (limit 17.17 mW)
   * - hop average, one solved frame per 2 ms hop
     - 3.068 mW, idle 38.4% of it
     - 2.494 mW, idle 27.6% of it
   * - clock trunk: nets, routed wire, buffers
     - 108, 19.7 mm, 107
     - 47, 10.1 mm, 46
   * - clock network power in idle
     - 1.224 mW
     - 0.674 mW
   * - idle and partial load against full load
     - 7.8%, 32.6%
     - 4.8%, not measured (bound exceeded)
   * - port groups' mean insertion, slow (fast), sample / weight / register
     - 1.754 (0.758) / 1.767 (0.768) / 0.509 (0.217) ns
     - 1.725 (0.759) / 1.799 (0.812) / 0.507 (0.217) ns
   * - ``clk`` insertion over all sinks, slow
     - 0.705 to 1.735 ns
     - 0.951 to 2.119 ns
   * - ``clk`` to ``wgt_rdata[0]`` in the func models, slow and fast
     - 2.172 and 0.941 ns
     - 2.222 and 0.986 ns
   * - setup slack slow, hold slack fast, shift setup slow
     - +1.074, +0.053, +26.37 ns
     - +1.053, +0.081, +26.27 ns
   * - static IR drop
     - 0.055%
     - 0.051%
   * - utilization over the L, floorplan and routed
     - 54.7% and 58.4%
     - 54.7% and 58.2%
   * - power on the sign-off command's workload
     - 19.86 mW
     - 19.11 mW
   * - coverage at the release bars: lines, branches; mutants, control
     - 99.66%, 99.43%; 90%, 95%
     - 99.66%, 99.43%; 90%, 95%

The surviving mutants at the release bars are those of release 2.0 (5, 12
and 20, which the extra bench catches, and 111, which no port shows). The
hand-off views passed their checks, the abstract equal to release 1.1's and
the constraints with release 2.0's reference registers.
