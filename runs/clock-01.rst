clock-01: the clk trunk of release 2.0 and its idle power
=========================================================

Release 2.0 spends nearly all of its idle power in the ``clk`` tree. This run
measures the trunk of that tree, from the ``clk`` port through buffers to the
first cell that is not a buffer, on the routed layout of signoff-09 (commit
``aea65fa``), and splits the idle power over its parts. It also gives the
figures that the clock report compares later layouts with, and checks the
idle estimate that layouts before routing get.

The trunk has 108 nets with 19,678 um of routed wire and 107 buffers (12
``sg13g2_buf_16``, 32 ``sg13g2_buf_8``, 12 ``sg13g2_buf_4`` and 51
``sg13g2_buf_2``). It drives 74 sinks: 36 first-level clock gates, 35 ungated
flops and the clock pins of ``u_smp_buf0``, ``u_smp_buf1`` and ``u_wgt_bank``.

Method
------

``make clock_idle_split`` read the routed database with the parasitics and
the ``idle_after`` activity of the release's power runs (39,942 cycles), gave
each net its activity as the power runs do, and took each cell's power from
``report_power -instances`` at the typical corner. Its total for the standard
cells, 1.3261 mW, is the power run's. The report gives a buffer's switching
power as that of the net it drives, so the trunk wire's share is the
switching power times the net's wire capacitance over its total capacitance.
The ``clk`` port net has no driver and is priced as 0.5 C V^2 times its toggle
density, outside the cells' figure as in the power runs (whose port figure of
0.0126 mW adds ``clk_reg``'s).

A trunk buffer counts as padding when its loads could move onto its input
net with no wire longer than 50 um from its input pin and without taking that
net past the tree's fanout of 8. The others carry the clock over distance or
drive a leaf's load. The rule sees the chains of ``sg13g2_buf_2`` beside the
ungated flops as padding and the chains that lead the clock to the memories
as distribution, except the last buffer of each chain, which stands at the
pin.

Idle power by part
------------------

Standard cells at the typical corner in the idle after traffic, from
``build/clock/final.idle_after.rpt``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - Trunk distribution buffers, ``sg13g2_buf_16``
     - 11
     - 0.4117
   * - Trunk distribution buffers, ``sg13g2_buf_8``
     - 18
     - 0.3256
   * - Trunk distribution buffers, ``sg13g2_buf_4``
     - 1
     - 0.0065
   * - Trunk distribution buffers, ``sg13g2_buf_2``
     - 6
     - 0.0317
   * - Trunk padding buffers, ``sg13g2_buf_16``
     - 1
     - 0.0188
   * - Trunk padding buffers, ``sg13g2_buf_8``
     - 14
     - 0.1452
   * - Trunk padding buffers, ``sg13g2_buf_4``
     - 11
     - 0.0641
   * - Trunk padding buffers, ``sg13g2_buf_2``
     - 45
     - 0.1472
   * - All trunk buffers with the nets they drive
     - 107
     - 1.1507
   * - First-level clock gates
     - 36
     - 0.0621
   * - Ungated flops
     - 35
     - 0.0867
   * - Everything else
     -
     - 0.0267
   * - Standard cells
     -
     - 1.3261

The trunk buffers' 1.1507 mW is 0.6370 mW internal and 0.5136 mW switching.
The trunk's switching splits into 0.3592 mW for its wire and 0.1662 mW for
the pins it drives, the port net's 0.0118 mW included. By size, the
``sg13g2_buf_16`` draw 0.4305 mW, the ``sg13g2_buf_8`` 0.4708 mW, the
``sg13g2_buf_4`` 0.0705 mW and the ``sg13g2_buf_2`` 0.1789 mW. The 71 padding
buffers draw 0.3753 mW: 34 of them lie only ahead of ungated flops
(0.119 mW), 14 only ahead of gates (0.085 mW), 21 ahead of both (0.153 mW)
and 2 at memory pins (0.019 mW). The three
memory branches (a ``sg13g2_buf_16`` tap, with three ``sg13g2_buf_8`` behind
it for ``u_smp_buf1`` and ``u_wgt_bank``) draw 0.0822, 0.0694 and 0.0235 mW
for ``u_smp_buf1``, ``u_wgt_bank`` and ``u_smp_buf0``. The memories' clock
pins draw nothing but leakage (0.0006 mW) in the typical SRAM model, so that
figure is an estimate.

Latency of the trunk's sinks
----------------------------

