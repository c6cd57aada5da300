=============
Release notes
=============

Release 2.1.1
=============

Release 2.1.1 is commit ``8b89b41``: release 2.1's layout with the power
report measured again and two directed testbench runs added. The RTL, the
layout and every hand-off view but the power report are those of release
2.1: the DEF, abstract, netlist, SPEF, timing models and constraints
byte-equal, and the GDS equal in every byte but the dates that a GDS stream
records when it is written. Its release run, signoff-12, was
``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of the release
commit. It rebuilt the layout to GDS, gave SIGNOFF PASS at the release bars
(31 checks, faults 27 of 27, record 19 of 19), and the project's own checks
passed all 12 steps, the five power runs within their bounds. The release
record lists each view's checksum against release 2.1's.

What changed for the SoC
------------------------

* The power runs start every memory word and read data latch with a
  defined value from one seeded pattern, as a memory holds some value after
  power-up, and each run's unknown nets are checked against the registers
  without a reset that it leaves unknown by design, in place of the fixed
  bounds of 2.1. The partial-load run, which had no result in release 2.1,
  gives 4.938 mW, 30.4% of full load (limit 45%). Every other figure moved
  by less than 0.01 mW: full load 16.249 mW, idle 0.775 mW in both idle
  runs. Release 2.0, run again by the same method on its own layout, gives
  32.6%, 17.005 mW and 1.326 mW. "Power report" sets the two releases side
  by side and gives 2.1's figures by the earlier method.
* The testbench has directed runs for the self-test's start against a
  frame launch (R34) and against a ``wgt_update`` pulse (R35), each caught
  by a planted fault. The self-test's description now says that a frame
  launched at the edge before ``START`` still starts and runs with its
  weights dropped, and that a pulse seen at that edge is counted. This is
  the behaviour of release 2.0 and 2.1; only the text changed.
* The capture distance of the read data and compare registers is stated
  once, 120 um from the pin edge, with its derivation from the read path.
  The floorplan check enforces it unchanged.

What the SoC must take again
----------------------------

Take the power report again. The GDS, abstract LEF, netlist, SPEF, timing
models, constraints, scan chains and spare cell table are those of release
2.1.

Open
----

The items of release 2.1 stay open, less the partial-load ratio: one
extraction model for both SPEF files, the memories' power from the kit's
models, typical-corner power figures, IR drop with every strap fed, density
unchecked, the self-test's failing memory without address, and the mutant in
the root unit that no port shows.

Release 2.1
===========

Release 2.1 is commit ``585f0f7``, a new layout of the revision 2.0
RTL in the same outline that cuts the block's idle power. Its release run,
signoff-11, was ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of
the release commit. It rebuilt the layout to GDS, gave
SIGNOFF PASS at the release bars (31 checks, record 19 of 19), and the
project's own checks passed 10 steps of 12. The power runs and the power
figures failed, both on the partial-load run, which is open (below).

What changed for the SoC
------------------------

* Idle power. The ``clk`` trunk, the part of the tree ahead of the
  first-level clock gates that toggles in every cycle, is laid out again:
  47 nets with 10.1 mm of routed wire and 46 buffers against 108 nets,
  19.7 mm and 107 buffers in 2.0. The standard cells draw 0.775 mW in both
  idle runs against 1.326 mW, and 16.248 mW at full load against 17.004 mW.
  Over a 2 ms hop with one solved frame they average 2.494 mW against
  3.068 mW. "Power report" gives both layouts side by side.
* The function, the RTL, the ports, the register map, the pins and the
  abstract are those of release 2.0. The netlist is equal to the 2.0 RTL.
