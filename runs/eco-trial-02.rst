Metal-only ECO trial on the release 2.1 scripts
===============================================

``make eco-trial FLOW_THREADS=3 ROUTE_THREADS=3 TOOL_THREADS=3
SIGNOFF_CORES=3`` ran once on the scripts of commit ``2dbda87``, which lay
out release 2.1, outside CI and ``make signoff``. As in eco-trial-01 it took
the register file's request arming out of a copy of the revision 2.0 RTL,
laid the copy out in ``build/trial`` and restored the fix with the ECO flow
and ``ECO_METAL_ONLY=1``. Nothing of it ships.

First attempt
-------------

The first run on the 2.1 scripts stopped in the ECO flow::

   Error: eco_patch.tcl, 298 no net with room for another load

The spare flop that stands in for ``armed_q`` moves to a leaf of ``clk``.
The rebuilt tree delays the ungated flops with delay cells ahead of their
leaves, and the ECO flow walked the clock tree through buffers and inverters
alone, so it saw no leaf with flops. It now walks through the delay cells
too. The first run's layout also predates the last change of the clock tree
stage, so the trial ran again from the start.

Result
------

The trial layout's clock tree stage reported the port groups and the
synchronizers as the release layout does. The ECO took the four cells of
group 3, as on the 2.0 scripts::

   Spare spare_3_flop at 865440 128520 takes the place of u_reg_file.armed_q
   Spare spare_3_and2 at 882240 128520 takes the place of trial_capture_next
   Spare spare_3_or2 at 884640 128520 takes the place of trial_armed_next
   Spare spare_3_nor2b at 890880 128520 takes the place of trial_request_low
   Spare cells taken: 4, new cells: 0

It rerouted 11 nets, and the repair stage repaired nothing. The trial's
configuration judged the result against the 2.0 RTL: SIGNOFF PARTIAL with 13
checks passed and none failed (the checks not selected were not run).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen: ports, pins, pin order, outline, placement, base layers, clock
       tree
     - PASS, 8 of 8 items; the clock tree's one change is the spare flop,
       listed under ``except``
   * - goals: cells added, removed, moved
     - PASS, 6 of 6 items
   * - equiv, rtl (against the 2.0 RTL)
     - PASS, 6 of 6 and 7 of 7 items; 623 of 22,416 compare points in the
       root unit's multiplier rest on 20,000 random cycles, as in the
       release runs
   * - bench (the 2.0 testbench on the 2.0 RTL)
     - PASS, 16 of 16
   * - slack
     - PASS, +0.905 ns setup (slow corner), +0.029 ns hold (fast corner)
   * - placement, routing, antenna, parasitics, electrical
     - PASS

The base layers of the trial layout's GDS and the ECO's were equal::

   compare_base_layers: 0 of 10 base layers differ (87 s)
   BASE LAYERS SAME

The comparison was seen failing on a changed copy in eco-trial-01 and was
not tried again here. The hold slack of the trial's ECO layout, 29 ps, is
its own layout's; the release layout's is in its release run.
