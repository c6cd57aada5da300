First whole sign-off run
========================

``make signoff`` ran from a clean checkout of commit ``eed81c2`` (6 cores for
the sign-off command): synthesis, the layout to GDS in 224 s, every check of
the sign-off command in 89 minutes, then the project's own checks. The clone
had no specification lock beside it, so the lock check was not applicable in
this run. The outline was still derived from the netlist (2,724.00 by
1,425.06 um).

Verdict
-------

::

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 21 s
   PASS  structure    7 of 7 items passed, 63 s
   PASS  bench        14 of 14 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  crossings    8 of 8 items passed, 250 s
   PASS  equiv        6 of 6 items passed, 362 s
   PASS  slack        39 of 39 items passed, 418 s
   PASS  clocks       16 of 16 items passed, 803 s
   PASS  gatesim      20 of 20 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1352 s
   PASS  lvs          12 of 12 items passed, 1794 s
   PASS  mutants      2 of 2 items passed, 2394 s
   PASS  rtl          7 of 7 items passed, 2399 s
   PASS  drc          3 of 3 items passed, 5309 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for mwf_engine: run once with --record, and commit it
   figures: ... power_mw=19.591 period_ns=8.695 setup_slack_ns=1.3219 hold_slack_ns=0.057378 ...
   SIGNOFF FAIL mwf_engine (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The other passing checks (placement, antenna, grid, parasitics, electrical,
corners, macros, exceptions, constrained, sdc, power, routing, goals) are left
out above. The drc check ran the kit's deck with its extra rules, which took
most of the run on one core.

Diagnosis and fix
-----------------

The only failure is the record check, which needs the run's figures in
``runs/signoff.csv``. The next run records them (``SIGNOFF_RECORD=1``). From
the next run on, the kit's extra DRC rules are left out, as a release of a
block over 10,000 cells leaves them out; this run passed them.

Own checks
----------

The scan shift through all nine chains passed (chains 0 to 7 on ``clk`` with
810 or 811 flops, chain 8 on ``clk_reg`` with 74), and so did the four-state
reset simulation on the RTL and on the routed netlist.

The power runs on the routed netlist of this run (standard cells, typical
corner) gave::

   run             window us   internal  switching    leakage      seq     comb    clock  total mW   share
   Sustained          1111.0     9.9437     6.7716     0.0117   6.3308   5.5576   4.8385   16.7269  100.0%
   Partial load        864.1     3.1981     2.1585     0.0116   1.7651   1.4950   2.1080    5.3681   32.1%
   Idle                 26.0     0.7180     0.4557     0.0116   0.0852   0.0061   1.0940    1.1853    7.1%

Idle is 7.1% of full load (at most 15%) and partial load 32.1% (at most 45%).
6,521 of 6,561 flops (99.4%) are behind clock gates, 6,456 of 6,487 on
``clk`` and 65 of 74 on ``clk_reg``. The floorplan check passed on the routed
layout, with 56.8% utilization over the L-shaped core of 3.226 mm2 (cells
0.891 mm2, memories 0.943 mm2).
