Placement of the netlist of make synth
======================================

This run took the netlist written by ``make synth`` (46,756 cells, 0.699 mm2
of cells before scan, ``SOLVER_MULTS = 2``) and the func constraints of
commit ``29a51b3``, which give the scan ports their shift budget in func mode
too. It ran all eight stages and the floorplan check, with the settings of
place-05.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, L-shaped core
     - 2716.32 um by 1425.06 um, 3.216 mm2 (54.0% at the floorplan)
   * - setup WNS, TNS (slow corner, ideal clocks)
     - -2.981 ns, -18.167 ns
   * - WNS without the scan inputs
     - +0.642 ns
   * - instances after repair
     - 54,504 (2,476 buffers in 2,362 nets and 1,484 tie cells added by repair)
   * - cells
     - 0.860 mm2, 56.1% of the L with the memories
   * - global placement overflow
     - 0.0996
   * - scan chains
     - 811 and 810 flops on chains 0 to 7 (clk), 74 on chain 8 (clk_reg)
   * - floorplan check
     - all 44 items pass

All eight failing endpoints are the SCD pins of the first flop of chains 0 to
7, reached from ``scan_in`` with the 10 ns shift budget::

   -2.981 scan_in[7] -> u_solver.u_regfile.g_entry[31].value_q[42]$_DFF_P_
   -2.586 scan_in[6] -> u_rsqrt.u_mult.product[31]$_DFF_P_
   -1.933 scan_in[2] -> u_reg_file.addr_q[5]$_DFF_P_

The library states the SCD setup check only while SCE is high, and the func
constraints hold ``scan_en``, which drives every SCE, at 0. The timer of the
flow times the check all the same, so no placement can meet it while a 10 ns
input delay stands on these ports in func mode. The functional paths meet: the
worst runs from the solver's operand register ``read_b_q[3]`` into
``init_re_q`` (+0.642 ns). A second run from an empty folder wrote the same
DEF.

Not run
-------

Hold was not timed, and no clock tree or routing was built. Whether sign-off's
timer drops the SCD check under the case analysis was not checked here.
