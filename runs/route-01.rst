Clock tree trials: cluster span and memory taps
===============================================

These trials ran the clock tree stage on a copy of the placed database of
place-07, before the placement was run again for the scan inputs' change to
the constraints. They set the tree's clustering and the way the memories'
clock pins join the tree. Timing is at the slow corner with placement
parasitics. Nothing was routed.

Sink clusters
-------------

With 8 sinks a cluster and no limit on a cluster's span, the tree builder put
1,259 buffers on ``clk``, most of them driving 8 pins. A span limit of 60 um
doubled the buffers and made the tree later, with most leaves driving 2 to 4
pins. The stage keeps no span limit.

.. list-table::
   :header-rows: 1

   * - cluster span
     - buffers on clk
     - leaf fanout, most common
     - latency (ns)
     - skew, tree builder (ps)
   * - none
     - 1,259
     - 8 (520 leaves)
     - 1.730 to 1.842
     - 112
   * - 60 um
     - 2,600
     - 3 (684 leaves)
     - 1.886 to 1.999
     - 113

Memory taps
-----------

The memories' clock pins were taken off the tree before it was built and
hung on a tree net afterwards, aiming 0.7 ns ahead of the registers' mean
arrival. The first version chose the tap by its arrival alone and put one
buffer beside it. Both sample buffers then took a net over 1 mm away, and the
long wire made them late instead of early::

   u_smp_buf0.u_macro       tap clknet_3_3__f_clk  at 1.129 ns, pin at 2.678 ns
   u_smp_buf1.u_macro       tap clknet_3_3__f_clk  at 1.131 ns, pin at 2.753 ns

The stage now counts a buffer for every step of the way from the tap to the
pin and leads the wire there over a chain of buffers, placed along an L that
runs in the channel first. The five memories behind the bank gate share its
output, and each chain's first buffer loaded the weak gate further: the tap's
arrival rose from 0.751 to 0.909 ns over the five. A shared first buffer
(``sg13g2_buf_16``) fixed that.

.. list-table::
   :header-rows: 1

   * - chain
     - banks behind the bank gate (ns)
     - sample buffers and weight bank (ns)
     - registers' mean (ns)
   * - ``sg13g2_buf_4``, 300 um steps
     - 1.342 to 1.740
     - 1.114 to 1.159
     - 1.796
   * - ``sg13g2_buf_8``, 400 um steps, shared first buffer
     - 1.281 to 1.481
     - 1.074 to 1.163
     - 1.812

The memories on ``clk`` reach the planned lead of 0.6 to 0.8 ns. The five
behind the bank gate do not: their gate's output arrives at about 0.75 ns,
and the chain to the farthest bank (about 900 um) adds about 0.6 ns. Hold
repair covers the rest at their inputs (route-03).
