First routed layout: ports without buffers
==========================================

This run took the placed database of place-07, with the scan inputs' setup
dropped from the func constraints, through the clock tree, repair, global
route, fill, detailed route and the final stage (``make final``, 8 threads,
3.5 minutes), and ran the sign-off groups slack, electrical and clocks on it.

Layout
------

The tree builder put 1,272 buffers on ``clk`` (latency 1.757 to 1.879 ns at
the slow corner, skew 121 ps by its own measure) and 17 on ``clk_reg``. The
111 clock gates were first moved to the median of the pins they clock. The
memories hung on their own branches:

.. list-table::
   :header-rows: 1

   * - memory
     - tap
     - slow (ns)
     - fast (ns)
   * - ``u_cov_nn0``, ``u_cov_nn1``
     - bank gate, 3 buffers
     - 1.604, 1.598
     - 0.771, 0.769
   * - ``u_cov_yy0``, ``u_cov_yy1``, ``u_eig_bank``
     - bank gate, 2 buffers
     - 1.421 to 1.433
     - 0.682 to 0.696
   * - ``u_smp_buf0``, ``u_smp_buf1``
     - ``clk`` tree, 3 buffers
     - 1.229, 1.234
     - 0.636, 0.639
   * - ``u_wgt_bank``
     - ``clk`` root, 6 buffers
     - 1.141
     - 0.530
   * - registers' mean
     -
     - 1.839
     - 0.864

Global routing left 80 gcell edges over the adjusted capacity (186 tracks),
all with free tracks, so no edge overflowed its real capacity. Antenna repair
put in 65 diodes after global routing. Detailed routing ended with no
violations and no antenna violations.

Result
------

The flow's own timing of the extracted layout gave +1.434 ns setup and
+0.061 ns hold. Sign-off gave:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack
     - pass, setup +1.332 ns (func, slow), hold +0.048 ns (fast)
   * - clocks
     - pass
   * - electrical
     - fail, ``port_buffers``: 36 ports meet logic with no buffer

The report named ``reg_ack``, ``reg_rdata[0]``, ``reg_rdata[10]``,
``reg_rdata[11]``, ``reg_rdata[12]`` and 31 more. In the database most of the
``reg_rdata`` bits ran straight from their registers to the pins, while most
other ports had a buffer or delay cell from the repairs in front of them. The
repair stage now puts a ``sg13g2_buf_4`` on every port whose net meets
anything but a buffer, inverter or delay cell, and keeps repairs off it
(route-03).
