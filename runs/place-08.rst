Layout of revision 2.0: spare groups, the eigenvector channel and the self-test's placement
==========================================================================================

The first layouts of the revision 2.0 RTL (48,786 cells after synthesis, the
self-test added) with the spare-cell stage ran all fourteen stages of the
flow on the frozen outline, each from the committed scripts of its commit.
Three runs decided the floorplan settings.

Run A: spare groups on a plain grid
-----------------------------------

Groups on every node of a 250 um grid, placed in the nearest free rows,
gave 58 groups. Global routing left 220 congested gcell edges (release 1.1's
layout: 94) and an overflow of 653 after repair, with the tightest area at
(1641.6, 835.2) um, and detailed routing of the scratch trial layout, built
the same way, ended with 70 violations::

   9 at ( 1635.89 848.30 ) - ( 1650.62 853.76 ): more nets than tracks
   9 at ( 1692.75 850.40 ) - ( 1707.89 853.96 ): more nets than tracks

Four groups stood in the 60 um channel under the eigenvector bank's pin
edge (``spare_35`` to ``spare_38`` at y = 876.96 um), one at the notch's
corner and one in the top row of the east column beside it. The congestion
sat along the arm's north edge from x = 1,100 to 1,800 um, which is that
channel and the opening at the notch's corner.

Fix: every group keeps 40 um from the memories and from the notch
(``SPARE_CLEARANCE``), and the eigenvector bank stands 80 um above the top
row instead of 60 um, because its wrapper grew from 85 to 337 cells, all
along its pin edge.

Run B: clearance, and the controller in a region over the whole gap
-------------------------------------------------------------------

With these, and the self-test controller held in a region over the whole
bottom-row gap, the layout routed with no violation: setup +1.717 ns at the
slow corner, hold +0.071 ns at the fast corner, 58.1% utilization routed.
The floorplan check then showed two faults that no earlier item measured:

.. list-table::
   :header-rows: 1

   * - item
     - run B
     - release 1.1
   * - register port in the bottom-row gap
     - 0 of 84 cells
     - 81 of 81 cells
   * - compare registers from their memory's pin edge
     - up to 336 um (``u_cov_yy0``)
     - no compare

The legalizer keeps every other cell out of a region, so the region over the
whole gap had pushed the register port and the register file out of it. The
compare's expected-word registers followed the broadcast toward the
controller. The check gained both items, and failed run B on them.

Run C: a small region and the compare at the pins
-------------------------------------------------

The controller's region became a strip 50 um deep along the gap's north
side, toward the channel (``TEST_REGION_DEPTH``), and each wrapper's seven
compare registers are moved after global placement to the centre of its read
data registers. With the eigenvector bank at 80 um the channel under it
congested again (559 congested gcell edges) and detailed routing rose from
558 to 2,437 violations in three passes, so the run was stopped. At 110 um
(``EIGEN_CHANNEL``), and with each group's fourteen inputs on two tie cells
(repair had buffered the single tie net of fourteen loads, which hid the
spares from the ECO flow), global routing left 37 congested gcell edges and
detailed routing ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run C
   * - spare groups
     - 55
     - 57 (513 cells and 114 tie cells, 1.05%)
   * - congested gcell edges at global route
     - 220
     - 37
   * - router violations
     - 0
     - 0
   * - setup, slow corner (flow's timer)
     - +1.717 ns
     - +1.184 ns
   * - hold, fast corner (flow's timer)
     - +0.071 ns
     - +0.059 ns
   * - utilization at the floorplan, routed
     - 54.7%, 58.1%
     - 54.7%, 58.1%
   * - controller in the gap, register port in the gap
     - 163 cells, 0 of 84
     - 161 cells, 84 of 84
   * - farthest compare register from its pin edge
     - 336 um
     - 74 um (``u_eig_bank``)

Run C's settings are those of the 2.0 layout. Its sign-off figures are in the
record of the sign-off run.
