Release run 1.1
===============

``SIGNOFF_RELEASE=1 make signoff`` ran from a clean checkout of commit
``60a45dd``, the release commit of release 1.1, beside the specification's
locked limits, with 8 cores for the sign-off command. It rebuilt release
1.0's layout, equal to that of signoff-04, and signed it off against its
recorded figures. It then patched a copy of the sources, built ECO 1 on the
release 1.0 database, equal to the layout on which the ECO's figures had
been recorded, and signed the ECO off at the release bars against those
figures. The project's own checks ran on the ECO's layout. The kit's extra
DRC rules were left out of both configurations (``[decks] extra_rules =
false``) and were not run on the ECO's layout. The whole run took
85 minutes.

Verdicts
--------

::

   signoff: verdict of signoff/mwf_engine.toml: SIGNOFF PASS mwf_engine: 31 passed; not applicable: frozen, rebuilt, levels
   signoff: verdict of signoff/mwf_engine_eco1.toml: SIGNOFF PASS mwf_engine_eco1: 32 passed; not applicable: rebuilt, levels
   13 passed, 0 failed, 0 not run

The ECO's configuration, at the release bars:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 223 s
   PASS  slack        39 of 39 items passed, 240 s
   PASS  frozen       7 of 7 items passed, 336 s
   PASS  coverage     10 of 10 items passed, 418 s
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  ir           2 of 2 items passed, 1031 s
   PASS  mutants      2 of 2 items passed, 1386 s
   PASS  lvs          12 of 12 items passed, 1412 s
   PASS  drc          3 of 3 items passed, 1424 s
   PASS  rtl          7 of 7 items passed, 1613 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       15 of 15 items passed, 419 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mwf_engine_eco1: 32 passed; not applicable: rebuilt, levels

(Lines of the other 17 checks, all PASS, are left out.) The bench, the
equivalence check and the RTL check ran on the patched copy of the sources.

Frozen release 1.0 layout
-------------------------

::

   PASS  frozen       7 of 7 items passed
        pass ports: 0 changes
        pass pins: 0 changes
        pass pin_order: 0 changes
        pass outline: 0 changes
        pass clock_tree: 0 changes
        pass placement: 0 changes
        pass listed: 0 frozen.except names that match no change
   goals: cells_added 10 (at most 10), cells_removed 0 (at most 0), nets_rerouted 26 (at most 30)
   figures: cells_resized 0, cells_moved 0

The clock tree's two changes, the two new registers, are the ones that
``except`` lists, and no start cell moved, changed size or was removed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, signoff-04
     - release 1.1, ECO 1, signoff-06
   * - setup slack, func, slow corner
     - +0.628 ns
     - +0.628 ns (solver accumulator to ``rsq_x[16]``)
   * - hold slack, fast corner (func and shift)
     - +0.066 ns
     - +0.066 ns (``eig_wdata[61]`` to the eigenvector bank)
   * - setup slack, shift, slow corner
     - +26.3 ns
     - +25.97 ns (``smp_valid`` to ``ready_q``)
   * - port skew of ``clk``, clock slew
     - 0.123 ns, 53 ps
     - 0.115 ns, 53 ps
   * - static IR drop
     - 0.064% (0.76 mV)
     - 0.064% (0.76 mV on ``VSS``, 0.69 mV on ``VDD``)
   * - workload power, typical corner
     - 19.40 mW
     - 19.42 mW, 0.14 mW of it in the memories
   * - cells, die area
     - 47,291 synthesized, 3,881,863 um2
     - 10 added to release 1.0's layout, 3,881,863 um2
   * - registers
     - 6,551
     - 6,553
   * - wire length
     - 3,426,580 um
     - 3,432,110 um
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - mutants, all and control (main bench alone)
     - 90% and 95%
     - 90% and 95%
   * - planted faults caught
     - 12 of 12
     - 15 of 15
   * - frame cycles, weight latency
     - 25,557 and 25,557
     - 25,556 and 25,556

The patched copy's synthesis, the reference of the equivalence check, has
47,433 cells; it is not the ECO's netlist, which is release 1.0's with ten
cells added. The frame takes one cycle less because fault A had delayed the
start of a frame whose last beat was followed at once by another beat. The
shift-mode setup path now ends at ``ready_q`` through the new release
logic, 25 ns above its limit.

The project's own checks
------------------------

Steps 6 to 13 of ``make signoff`` ran on the ECO's layout and all passed:

* Scan shift through all nine chains (``SCAN SHIFT PASS: 9 chains``), 810
  flops in chains 0 to 6, 809 in chain 7 and 74 in chain 8.
* Four-state reset simulation of the ECO's netlist against the patched RTL
  (``XPROP PASS``).
* The four power runs::

     run                   cycles  unknown  total mW   share
     Sustained             127780    0.12%   16.5539  100.0%
     Partial load           99383    1.67%    5.2694   31.8%
     Idle from reset         2992   61.14%    1.1073    6.7%
     Idle after traffic     39942    0.33%    1.1073    6.7%
     power ratios: PASS idle from reset 6.7%, idle after traffic 6.7%, partial 31.8% of full load

* 6,509 of 6,553 flops (99.3%) behind clock gates. The two new registers
  are ungated.
* The power report's figures equal those of the runs.
* 56.9% utilization over the L, with the chains balanced within one flop
  and every floorplan and scan item in place (``FLOORPLAN CHECK PASSED``).
* Hand-off views: ``Hand-off views: all checks passed``, 64 items. The
  abstract equals release 1.0's: the same size, origin and foreign cell,
  316 pins of which none differs in name, direction, use, layer or shape,
  and 13 obstruction shapes with none new or missing. The clock insertion
  delays of the timing models equal release 1.0's (``clk`` 0.936 to
  1.936 ns slow and 0.427 to 0.849 ns fast).
* The scan chain table of "Scan chains" equals the one traced from the
  ECO's netlist.

The ECO's DEF and netlist are byte-identical to those of the layout on which
its figures were recorded. The kit's extra DRC rules, which took over three
hours on one core for release 1.0, were not run on the ECO's layout; its
ten cells and 26 rerouted nets are unchecked by them.
