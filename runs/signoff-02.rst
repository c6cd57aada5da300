Sign-off run at RTL freeze
==========================

``make signoff`` with ``SIGNOFF_RECORD=1`` ran from a clean checkout of
commit ``83bf572``, beside the specification's locked limits, with 8 cores
for the sign-off command. It was the first run on the frozen outline and the
first with the planted faults, the loud case and the queue run. The kit's
extra DRC rules were left out (``[decks] extra_rules = false``); the previous
run, signoff-01, passed them on the layout of the same flow.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        15 of 15 items passed, 201 s
   PASS  coverage     10 of 10 items passed, 296 s
   PASS  slack        39 of 39 items passed, 417 s
   PASS  gatesim      22 of 22 items passed, 1393 s
   PASS  mutants      2 of 2 items passed, 1983 s
   PASS  lvs          12 of 12 items passed, 2248 s
   PASS  drc          3 of 3 items passed, 2281 s
   PASS  rtl          7 of 7 items passed, 2606 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       3 of 3 items passed, 90 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow corner
     - +1.322 ns
   * - hold slack, fast corner (func and shift)
     - +0.057 ns
   * - clock latency, skew, port skew, slew at typical
     - 1.878 ns, 0.304 ns, 0.096 ns, 55 ps
   * - static IR drop
     - 0.058% (0.69 mV), fed over the 36 TopMetal1 pin shapes of each net
   * - workload power, typical corner
     - 19.59 mW, 0.15 mW of it in the memories
   * - cells
     - 47,081 synthesized, 56,593 placed, 0.891 mm2 of cell area
   * - die
     - 2,724.00 by 1,425.06 um
   * - wire
     - 3.375 m on Metal2 to Metal5, none on TopMetal1 or TopMetal2
   * - coverage
     - 100% of lines and branches, with the listed exclusions
   * - mutants
     - 90% of all, 95% of control
   * - frame cycles, weight latency
     - 25,554 and 25,554

Not covered by this run
-----------------------

The sign-off command does not trace scan chains, measure the power ratios or
the gated share, or check the floorplan targets. The project's own checks did
that on the same layout (``make signoff`` steps 3 to 7), and all passed: the
scan shift through all nine chains, the four-state reset simulation on the
RTL and the routed netlist, idle 7.1% and partial load 32.1% of the 16.73 mW
full-load standard-cell power, 99.4% of flops behind clock gates, and 56.8%
utilization over the L with every floorplan item in place. The power figures
equal those of signoff-01 to the last digit, since the flow repeats exactly
on the same netlist. The IR drop assumes
that every TopMetal1 pin shape is fed, which the SoC grid on TopMetal2 does;
no bump map was given.
