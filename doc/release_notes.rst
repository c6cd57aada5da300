=============
Release notes
=============

Release 1.0
===========

Release 1.0 is commit ``c4cf1c5``. Its layout was built from a clean
checkout by ``make signoff`` in run signoff-04, which ended with SIGNOFF
PASS (30 checks passed). The project's own checks and ``make handoff``
passed on the same layout.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Where
   * - GDS with the SRAMs merged in
     - ``build/handoff/mwf_engine.gds``
   * - Abstract LEF of the L, with an ``OVERLAP`` outline and no TopMetal2
     - ``build/handoff/mwf_engine.lef``
   * - Liberty models of the func and shift modes at the slow and fast
       corners
     - ``build/handoff/mwf_engine_{func,shift}_{slow,fast}.lib``
   * - Scan-inserted, routed netlist
     - ``build/handoff/mwf_engine.v``
   * - SPEF and SDC
     - ``build/handoff/mwf_engine_{slow,fast}.spef``,
       ``build/handoff/mwf_engine_{func,shift}.sdc``
   * - Power report
     - "Power report"
   * - Integration notes and scan chains
     - "Integration notes", "Scan chains"
   * - Ports and registers
     - "Interface"

The views are built, not committed. ``make signoff`` followed by
``make handoff`` writes them from a clean checkout of the release commit.

What is checked, and by which run
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Run
   * - Every check of the sign-off command: testbench on the RTL and both
       netlists, coverage, mutants, equivalence, crossings, setup and hold in
       both modes at both corners, port budgets, electrical limits,
       placement, routing, antennas, power grid, IR drop, DRC and LVS
     - signoff-04, SIGNOFF PASS
   * - The kit's extra DRC rules on the same layout
     - A separate drc run with the extra rules, recorded in signoff-04
   * - Scan shift through all nine chains, four-state reset simulation,
       utilization over the L and the floorplan targets
     - signoff-04, own checks
   * - Power: sustained, partial load, idle from reset and idle after
       traffic, and the share of gated flops
     - signoff-04, own checks
   * - Hand-off views, and the scan chain table against the routed netlist
     - signoff-04, ``make handoff`` and ``make check_scan_chains``
   * - Cases against the model, the model's self-checks, the solver's unit
       vectors, the counter proofs, the placed netlist's equivalence and the
       early check
     - ``make ci`` on the release commit

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.0
   * - Setup slack, slow corner, 115 MHz
     - 0 ns or more
     - +0.628 ns
   * - Hold slack, fast corner
     - 0 ns or more
     - +0.066 ns
   * - Frame time and weight latency
     - 36,000 and 46,000 cycles
     - 25,557 and 25,557
   * - Static IR drop
     - 3% of each rail
     - 0.064%
   * - Idle from reset, idle after traffic
     - 15% of full load
     - 6.6% and 6.6%
   * - Partial load
     - 45% of full load
     - 31.8%
   * - Flops behind clock gates
     - 90%
     - 99.4%
   * - Die area, notch included
     - 3,881,864 um2
     - 3,881,863 um2
   * - Cells
     - about 32,000, at most 64,000
     - 47,291

Open
----

These items stay open in this release. "Integration notes" lists them under
Known limitations with their detail.

* The two SPEF files carry one extraction model.
* The block is 48% larger than the planned 32,000 cells.
* The memories have no test.
* Two mutants survive that no port can show, and the two clock-gate
  mutants are caught only by the extra bench, which does not count at a
  release.
* The power figures are typical-corner estimates, and the IR figure assumes
  every TopMetal1 strap fed along its length.
* The wrap of ``FRAMES`` is proved on the register file alone, not run
  through 65,536 frames.
* Density was not checked by either drc run.
