Routed layout with buffered ports
=================================

This run repeated route-02 with a buffer on every port that met logic
(``make final``, 8 threads, 2.3 minutes from the repair stage on). A second run
from the same placement wrote the same DEF. The sign-off groups slack,
electrical, clocks, routing, antenna, placement, macros, grid, drc and lvs
were run on it.

Layout
------

The clock tree and the memories' taps are those of route-02. The repair stage
buffered 274 ports. Setup repair found no failing endpoint after the tree, and
resized 8,502 cells and rebuilt 461 cones of logic for area and slack (cell
area -0.6%). Global routing left 81 gcell edges over the adjusted capacity
(188 tracks), all with free tracks. Detailed routing fell from 1,965
violations after its first pass to none, with 47 antenna violations cured on
the way.

Hold cells
----------

Hold repair ran at both corners in both modes, with a margin of 0.1 ns. The
final layout holds 495 of its cells, 198 of them ahead of memory inputs.

.. list-table::
   :header-rows: 1

   * - stage
     - hold cells
     - ahead of memory inputs
   * - repair after the tree
     - 369
     - 128 of the 364 that hold repair added
   * - global route
     - 126
     - 53 of the 109 that hold repair added
   * - final layout
     - 495
     - 198

The cells are ``sg13g2_buf_1`` (248), ``sg13g2_dlygate4sd1_1`` (105),
``sg13g2_dlygate4sd3_1`` (83), ``sg13g2_dlygate4sd2_1`` (51), ``sg13g2_buf_2``
(5) and ``sg13g2_buf_4`` (3). Each setup repair also put in a few hold cells
(5 and 17), which the stage counts leave out.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - pass, 39 items; setup +0.955 ns (func, slow), hold +0.056 ns (fast)
   * - electrical
     - pass, 19 items
   * - clocks
     - pass, 16 items; latency 1.849 ns, skew 0.344 ns, port skew 0.211 ns,
       clock slew 54 ps at the typical corner
   * - routing
     - pass, 6 items; 0 router violations, 3.319 m of wire, 418,353 vias
   * - antenna, placement, macros, grid
     - pass
   * - lvs
     - pass, 12 items (the memories as the kit's black boxes)
   * - drc
     - pass, 862 rules of the kit's deck with its extra rules, 78 minutes;
       density not checked

The worst setup path runs from the solver's accumulator
``u_solver.u_lane_re.u_acc.sum[1]`` into the register file (+0.955 ns). The
worst hold paths end at ``u_cov_yy0``'s data inputs (+0.056 ns at the fast
corner), one of the memories whose lead is short of the plan. The flow's own
timing of its extracted layout read +1.059 ns setup and +0.078 ns hold. The
layout has 56,340 placed cells with 0.894 mm2 of cell area, 47.9% of the
core's box with the memories. The floorplan check (``scripts/check_floorplan.tcl``
on the final DEF) passed all 44 items: nothing enters the notch on any layer,
and the nine scan chains still run from ``scan_in`` to ``scan_out``.

Misses and weaknesses
---------------------

The five memories behind the bank gate lead the registers by 0.24 to 0.41 ns
at the slow corner, against a plan of 0.6 to 0.8 ns (route-01), and hold
repair covers the difference at their inputs. The flow times both corners
with one set of extraction rules, while sign-off extracts the slow corner at
its largest and the fast corner at its smallest resistance and capacitance.
The layout has no metal fill, and the kit's density rules were not run. The
other sign-off groups (function, equivalence, power, IR drop and the rest)
were not run on this layout here.
