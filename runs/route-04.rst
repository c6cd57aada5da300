Route stages on the frozen outline
==================================

After the outline was frozen at 2724.00 um by 1425.06 um, this run took the
committed flow from the synthesized netlist to the GDS in a folder of its own
(``make FLOW_DIR=build/route-dev/flow final``, 5.7 minutes), to see that the
route stages need no change for the wider die. Sign-off was not run on it,
since sign-off reads the layout in ``build/flow``. The figures are the flow's
own, at the slow corner for setup and the fast corner for hold.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - notes
   * - detailed placement
     - +0.800
     - -
     - ideal clocks
   * - repair after the tree
     - +1.471
     - +0.100
     - 275 ports buffered, 377 hold cells
   * - global route
     - +1.056
     - +0.100
     - 161 gcell edges over the adjusted capacity, all with free tracks;
       108 hold cells
   * - final, extracted
     - +0.901
     - +0.104
     - 0 router violations, 498 hold cells, 200 of them ahead of memory
       inputs

The memories' leads over the registers' mean (1.926 ns) at the slow corner
came out as 0.20 to 0.72 ns. Of the five behind the bank gate, ``u_cov_nn0``
led by 0.20 ns, ``u_cov_nn1`` and ``u_cov_yy0`` by 0.38 and 0.41 ns, and
``u_cov_yy1`` and ``u_eig_bank`` by 0.61 and 0.64 ns. ``u_smp_buf0``,
``u_smp_buf1`` and ``u_wgt_bank`` led by 0.59, 0.66 and 0.72 ns.
