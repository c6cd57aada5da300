Release run 1.0
===============

``make signoff`` with ``SIGNOFF_RECORD=1`` ran from a clean checkout of
commit ``c4cf1c5``, the release commit of release 1.0, beside the
specification's locked limits, which now hold the frozen outline as a goal
on ``die_area_um2``. The sign-off command had 8 cores. The RTL and the
layout scripts are those of signoff-03, so the run rebuilt the same layout.
Its DEF and netlist are byte-identical to those of an earlier build of the
same scripts in this session, and its GDS differs from that build's only in
the date fields of its library and cell headers. The kit's extra DRC rules
were left out (``[decks] extra_rules = false``) and were checked in a
separate run on that layout, given below. The whole run took 70 minutes.

What changed since signoff-03: the ``settled`` case and its run (cases-01),
the extra bench with the unit clock gate monitor, the counter saturation and
merged-update runs and the counter proofs (bench-01), the idle-after-traffic
power run and the bounds on unknown activity (power-02), and the hand-off
views of the L abstract and of both modes with the scan chain table
(handoff-01).

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 712 s
   PASS  crossings    9 of 9 items passed, 387 s
   PASS  coverage     10 of 10 items passed, 904 s
   PASS  slack        39 of 39 items passed, 538 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  gatesim      24 of 24 items passed, 1070 s
   PASS  lvs          12 of 12 items passed, 1754 s
   PASS  drc          3 of 3 items passed, 1792 s
   PASS  mutants      2 of 2 items passed, 1913 s
   PASS  rtl          7 of 7 items passed, 2145 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       12 of 12 items passed, 402 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

(Lines of the other 17 checks, all PASS, are left out.) The 16 recorded
figures equal those of signoff-03, so ``runs/signoff.csv`` did not change.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03
     - signoff-04
   * - setup slack, func, slow corner
     - +0.628 ns
     - +0.628 ns (solver accumulator to ``rsq_x[16]``)
   * - hold slack, fast corner (func and shift)
     - +0.066 ns
     - +0.066 ns (``eig_wdata[61]`` to the eigenvector bank)
   * - setup slack, shift, slow corner
     - +26.3 ns
     - +26.3 ns
   * - port skew of ``clk``, clock slew
     - 0.123 ns, 53 ps
     - 0.123 ns, 53 ps
   * - static IR drop
     - 0.064% (0.76 mV)
     - 0.064% (0.76 mV on ``VSS``, 0.69 mV on ``VDD``)
   * - workload power, typical corner
     - 19.40 mW
     - 19.40 mW, 0.14 mW of it in the memories
   * - cells, die area
     - 47,291 synthesized
     - 47,291 synthesized, 3,881,863 um2 of die (goal at most 3,881,864)
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches
   * - mutants, all and control
     - 90% (27 of 30), 95%
     - 96.7% (29 of 30), 95%; 90% and 95% by the main bench alone
   * - planted faults caught
     - 9 of 9
     - 12 of 12
   * - frame cycles, weight latency
     - 25,557 and 25,557
     - 25,557 and 25,557

The two remaining survivors are 30 (the sign bit of the Rnn trace) and 109
(the root unit's operand reload), with the reasons of signoff-03.

The project's own checks
------------------------

Steps 3 to 10 of ``make signoff`` ran on the same routed layout and all
passed (``10 passed, 0 failed``):

* Scan shift through all nine chains (``SCAN SHIFT PASS: 9 chains``).
* Four-state reset simulation of the routed netlist (``XPROP PASS``).
* The four power runs::

     run                   cycles  unknown  total mW   share
     Sustained             127784    0.12%   16.5407  100.0%
     Partial load           99383    1.67%    5.2587   31.8%
     Idle from reset         2992   61.15%    1.0976    6.6%
     Idle after traffic     39942    0.33%    1.0976    6.6%
     power ratios: PASS idle from reset 6.6%, idle after traffic 6.6%, partial 31.8% of full load

* 6,509 of 6,551 flops (99.4%) behind clock gates.
* The power report's figures equal those of the runs.
* 56.9% utilization over the L, with every floorplan and scan item in place.
* Hand-off views: ``Hand-off views: all checks passed``, 59 items, among
  them the ``OVERLAP`` outline equal to the L, the notch free on all 7
  layers of the abstract, TopMetal2 free, every port in all four timing
  models and 85 or 94 clock-to-output arcs within 10 ps of the routed
  design in each.
* The scan chain table of "Scan chains" equals the one traced from this
  netlist.

``make layout_routed_picture`` on this layout drew a picture identical to
``doc/layout.png``.

The kit's extra DRC rules
-------------------------

The drc check with ``extra_rules = true``, in a scratch copy of the
configuration (``--only lock,drc``, one core), ran on the GDS of the earlier
build, which equals this run's but for the header dates::

   PASS  drc          3 of 3 items passed, 11370 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

CI
--

``make ci`` passed 10 of 10 steps on a clean checkout of ``c4cf1c5`` with an
empty HOME, in about 20 minutes, while this run went on.

Not covered
-----------

* Density was not checked.
* The extra bench that kills the two clock-gate mutants does not count at a
  release, where the mutant figures are 90% and 95%.
* The slow and fast SPEF carry one extraction model, and the power figures
  are typical-corner estimates.