* Insertion delays. The registers of each port group keep release 2.0's
  clock insertion delay within 50 ps at both corners, and the hand-off
  constraints keep release 2.0's reference registers:

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Port group, mean register insertion (ns)
       - 2.0 slow
       - 2.1 slow
       - 2.0 fast
       - 2.1 fast
     * - Sample stream (``smp_*``)
       - 1.754
       - 1.725
       - 0.758
       - 0.759
     * - Weight port (``wgt_*``)
       - 1.767
       - 1.799
       - 0.768
       - 0.812
     * - Register port (``reg_*``, ``clk_reg``)
       - 0.509
       - 0.507
       - 0.217
       - 0.217

  The range over all sinks moves: ``clk`` now reaches its clock pins from
  0.951 to 2.119 ns at the slow corner and 0.449 to 0.901 ns at the fast
  corner (2.0: 0.705 to 1.735 and 0.319 to 0.769). The earliest sinks are
  the memories on the trunk, which come later than in 2.0 by 0.276 ns
  (``u_smp_buf0``), 0.182 ns (``u_smp_buf1``) and 0.067 ns (``u_wgt_bank``)
  at the slow corner, and the latest the self-test's registers, which are
  idle in function. If your tree was balanced to the range rather than to the port groups,
  balance it again to the port groups above.
* Timing models. The arcs move by up to about 50 ps: ``clk`` to
  ``wgt_rdata[0]`` is 2.222 and 0.986 ns slow and fast, against 2.172 and
  0.941 ns. Time the ports again with the new models.

What the SoC must take again
----------------------------

Take the GDS, the netlist, the SPEF, the four timing models and the power
report again. The abstract LEF is unchanged and equal to release 1.1's, the
constraints are the same commands with the same reference registers, the
scan chains have the same flops in the same order, and the spare cell table
is unchanged. Scan patterns are best generated again from the new netlist,
whose logic is equal to 2.0's.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 2.0 (signoff-09)
     - Release 2.1 (signoff-11)
   * - Idle standard-cell power, from reset and after traffic
     - 0.90 mW (2.1)
     - 1.326 and 1.326 mW
     - 0.775 and 0.775 mW
   * - Full-load standard-cell power
     - 17.17 mW (2.1)
     - 17.004 mW
     - 16.248 mW
   * - Hop average, one solved frame per 2 ms
     - reported
     - 3.068 mW
     - 2.494 mW
   * - Clock trunk: nets, routed wire, buffers
     - reported
     - 108, 19.7 mm, 107
     - 47, 10.1 mm, 46
   * - Port groups' insertion delay against 2.0
     - 50 ps at both corners
     -
     - 45 ps at most (weight port, fast)
   * - Setup slack, slow corner, 115 MHz
     - 0 ns or more
     - +1.074 ns
     - +1.053 ns
   * - Hold slack, fast corner
     - 0 ns or more
     - +0.053 ns
     - +0.081 ns
   * - Static IR drop
     - 3% of each rail
     - 0.055%
     - 0.051%
   * - Idle from reset, idle after traffic
     - 15% of full load
     - 7.8% and 7.8%
     - 4.8% and 4.8%
   * - Partial load
     - 45% of full load
     - 32.6%
     - not measured (bound on unknown time exceeded); about 30% outside it
   * - Flops behind clock gates
     - 90%
     - 99.4% (6,733 of 6,777)
     - 99.4% (6,733 of 6,777)
   * - Utilization over the L, at the floorplan and routed
     - 60% ceiling
     - 54.7% and 58.4%
     - 54.7% and 58.2%
   * - Power on the sign-off command's workload, whole block
     - reported
     - 19.86 mW
     - 19.11 mW

Open
----

* The partial-load power run fails its own bound on unknown net time:
  2.026% against 2.0% (release 2.0: 1.975%). The words that the run never
  writes now pass more buffered nets, since the memories' read data
  registers stand at their pins, so that run has no result and the
  partial-load ratio of 2.1 is not measured. Computed outside the method,
  from the run's activity, it is about 30% of full load against the limit
  of 45% (runs/clock-02). It stands in signoff/pending.
* The kit's extra DRC rules, which a release run leaves out, ran on the 2.1
  layout in a check of their own and found no marker (runs/drc-03).
* The items of release 2.0 stay open: one extraction model for both SPEF
  files, the memories' power from the kit's models, typical-corner power
  figures, IR drop with every strap fed, density unchecked, the self-test's
  failing memory without address, and the mutant in the root unit that no
  port shows.

