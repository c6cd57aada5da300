Release run of release 2.0
==========================

``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of the release
commit ``aea65fa``, with ``build`` linked to an empty folder. It rebuilt the
layout to GDS (387 s; the DEF and netlist are byte for byte those of
signoff-08 and of the working tree's build), ran every check of the sign-off
command at the release bars, and ran the project's own checks on the routed
netlist.

Verdict lines::

   PASS  faults       25 of 25 items passed, 749 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict of signoff/mwf_engine.toml: SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels
   11 passed, 0 failed, 0 not run

Steps (seconds): layout to GDS 387, sign-off command 2,848, scan shift 2, four-state reset
1, power runs 1,396, gated share 1, power figures 1, floorplan check 69, hand-off views 52,
scan chain table 3, spare cell table 5; 79 min in all. Every step's log ends in its pass line
(``SCAN SHIFT PASS: 9 chains``, ``XPROP PASS``, ``power ratios: PASS``, ``FLOORPLAN CHECK PASSED``,
``Hand-off views: all checks passed``).

At the release bars the kit's extra DRC rules are left out (``note: the
kit's extra rules were not run: this is a release of over 10,000 cells``),
and coverage and mutants count the main bench alone: 99.66% of lines, 99.43%
of branches, 27 of 30 mutants and 19 of 20 in control logic. Three of the
survivors (a clock gate's scan enable, the eigenvector wrapper's checkerboard
bit, the update gate's reset term) are caught by the extra bench, which the
record run signoff-08 counted; the fourth, number 111 in the root unit, is
the one no port shows.

Figures against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-06)
     - release 2.0 (this run)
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
   * - idle from reset, idle after traffic, against full load
     - 6.7% and 6.7%
     - 7.8% and 7.8%
   * - partial load against full load
     - 31.8%
     - 32.6%
   * - memory self-test against full load (no limit)
     - -
     - 62.6%, and 43.0 mW in the memories
   * - flops behind clock gates
     - 99.3% (6,509 of 6,553)
     - 99.4% (6,733 of 6,777)
   * - utilization over the L, floorplan and routed
     - 54.0% and 56.9%
     - 54.7% and 58.4%
   * - cells after synthesis
     - 47,291 (release 1.0) and 10 by ECO 1
     - 48,701 and 627 spare cells
   * - frame cycles, weight latency
     - 25,556 and 25,556
     - 25,556 and 25,556
   * - self-test cycles (testbench figure)
     - -
     - 10,253
   * - abstract
     - release 1.0's
     - equal to release 1.1's: outline, 316 pins, 13 obstruction shapes
