rtl-02: RTL changes for the second review, and the layout that follows
=====================================================================

The four cases of review-02 (R17 to R20) changed the RTL after the first
freeze. A port is added, so the changes are made in the RTL itself and the
whole flow is rebuilt, not patched as an ECO. The outline stays frozen.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Change
   * - Register port, ``clk_reg`` side
     - ``rst_n`` arrives through a two-flop synchronizer (``u_port_core_sync``)
       and clears the handshake at an edge. The synchronizer has no reset of
       its own, so that ``rst_reg_n`` alone still lets a transfer start at
       edge 3. Its flops are known two ``clk_reg`` edges after power-up,
       before ``rst_reg_n`` can release.
   * - Weight port
     - ``wgt_ready`` from a flop reset by the core reset. The write buffer
       holds two whole groups, writes a group only when all four words are
       in, and serves reads of the group being written from the buffer.
       ``wgt_update`` follows the later of the solve's end and the buffer's
       last write.
   * - Solver
     - A flop holds whether the bin's trace is positive and its power step
       reached the floor. Without it the bin's weight words are not pushed.
   * - Sequencer
     - A solve-done pulse for the weight port.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (signoff-02)
     - Revised RTL
   * - Cells
     - 47,081
     - 47,291
   * - Without buffers and ties
     - 44,557
     - 44,983
   * - Flops, gated
     - 6,561, 99.4%
     - 6,551, 6,509 gated (99.4%)

The weight port loses 72 buffer address bits and gains a 48-bit forwarding
register, so the flop count falls slightly.

Layout
------

The first flow run stopped at scan stitching::

   scan: synchronizer u_core_reset is not two linked flops: {u_core_reset.first_q$_DFF_PN0_} {u_core_reset.second_q$_DFF_PN0_}
   Error: hook.tcl, 6 scan: 1 flops can't be stitched

Global placement had pulled the core reset synchronizer's second stage
1.6 mm from the first, towards the reset tree that it drives, and its
timing-driven repair had put a buffer between the two stages. The stitcher
refuses a synchronizer whose stages are not directly linked, since a chain
must never end on a first stage. On the frozen RTL the placer had left the
two stages 19 um apart, so the flow had passed by chance.

Global placement now marks each synchronizer's stage net as not to be
touched, and moves a second stage that ends more than 20 um from its first
back beside it (commit 0e9048a). The log shows six synchronizers held, and
the core reset's second stage moved back from 1,661 um.

The flow then reached GDS. A sign-off run of the layout groups on that
database (lock, size, structure, crossings, placement, macros, grid,
routing, antenna, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions) passed every one of them, with setup slack
+0.628 ns at the slow corner and hold slack +0.066 ns at the fast corner.
Its goals check failed only because the testbench, which measures the two
cycle figures, was left out of that run. The testbench with coverage,
mutants and the nine planted faults passed separately on the same RTL.