The tree builder balanced every trunk sink to the registers' arrival, and a
gate's subtree counts toward its gate. A gate therefore arrives early by its
subtree's insertion delay, and the registers below every gate arrive at 1.73
to 1.91 ns at the slow corner. The memories were taken off the tree and hung
on early taps to lead the registers (the clock tree stage aims 0.7 ns ahead
of the mean). Late rising arrivals with the constraints' derates, extracted
parasitics, from ``build/clock/final.description.rpt``:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow (ns)
     - Fast (ns)
     - Buffers ahead (padding)
     - Why
   * - ``u_mem_test.u_test_gate``
     - 0.326
     - 0.138
     - 1 (0)
     - 192 registers below, at 1.732 ns
   * - ``u_solver_gate``
     - 0.445
     - 0.193
     - 2 (0)
     - 3,542 registers below, at 1.815 ns
   * - ``u_bank_gate``
     - 0.542
     - 0.242
     - 2 (0)
     - 330 registers below, at 1.912 ns
   * - ``u_update_gate``
     - 0.633
     - 0.278
     - 3 (0)
     - 1,093 registers below, at 1.812 ns
   * - ``u_rsqrt_gate``
     - 0.786
     - 0.351
     - 4 (1)
     - 141 registers below, at 1.774 ns
   * - ``u_sample_input.u_hold_gate``, ``u_state_gate``
     - 1.063 to 1.118
     - 0.466 to 0.488
     - 5 to 6 (1 to 2)
     - about 135 registers below each
   * - 29 unit and register-group gates of the weight port, sequencer,
       register file, sample input and sample buffers
     - 1.101 to 1.538
     - 0.500 to 0.658
     - 6 to 9 (1 to 5)
     - 6 to 128 registers below each; the smaller the subtree, the later the
       gate and the more padding ahead of it
   * - 35 ungated flops
     - 1.695 to 1.843
     - 0.740 to 0.787
     - 11 to 12 (5 to 9)
     - registers themselves, padded to the registers' arrival
   * - ``u_smp_buf0`` clock pin
     - 0.894
     - 0.391
     - 4 (0)
     - memory lead, tap of its own branch
   * - ``u_smp_buf1`` clock pin
     - 0.989
     - 0.424
     - 5 (1)
     - memory lead, tap on the first buffer's net with a 1.9 mm chain
   * - ``u_wgt_bank`` clock pin
     - 0.986
     - 0.425
     - 6 (1)
     - memory lead, tap two buffers from the port with a 1.3 mm chain

The padding sits on the paths to the ungated flops and ahead of the small,
late gates. The seven ``u_sequencer`` flops behind ``clkbuf_5_3_0_clk`` have
nine padding buffers ahead of them, seven ``sg13g2_buf_2`` in a row among
them, and ``u_sample_input.u_control_gate`` and the weight port's slot and
lookup gates have five each.

Against the diagnosis
---------------------

The diagnosis was: idle clock power is the trunk ahead of the first-level
gates, the 51 ``sg13g2_buf_2`` are padding, and the 40 largest consumers are
on the trunk, delay chains on the clock pins of ``u_smp_buf1`` and
``u_wgt_bank`` among them.

- The trunk's buffers with their nets draw 1.151 of the 1.326 mW (86.8%), and
  94% of the clock group's 1.224 mW. With the gates and ungated flops that it
  drives it is 1.299 mW (98%). This part holds.