Release 2.0 stays buildable from its own commit: ``git checkout aea65fa``,
then ``SIGNOFF_RELEASE=1 make signoff`` for its release run.

Release 2.0
===========

Release 2.0 is commit ``aea65fa``, a new layout of the block in the same
outline, with the memory self-test and spare cells. Its release run,
signoff-09, was ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of
the release commit. It rebuilt the layout to GDS, gave SIGNOFF PASS at the
release bars (31 checks), and the project's own checks passed,
11 steps of 11, ``make handoff`` among them.

What changed for the SoC
------------------------

* A memory self-test. Write ``MEMTEST`` (0x08) with bit 0 set, read it until
  ``DONE``, read ``FAIL`` and the eight fail bits, then pulse ``rst_n`` and
  write the configuration again. ``DONE`` comes 10,243 to 10,247 cycles
  after ``START`` (about 89 us; bench-03). The test runs March C- with a solid and a checkerboard background on all
  eight memories at once through their functional pins, and destroys their
  contents. From ``START`` to the next core reset ``smp_ready`` is low,
  ``wgt_update`` is low and reads return the default words; ``wgt_ready``
  keeps its released behavior. "Interface" gives the register, the timing
  and every collision, and "Integration notes" the sequence.
* The register map gains ``MEMTEST``; addresses 0x09 to 0xFF still read 0.
  The other registers and all ports are unchanged.
* ECO 1's three fixes are in the RTL, so the faults of release 1.0 stay
  fixed.
* 57 groups of spare cells (scan flop, and2, or2, nand2, nor2, nor2b,
  two inverters, a buffer and two tie cells each, 1% of the cells), so that
  a later fix can be made in the metal layers alone. "Integration notes"
  lists them with their positions. The ECO flow uses them; a trial restored
  one of ECO 1's fixes in four spare cells with no cell added, removed or
  moved and the base layers unchanged (runs/eco-trial-01).
* A new netlist: 48,701 cells after synthesis, 6,777 scan flops in
  nine chains of up to 838 flops.

What the SoC must take again
----------------------------

