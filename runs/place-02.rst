Power grid: supply pins of the turned weight bank
=================================================

The weight bank is turned by 90 degrees, so its Metal4 supply pins run
east-west. In the first grid its macro grid carried its own TopMetal1 straps at
a 30 um pitch, and the run failed the supply check on the development netlist
of place-01.

Failure
-------

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (1912.320um, 38.280um) - (2058.195um, 41.090um), layer: Metal4.
   [WARNING PSM-0038] Unconnected shape on net VDD at (1912.320um, 49.520um) - (2058.195um, 52.330um), layer: Metal4.

A macro grid displaces the core grid over its area. The bank's own TopMetal1
straps reached its pins but nothing else, since the core's Metal5 straps stop
at the bank's halo and TopMetal1 straps never cross each other.

Fix
---

The turned memories' grid now has only a Metal4 to TopMetal1 connection, so the
core's TopMetal1 straps run over the bank and drop stacked vias through Metal5
onto its pins. The VDD! pins near the bank's signal edge form a band 38.8 um
wide, narrower than the 75.6 um strap pitch, so the stage shifts the TopMetal1
straps until a VDD strap crosses the middle of that band. The band is found
from the bank's LEF pins and its placement, not from coordinates.

.. list-table::
   :header-rows: 1

   * - grid
     - weight bank supply pins
   * - own TopMetal1 straps at 30 um
     - VDD and VSS cut off
   * - core TopMetal1 straps aligned to the VDD! band (offset 32.745 um here)
     - all shapes on VDD and VSS connected
