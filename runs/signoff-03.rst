Sign-off run after the second review
====================================

``make signoff`` with ``SIGNOFF_RECORD=1`` ran from a clean checkout of
commit ``c77e444``, beside the specification's locked limits, with 8 cores
for the sign-off command. It is the first whole run of the RTL revised for
R17 to R20 (runs/rtl-02), on the frozen outline. The kit's extra DRC rules
were left out (``[decks] extra_rules = false``), as in signoff-02.

Verdict
-------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 146 s
   PASS  crossings    9 of 9 items passed, 198 s
   PASS  coverage     10 of 10 items passed, 235 s
   PASS  slack        39 of 39 items passed, 294 s
   PASS  equiv        6 of 6 items passed, 307 s
   PASS  gatesim      24 of 24 items passed, 861 s
   PASS  lvs          12 of 12 items passed, 1470 s
   PASS  drc          3 of 3 items passed, 1504 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  rtl          7 of 7 items passed, 1899 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       9 of 9 items passed, 302 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mwf_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-02 (first freeze)
     - signoff-03
   * - setup slack, func, slow corner
     - +1.322 ns
     - +0.628 ns
   * - hold slack, fast corner (func and shift)
     - +0.057 ns
     - +0.066 ns
   * - setup slack, shift, slow corner
     - +26.8 ns
     - +26.3 ns
   * - clock latency, skew, port skew, slew
     - 1.878 ns, 0.304 ns, 0.096 ns, 55 ps
     - 1.891 ns, 0.330 ns, 0.123 ns, 53 ps
   * - static IR drop
     - 0.058%
     - 0.064% (0.76 mV)
   * - workload power, typical corner
     - 19.59 mW
     - 19.40 mW, 0.14 mW of it in the memories
   * - cells
     - 47,081 synthesized, 56,593 placed
     - 47,291 synthesized, 56,887 placed, 0.891 mm2 of cell area
   * - wire
     - 3.375 m
     - 3.427 m on Metal2 to Metal5, none on TopMetal1 or TopMetal2
   * - coverage
     - 100% of lines and branches
     - 100% of lines and branches, with the listed exclusions
   * - mutants
     - 90% of all, 95% of control
     - 90% of all, 95% of control
   * - frame cycles, weight latency
     - 25,554 and 25,554
     - 25,557 and 25,557

Hold repair added 365 cells, 102 of them ahead of memory inputs, against 495
and 198 on the first freeze's layout. Global routing left 5 gcell edges with
more wires than free tracks, which detailed routing cleared with no
violation.

The setup slack fell by 0.69 ns. The placement differs throughout, since the
netlist changed, and the worst path is again in the solver (from an
accumulator to the root unit's operand register), not in the new logic. The
limit is met with margin.

The project's own checks
------------------------

Steps 3 to 8 of ``make signoff`` ran on the same routed layout and all
passed:

* Scan shift through all nine chains (``SCAN SHIFT PASS: 9 chains``).
* Four-state reset simulation of the routed netlist, ``wgt_ready`` included
  (``XPROP PASS``).
* Power runs at the typical corner: full load 16.54 mW of standard-cell
  power, partial load 5.26 mW (31.8%), idle 1.10 mW (6.6%). In the idle run
  61% of the net time is unknown, as in power-01, mostly datapath flops
  never loaded since reset.
* 6,509 of 6,551 flops (99.4%) behind clock gates.
* 56.9% utilization over the L, with every floorplan and scan item in place.
* Hand-off views: 314 of 314 signal pins on their edges, both timing models
  complete (``clk`` to ``wgt_rdata[0]`` 2.269 ns slow, 0.989 ns fast), and
  the GDS equal to the flow's.

Not covered
-----------

Four mutants survived, the same count as before. Each changes what no port
can show:

* Survivor 5 holds a clock gate's scan enable at 1, which keeps the gate
  open and costs only power.
* Survivor 18 holds ``core_rst_n`` at 0 in the update unit's gate enable,
  which again only keeps the gate open.
* Survivor 30 holds the sign bit of the Rnn trace at 0 in the exponent
  logic. The covariance update never makes a diagonal negative, so the
  trace is never negative at the ports.
* Survivor 109 loads the root unit's shift register on every cycle but the
  start, not at the start. The operand register in front of it holds from
  one start to the next, so the loaded value is the same.

The kit's extra DRC rules, left out of the run above, were checked in a
separate run of the same checkout and layout with ``extra_rules = true`` in
a scratch copy of the configuration (``--only lock,drc``)::

   PASS  drc          3 of 3 items passed, 9570 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked

The check of ``reg_ack`` rising before edge 3 after ``rst_n`` only for an
answered transfer has not been seen to fail (record review-02).
