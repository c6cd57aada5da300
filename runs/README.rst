Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty;
before the clock tree the clocks are ideal. Hold is timed from the clock tree
on. A dash means the stage did not produce the figure. The record of each run
is the file of its name in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - result
   * - synth-01
     - synthesis
     - -1.27 (wire load by fan-out, no repair)
     - -182
     - -
     - -
     - -
     - 0.699 mm2 cells, 46,679 cells
     - SOLVER_MULTS = 2 chosen (44,496 logic cells against 51,213 at 3)
   * - place-01
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
     - grid channels unrepaired under 2 um Metal5 straps; straps moved between rails
   * - place-02
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
     - turned weight bank cut off from the grid; TopMetal1 aligned to its VDD! band
   * - place-03
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - -
     - tie behind scan_out rebuffered by placement; held during global placement
   * - place-04
     - detailed placement
     - -0.469, then +0.507 to +0.978 over six draws
     - -2.770, then 0
     - -
     - 0.10
     - -
     - about 0.86 mm2 cells
     - nets detouring round the memories; 80% slew margin and a density cap over the north-west region
   * - place-05
     - detailed placement
     - +0.926
     - 0
     - -
     - 0.0997
     - -
     - 0.861 mm2 cells, 56.1% of the L
     - first placement of the synthesized netlist; the layout picture
   * - place-06
     - floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - the check fails on a deliberately bad DEF (12 items)
   * - place-07
     - detailed placement
     - -2.981 (+0.642 functional)
     - -18.167
     - -
     - 0.0996
     - -
     - 0.860 mm2 cells, 56.1% of the L
     - scan inputs' conditional SCD setup timed in func mode; setup dropped from scan_in in func mode
