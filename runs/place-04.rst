Placement timing: long nets round the memories
==============================================

These runs took the trial synthesis of place-03 through detailed placement and
timed it at the slow corner with ideal clocks, 5% derate and 0.261 ns of setup
uncertainty. They set the repair margin and the density cap over the
north-west region.

First result
------------

The first run missed by 0.469 ns (TNS -2.770 ns), with all 11 failing endpoints
in the solver. Other placement densities and seeds missed by far more, which
pointed at the placement rather than the logic::

   3    0.143    1.845    1.472    5.175 ^ u_solver.u_lane_re.u_mult._4530_/Y (sg13g2_xnor2_1)
   1    0.159    2.068    1.875    3.963 ^ u_solver._11663_/Y (sg13g2_a22oi_1)
   1    0.160    2.975    3.284    7.247 v u_solver._11666_/Y (sg13g2_nand4_1)

Small gates drove 0.1 to 0.16 pF with edges of 1.5 to 3.0 ns. The library's
slew limit of 2.5 ns let ``repair_design`` leave most of them alone. The cells
of the worst path stood alternately at y = 895.9 um and y = 1043.3 um, below
and above the eigenvector bank. The memories close every vertical signal
layer, so the parasitic estimate leads such a net round the bank, while the
placer had judged it by its straight length. Between 1,558 and 3,951 solver
cells were placed in the north-west region.

Fixes
-----

``repair_design`` keeps an 80% slew margin, a limit of 0.5 ns. During global
placement a partial blockage caps the north-west region at 20% density, so the
solver stays on the arm's side of the banks. Placement regions were tried too:
the placer closes a region that holds cells to all other cells, so the arm's
region left the sequencer outside it, and the run missed by 5.816 ns.

.. list-table::
   :header-rows: 1

   * - repair slew margin
     - north-west cap
     - density
     - seed
     - WNS (ns)
     - TNS (ns)
   * - 0%
     - none
     - 0.6
     - 1
     - -0.371
     - -1.615
   * - 0%
     - none
     - 0.5
     - 1
     - -1.780
     - -21.158
   * - 0%
     - none
     - 0.7
     - 1
     - -4.419
     - -38.994
   * - 40%
     - none
     - 0.6
     - 1
     - -0.188
     - -0.380
   * - 70%
     - none
     - 0.6
     - 1
     - +0.390
     - 0
   * - 80%
     - none
     - 0.6
     - 1, 2, 3
     - +0.636, +0.124, +0.645
     - 0
   * - 80%
     - none
     - 0.7
     - 1, 2, 3
     - +0.918, +0.838, -3.667
     - 0, 0, -557.600
   * - 80%
     - 20%
     - 0.6
     - 1, 2, 3
     - +0.698, +0.904, +0.809
     - 0
   * - 80%
     - 20%
     - 0.7
     - 1, 2, 3
     - +0.851, +0.507, +0.978
     - 0

All rows also repair the nets under case analysis, which had left
``scan_mode`` with 14 loads, over the fanout limit of 8. In
the rows with the cap, the cap stayed in place through legalization, which
emptied the north-west region (place-05). Hold was not timed, and no routing
was run.
