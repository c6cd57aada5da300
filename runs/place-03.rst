Scan stitching after a rebuffered tie
=====================================

The first run through all stages used a trial synthesis of the RTL with all
eight memories (46,574 cells, 0.701 mm2 of cells before scan). Global placement
passed, and the scan stitching stage stopped.

Failure
-------

::

   scan: 6622 scan flops, 2 synchronizers kept in order
   Error: hook.tcl, 6 scan: scan_out[0] is driven by rebuffer45 (sg13g2_inv_1), not by a tie

The RTL ties each ``scan_out`` low, and synthesis drives the nine ports through
buffers from one tie cell that also holds 64 other pins. Timing-driven global
placement rebuffered that tie net into a tree of inverters, so the stitching
step no longer found a tie behind the ports that it could replace.

Fix
---

Global placement marks the ties, buffers and nets behind ``scan_out`` as
``dont_touch`` and lifts the mark once it has finished. The cone is found with
``get_fanin -to [get_ports scan_out*] -trace_arcs all``. With the default arc
tracing the walk stops at the port, because the nets hold constants.

.. list-table::
   :header-rows: 1

   * - global placement
     - scan stitching
   * - repairs free on the scan_out ties
     - stops on ``rebuffer45``
   * - scan_out cone held during placement
     - nine chains: 819 or 818 flops on each of chains 0 to 7 (clk), 74 on chain 8 (clk_reg)
