Power grid: rails cut off by the Metal5 straps
==============================================

The first power grid stage failed in ``pdngen`` on a development netlist that
held the eight memories, the top's ports and 6,000 registers standing in for
the logic. It was kept in ``build/`` only.

Failure
-------

::

   [WARNING PDN-0178] Remaining channel (4.8000, 241.7000) - (1902.2400, 261.0400) on Metal1 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (799.6800, 14.9000) - (1019.0400, 34.2400) on Metal1 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Every remaining channel lay along a Metal5 core strap. The grid builder drops
a stacked via from a Metal1 rail to a TopMetal1 strap wherever any grid shape,
of either net, lies on an intermediate layer within its spacing. The 2 um
Metal5 straps sat over rails or within their spacing, so two or three rails
under every strap pair had no connection up. Without the core Metal5 straps
the same grid built cleanly.

One further channel, 4.3 um wide, lay between the halos of the sample buffer
stack and the eigenvector bank. No TopMetal1 strap crossed it, and a repair
strap group did not fit.

Fix
---

The core Metal5 straps are 1.2 um wide, each centred in the 3.34 um gap between
two rails (offset 16.41 um, spacing 2.58 um, pitch 75.6 um), so they clear the
rails' stacked vias. Row pieces narrower than 20 um are no longer made when
the rows are cut round the memories.

.. list-table::
   :header-rows: 1

   * - grid
     - remaining channels
     - VDD and VSS
   * - 2.0 um Metal5 straps on the row grid
     - 41
     - not built
   * - 1.2 um Metal5 straps between rails, no row slivers
     - 0
     - all shapes connected (``check_power_grid``)

The count of 41 comes from running the stage again with the old strap
settings (``PDN_M5_WIDTH=2.0 PDN_M5_SPACING=2.0 PDN_M5_OFFSET=18.9``) on the
same netlist after the fix. ``check_power_grid`` was also seen to fail the stage when the memories'
Metal4 to Metal5 connection was left out: 14 parts of VDD and 7 of VSS were
cut off.