Take the GDS, the netlist, the SPEF, the four timing models, the scan
patterns and the power report again, and the register map for the host's
software. The abstract LEF is unchanged: every signal pin is placed where
release 1.1's abstract has it, and ``make handoff`` compares the 2.0 abstract
with a committed description of release 1.1's and found the outline, 316
pins and 13 obstruction shapes equal. The constraints are the same commands.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 1.1 (signoff-06)
     - Release 2.0 (signoff-09)
   * - Setup slack, slow corner, 115 MHz
     - 0 ns or more
     - +0.628 ns
     - +1.074 ns
   * - Hold slack, fast corner
     - 0 ns or more
     - +0.066 ns
     - +0.053 ns
   * - Frame time and weight latency
     - 36,000 and 46,000 cycles
     - 25,556 and 25,556
     - 25,556 and 25,556
   * - Self-test length
     - 10,300 cycles (the plan's count)
     -
     - 10,253
   * - Static IR drop
     - 3% of each rail
     - 0.064%
     - 0.055%
   * - Idle from reset, idle after traffic
     - 15% of full load
     - 6.7% and 6.7%
     - 7.8% and 7.8%
   * - Partial load
     - 45% of full load
     - 31.8%
     - 32.6%
   * - Flops behind clock gates
     - 90%
     - 99.3%
     - 99.4% (6,733 of 6,777)
   * - Utilization over the L, at the floorplan and routed
     - 60% ceiling
     - 54.0% and 56.9%
     - 54.7% and 58.4%
   * - Cells after synthesis
     - 64,000 ceiling
     - 47,291 and 10 added by ECO 1
     - 48,701 and 627 spare cells

Open
----

* The kit's extra DRC rules, which a release run leaves out, ran on the
  2.0 layout in a check of their own: 862 rules, no marker (runs/drc-02).
  That item is closed.
* The self-test reports a failing memory but not the failing address or
  bit, and the memories are not repaired.
* The sign-off command's fault check runs only the main bench, so six
  planted faults are checked by their extra bench run in the four-state
  simulator, which the configuration runs by command.
* The other items of release 1.1 stay open: one extraction model for both
  SPEF files, the memories' power from the kit's models, typical-corner power
  figures, IR drop with every strap fed, density unchecked, and the mutant in
  the root unit that no port shows.

Release 1.1 stays buildable from its own commit: ``git checkout 60a45dd``,
then ``make final eco1-final`` for its layout and ``SIGNOFF_RELEASE=1 make
signoff`` for its release run.

Release 1.1
===========

Release 1.1 is commit ``60a45dd``. It is release 1.0's routed layout with
ECO 1, which "Engineering change order 1" describes. Its release run,
signoff-06, was ``SIGNOFF_RELEASE=1 make signoff`` from a clean checkout of
the release commit. It rebuilt release 1.0's layout and signed it off
again, built the ECO on it, signed the ECO off at the release bars, and ran
the project's own checks on the ECO's layout. Both configurations gave
SIGNOFF PASS, release 1.0 with 31 checks and ECO 1 at the release bars with
32, and all 13 steps passed, ``make handoff`` among them.

Faults of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Who can meet it
     - Fix in release 1.1
   * - A frame launched from the wrong buffer (high)
     - A bursty filterbank. With the block idle and a complete frame in
       buffer 1, a frame start taken 5 cycles after that frame's last beat
       makes the block start buffer 0 over the new frame. The frame before
       is solved again with its old samples, and the new frame is lost
       (``STATUS`` 0x19, 63 beats counted as dropped). Gaps of 4 and 6
       cycles work.
     - A beat's routing is cleared after its last word, so the routing
       cycle of the next beat hides no complete buffer.
   * - A register write that survives a short core reset (medium)
     - A reset controller whose ``rst_n`` pulses are near the 100 ns
       minimum, shorter than about 130 ns, while the host has a write in
       flight that the core has not yet taken, and the host lowers
       ``reg_req``. The write is performed
       on the reset registers. In the bench sweep pulses of 100 to 122 ns
       failed and every pulse from 130 ns passed.
     - After a core reset, the core takes a request only once it has seen
       the request low.
   * - A frame start taken at a buffer's release goes to that buffer (low)
     - Any source whose frame start is taken at exactly the edge at which
       buffer 0 is released while buffer 1 is free. The frame is processed
       correctly, and only ``STATUS.BUF0_FULL`` and ``BUF1_FULL`` show the
       other buffer.
     - A release that meets a taken beat is applied one cycle later.

The runs that show each fault are ``idle_start``, ``short_reset`` and
``release_edge`` (runs bench-02). Each failed on release 1.0 and passes on
release 1.1, and the ECO's sign-off configuration plants each fault back
into the ECO and sees its run fail.

What the SoC must take again
----------------------------

Take the GDS, the netlist, the SPEF, the four timing models and the power
report again. The abstract LEF and the constraints are unchanged: ``make
handoff`` compares the ECO's abstract with release 1.0's in size, pins and
obstructions. Chains 3 and 5 hold one more register each, so scan patterns
must be generated again from "Scan chains". "Integration notes" lists each
view.

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Target
     - Limit
     - Release 1.0 (signoff-04)
     - Release 1.1 (signoff-06)
   * - Setup slack, slow corner, 115 MHz
     - 0 ns or more
     - +0.628 ns
     - +0.628 ns
   * - Hold slack, fast corner
     - 0 ns or more
     - +0.066 ns
     - +0.066 ns
   * - Frame time and weight latency
     - 36,000 and 46,000 cycles
     - 25,557 and 25,557
     - 25,556 and 25,556
   * - Static IR drop
     - 3% of each rail
     - 0.064%
     - 0.064%
   * - Idle from reset, idle after traffic
     - 15% of full load
     - 6.6% and 6.6%
     - 6.7% and 6.7%
   * - Partial load
     - 45% of full load
     - 31.8%
     - 31.8%
   * - Flops behind clock gates
     - 90%
     - 99.4%
     - 99.3%
   * - Cells added, removed, nets rerouted by the ECO
     - 10, 0 and 30 (the ECO's goals)
     -
     - 10, 0 and 26

Open
----

The open items of release 1.0 below stay open. In addition, a core reset
pulse shorter than the 100 ns minimum that the register side misses now
leaves a transfer in flight unanswered until ``rst_reg_n`` or a full
``rst_n`` pulse.

The kit's extra DRC rules, which the release run leaves out, were run later
on the ECO's layout rebuilt from the release commit: 862 rules, no marker
(runs/drc-01). That item is closed.

Release 1.0
===========

Release 1.0 is commit ``c4cf1c5``. Its layout was built from a clean
checkout by ``make signoff`` in run signoff-04, which ended with SIGNOFF
PASS (30 checks passed). The project's own checks and ``make handoff``
passed on the same layout.

Delivered
---------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Where
   * - GDS with the SRAMs merged in
     - ``build/handoff/mwf_engine.gds``
   * - Abstract LEF of the L, with an ``OVERLAP`` outline and no TopMetal2
     - ``build/handoff/mwf_engine.lef``
   * - Liberty models of the func and shift modes at the slow and fast
       corners
     - ``build/handoff/mwf_engine_{func,shift}_{slow,fast}.lib``
   * - Scan-inserted, routed netlist
     - ``build/handoff/mwf_engine.v``
   * - SPEF and SDC
     - ``build/handoff/mwf_engine_{slow,fast}.spef``,
       ``build/handoff/mwf_engine_{func,shift}.sdc``
   * - Power report
     - "Power report"
   * - Integration notes and scan chains
     - "Integration notes", "Scan chains"
   * - Ports and registers
     - "Interface"

The views are built, not committed. ``make signoff`` followed by
``make handoff`` writes them from a clean checkout of the release commit.

What is checked, and by which run
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Check
     - Run
   * - Every check of the sign-off command: testbench on the RTL and both
       netlists, coverage, mutants, equivalence, crossings, setup and hold in
       both modes at both corners, port budgets, electrical limits,
       placement, routing, antennas, power grid, IR drop, DRC and LVS
     - signoff-04, SIGNOFF PASS
   * - The kit's extra DRC rules on the same layout
     - A separate drc run with the extra rules, recorded in signoff-04
   * - Scan shift through all nine chains, four-state reset simulation,
       utilization over the L and the floorplan targets
     - signoff-04, own checks
   * - Power: sustained, partial load, idle from reset and idle after
       traffic, and the share of gated flops
     - signoff-04, own checks
   * - Hand-off views, and the scan chain table against the routed netlist
     - signoff-04, ``make handoff`` and ``make check_scan_chains``
   * - Cases against the model, the model's self-checks, the solver's unit
       vectors, the counter proofs, the placed netlist's equivalence and the
       early check
     - ``make ci`` on the release commit

Main figures
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.0
   * - Setup slack, slow corner, 115 MHz
     - 0 ns or more
     - +0.628 ns
   * - Hold slack, fast corner
     - 0 ns or more
     - +0.066 ns
   * - Frame time and weight latency
     - 36,000 and 46,000 cycles
     - 25,557 and 25,557
   * - Static IR drop
     - 3% of each rail
     - 0.064%
   * - Idle from reset, idle after traffic
     - 15% of full load
     - 6.6% and 6.6%
   * - Partial load
     - 45% of full load
     - 31.8%
   * - Flops behind clock gates
     - 90%
     - 99.4%
   * - Die area, notch included
     - 3,881,864 um2
     - 3,881,863 um2
   * - Cells
     - about 32,000, at most 64,000
     - 47,291

Open
----

These items stay open in this release. "Integration notes" lists them under
Known limitations with their detail.

* The two SPEF files carry one extraction model.
* The block is 48% larger than the planned 32,000 cells.
* The memories have no test.
* Two mutants survive that no port can show, and the two clock-gate
  mutants are caught only by the extra bench, which does not count at a
  release.
* The power figures are typical-corner estimates, and the IR figure assumes
  every TopMetal1 strap fed along its length.
* The wrap of ``FRAMES`` is proved on the register file alone, not run
  through 65,536 frames.
* Density was not checked by either drc run.