- 45 of the 51 ``sg13g2_buf_2`` pad. The other 6 drive nets of 56 to 169 um
  with loads more than 50 um away, such as ``clkbuf_9_1__f_clk``, which drives
  two leaf buffers over a 169 um net. Padding also takes 26 larger buffers (11 ``sg13g2_buf_4``, 14
  ``sg13g2_buf_8`` and one ``sg13g2_buf_16``). All padding draws 0.375 mW
  (33% of the trunk's buffers), and the 51 ``sg13g2_buf_2`` draw 0.179 mW.
  Most of the trunk's power is distribution: the 29 ``sg13g2_buf_8`` and
  ``sg13g2_buf_16`` that carry distance or load draw 0.737 mW.
- The 40 largest consumers are all trunk buffers: 29 distribution and 11
  padding, with no gate or flop among them. This holds.
- The memories have no delay chains. Their chains are the clock tree stage's
  distance chains, a ``sg13g2_buf_16`` tap and ``sg13g2_buf_8`` about 400 um
  apart, which carry an early tap to the pin, and the stage's log lists no
  delay buffer for any memory. The taps and the first two chain buffers of
  ``u_smp_buf1`` and ``u_wgt_bank`` are among the 40 largest (ranks 11, 13, 14,
  16, 19 and 23), so the chains cost power for their length, not for delay.
  Only the last buffer of each chain, at the pin, counts as padding.

Report lines::

  power buffers all count 107 internal 0.63703 switching 0.51357 leakage 0.000052 total 1.15066 mW
  power trunk nets 108 wire 0.35917 mW pins 0.16618 mW port net 0.01177 mW
  power sinks gate count 36 internal 0.06210 switching 0.00000 leakage 0.000015 total 0.06211 mW
  power sinks flop count 35 internal 0.08668 switching 0.00000 leakage 0.000024 total 0.08671 mW
  power design cells 1.32613 mW clock group 1.22391 mW sequential 0.09538 mW combinational 0.00683 mW macros 0.00238 mW
  power top 14 u_smp_buf1.u_macro_clock_chain13729 sg13g2_buf_8 trunk_distribution 0.02554 mW

Clock report of release 2.0
---------------------------

``make clock_report`` on the same layout with the hand-off's extracted
parasitics passed. Every synchronizer's stages sit on one leaf net but
``u_port_reset``'s, whose stages sit on two ``clk_reg`` leaves 0.4 ps apart at
the fast corner. Release 2.1's targets ask for one leaf net as well, and the
report only notes a second leaf, so release 2.0 would miss that part of the
target on ``u_port_reset``. Late rising arrival at the port groups' registers, ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Registers
     - Slow min, mean, max
     - Fast min, mean, max
   * - Sample stream
     - ``clk``
     - 145
     - 1.727, 1.754, 1.808
     - 0.747, 0.758, 0.785
   * - Weight port
     - ``clk``
     - 61
     - 1.743, 1.767, 1.840
     - 0.756, 0.768, 0.785
   * - Register port
     - ``clk_reg``
     - 67
     - 0.501, 0.509, 0.512
     - 0.212, 0.217, 0.219

::

  sync u_core_reset clock clk leaf same clknet_leaf_30_clk clknet_leaf_30_clk skew slow +0.0000 fast +0.0000 ok
  sync u_port_reset clock clk_reg leaf different clknet_leaf_1_clk_reg clknet_leaf_0_clk_reg skew slow -0.0009 fast -0.0004 ok
  sync u_reg_file.u_request_sync clock clk leaf same clknet_leaf_29_clk clknet_leaf_29_clk skew slow -0.0001 fast -0.0001 ok
  result PASS

The fast-corner figures of the two-corner session equal those of a session
with the fast libraries alone, to 0.1 ps, at seven pins (both stages of
``u_core_reset`` and ``u_port_reset``, ``u_smp_buf1``'s clock pin, a unit gate
and the func reference registers). ``make clock_bad_sync`` moved
``u_core_reset``'s second stage to the ``clk`` leaf farthest from it
(``clknet_leaf_35_clk``, 2,240 um away) in a copy, and the report failed as it
should::

  FAIL sync u_core_reset stage skew +0.7933 ns at the fast corner exceeds 0.10 ns
  result FAIL 1 synchronizers over the bound

A missing database and a description with an unparsed line also failed the
report. On the clock tree stage's database the report lists eight MISS lines
against the routed figures, because the placement estimate puts the
registers about 0.1 ns later (sample stream mean 1.915 against 1.754 ns at
the slow corner). The clock tree stage therefore compares with the
description of release 2.0's clock tree stage, which it matches.

Idle estimate
-------------

``make clock_estimate`` prices the trunk with the clock at its full rate and
wires estimated from the placement, and adds the rest of release 2.0's idle
(1.3261 less its trunk's 1.1507 mW, so 0.1754 mW):

.. list-table::
   :header-rows: 1

   * - Database
     - Trunk (mW)
     - Idle estimate (mW)
     - Measured idle (mW)
   * - Routed layout
     - 1.1644
     - 1.3398
     - 1.3261
   * - Clock tree stage
     - 1.1620
     - 1.3374
     - -

Hand-off reference registers
----------------------------

``make handoff`` on the release's routed database wrote constraints equal to
release 2.0's, line for line, with the reference pins from the committed
list, and the hand-off check passed. A copy of the func constraints with the
``clk_reg`` reference moved to ``u_reg_port.rdata_q[0]`` and without its
``set_propagated_clock`` lines failed two checks. In a session on the clock
tree stage's database, where the mean arrival moves, the constraints without
the list chose other registers (``u_update.u_lane0.mode1_q[1]`` for func
``clk``) and with it kept release 2.0's four. The first hand-off with the list
lost ``set_propagated_clock`` from both modes, because the mean-arrival lookup
was what propagated the clocks; the hand-off now propagates them itself.

Not checked
-----------

No sign-off run was made with these changes, and the CI flow was not run.
Release 2.1's layout does not exist yet, so the report has only run on 2.0's
databases. The hand-off kept the listed pins in a full run only on 2.0's own
layout, where the lookup picks the same pins. The padding rule's 50 um is a
judgement, and taking a padding buffer out was not tried, so its drive and
slew effects are unknown. The stage skew uses the late arrival of both
stages, not an early and late pair. The memories' clock pin power rests on
the typical-only SRAM model.
