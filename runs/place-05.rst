Placement of the synthesized netlist
====================================

This run took the netlist synthesized with ``SOLVER_MULTS = 2`` (46,679 cells,
0.699 mm2 of cells before scan) and the func constraints of commit
``cdfd97b`` through all eight stages, including scan replacement and
stitching, and the floorplan check.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, memories
     - 0.699 mm2, 0.943 mm2
   * - growth by scan flops
     - 0.095 mm2 (each register counted as its scan twin)
   * - southern arm
     - 224 rows (846.72 um) for the 784.48 um turned bank and 30 um above and below
   * - die
     - 2715.84 um by 1425.06 um, notch 1086.24 um by 570.78 um
   * - core
     - the die less 4.80 um at the sides and 3.78 um at top and bottom, and less the notch
   * - L-shaped core
     - 3.216 mm2, 54.0% used by cells, scan growth and memories

Placement
---------

With the north-west cap left in place through legalization, the legalizer took
the capped area as closed and moved every cell out of it. The sample input and
the capture registers of the sample buffers and the eigenvector bank then sat
in the arm, and the worst path ran 0.271 ns short of failing, from the
sequencer's bin register to the solver's eigenvector address. The cap is now
lifted as soon as global placement ends. In the last run the region keeps the
260 cells of the eigenvector bank's wrapper and the 327 of the sample buffers'
wrappers, 136 of the sample input's 897 cells, 667 cells of the sequencer, the
update lanes and the solver, and 1,108 cells of no unit.

Design repair first left ``scan_mode`` with 14 loads, over the fanout limit of
8, since its net is under case analysis. The case analysis of ``scan_en`` and
``scan_mode`` is now lifted for the repair and set again for the reports.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ns)
     - TNS (ns)
     - cells (mm2)
   * - cap kept through legalization
     - +0.271
     - 0
     - 0.858
   * - cap lifted after global placement
     - +0.887
     - 0
     - 0.858
   * - case-held nets repaired as well
     - +0.926
     - 0
     - 0.861

The figures of the last run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, TNS (slow corner, ideal clocks)
     - +0.926 ns, 0 ns
   * - instances after repair
     - 54,575 (2,457 buffers in 2,343 nets and 1,485 tie cells added by repair)
   * - cells
     - 0.861 mm2, 56.1% of the L with the memories
   * - global placement overflow
     - 0.0997
   * - scan chains
     - 811 and 810 flops on chains 0 to 7 (clk), 74 on chain 8 (clk_reg)
   * - floorplan check
     - all 44 items pass

The worst paths run from the solver's operand register ``read_b_q[3]`` into
``init_re_q`` (0.926 ns), from ``u_cov_nn0`` into its capture register
(0.941 ns, the memory's access taking 6.85 ns with derate) and from that
register into the solver's trace (0.983 ns). No other endpoint comes within
1 ns of failing. A second run from an empty folder wrote the same DEF. The
picture of the placed layout in ``doc/layout_placed.png`` was drawn from this
run by ``make layout_picture``.

Open points
-----------

The capture registers are not held at the memories' pins. A script outside
the flow measured them 30 to 140 um from their pins on average, up to 250 um,
and repair put buffers on some read-data nets. Hold was not timed, and no
routing or clock tree was run.

A version of the constraints that gives ``scan_in`` a delay in func mode was
also tried. The timer here times the scan flops' SCD
setup check although ``scan_en`` is held at 0, and the first flop of each chain
missed by up to 2.742 ns.
