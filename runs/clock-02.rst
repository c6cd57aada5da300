clock-02: rebuilding the clk trunk for release 2.1
==================================================

Release 2.1 keeps the revision 2.0 RTL and lays the ``clk`` trunk out again
to cut idle power (clock-01 has release 2.0's trunk). Each idea was judged
at the clock tree stage with the clock report and the idle estimate (``make
clock_report``, ``make clock_estimate``), and the promising ones were routed
and timed. The layouts were built in scratch flow folders of
``/var/cache`` from the scripts of the commits named below; the last one is
the layout of commit ``2dbda87`` and later (trial F), which the record and release
runs rebuild.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Trial
     - Change
     - Result
   * - A
     - Trunk laid by hand (stem, spine, taps), every gated net's tree built on
       its own by naming the nets to the tree builder
     - Rejected at the tree stage. Trees built net by net below nested gates
       came out 0.4 to 0.8 ns later than the stock tree's: the solver's
       registers at 2.28 to 2.73 ns against 1.89 ns, so every other group
       would have needed the same delay.
   * - B
     - Stock tree first, its trunk taken down and laid again; trees behind
       the gates kept
     - Subtrees as in 2.0. The memories' chains ran beside the trunk (the
       weight bank's four ``buf_8`` from the hub along the east run, a sample
       buffer's from the east tap across the die): the trunk's memories now
       take the nearest trunk buffer or tap. A ``buf_8`` trunk left the west
       port late (+0.10 ns); ``buf_16`` at 700 um met both port groups within
       16 ps at the tree stage for +0.05 mW.
   * - C
     - First routed layouts, register aim 1.89, then 1.83 and 1.86 ns
     - Routed idle 0.819 mW in both idle runs, full sign-off slack and hold
       met, but a tap of ten gates broke the fanout limit of 8 (taps now hold
       eight gates at most), the sample group came out 63 ps late, and the
       simulator warned on a net named as its buffer, which broke the power
       window's log check (the nets now end in ``_net``).
   * - D
     - The four unit gates held at the hub while the tree is built, since the
       tree builder had moved them back toward their registers; read data
       registers moved onto the strip at their memory's pins
     - Trunk 10.6 mm routed, idle 0.785 mW measured, sign-off slack and
       electrical passed (setup +1.126 ns, hold +0.074 ns). The sample group
       fell 68 ps early on one layout and rose 51 ps late on the next, with
       the same tree-stage figure.
   * - E
     - Port groups trimmed both ways at the tree stage in steps sized by
       each gate's share of the group, a step that overshoots taken back,
       calibrated offsets for the difference that routing makes; read data
       registers placed in front of the pin that they load from, at most
       50 um from the strip
     - Port groups within 46 ps. Port flops on buffers alone instead of
       delay cells cost 0.07 mW of idle estimate for no better fast-corner
       match and were taken back; a weight bank hung on a delay chain
       arrived later than the registers and was stopped by the tap rule. The
       solver's 3,542 registers came 0.13 ns later than in 2.0 and the
       registers' mean with them (1.878 against 1.807 ns slow at the tree
       stage), and the output paths, held to the mean, took a second hold
       buffer: ``clk`` to ``wgt_rdata[0]`` rose to 2.409 ns slow from 2.172.
   * - F
     - The unit gates' tap hung on the root buffer at the pin instead of
       the stem's top
     - The layout below: the solver's registers 0.13 ns earlier, the mean
       back at 1.795 ns, ``clk`` to ``wgt_rdata[0]`` 2.222 ns slow.

The layout
----------

This is the layout of commit ``2dbda87`` and later, which the record and
release runs rebuild. Clock report of the routed layout with its extracted
parasitics against release 2.0's committed figures::

   trunk nets 47
   trunk wire 10131.1 um routed
   trunk buffers 46
   compare group smp slow now 1.7252 release 1.7540 difference -0.0288 ok
   compare group smp fast now 0.7592 release 0.7578 difference +0.0014 ok
   compare group wgt slow now 1.7991 release 1.7671 difference +0.0320 ok
   compare group wgt fast now 0.8124 release 0.7681 difference +0.0443 ok
   compare group reg slow now 0.5068 release 0.5089 difference -0.0021 ok
   compare group reg fast now 0.2165 release 0.2173 difference -0.0008 ok
   result PASS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0 (signoff-09)
     - This layout
   * - Trunk nets, routed wire
     - 108, 19.7 mm
     - 47, 10.1 mm
   * - Trunk buffers (buf_16, buf_8, buf_4, buf_2, delay cells)
     - 107 (12, 32, 12, 51, 0)
     - 46 (8, 8, 15, 8, 7)
   * - Idle estimate from the trunk
     - 1.340 mW
     - 0.795 mW
   * - Sign-off slack, setup slow and hold fast (``--only slack,electrical``)
     - +1.074 ns, +0.053 ns
     - +1.053 ns, +0.081 ns
   * - ``clk`` to ``wgt_rdata[0]`` in the timing models, slow and fast
     - 2.172 ns, 0.941 ns
     - 2.222 ns, 0.986 ns
   * - ``clk`` insertion, smallest to largest, slow
     - 0.705 to 1.735 ns
     - 0.951 to 2.119 ns
   * - Synchronizer stage skew, fast corner
     - 0.4 ps at most
     - 0.1 ps at most, each pair on one buffer

The smallest insertion is now a trunk memory's: the three memories on the
trunk lead the registers by less than in 2.0 (``u_smp_buf0`` and
``u_smp_buf1`` at 1.171 ns slow, ``u_wgt_bank`` at 1.053 ns, against 0.89 to
0.99 ns), and hold repair covers the rest on their inputs. The largest is
the self-test's: its 192 registers, the spare flops across the die among
them, come at 2.32 ns at the tree stage. The port groups and the hand-off
constraints' reference registers stay within 50 ps of 2.0 at both corners.

Partial-load run
----------------

Every layout of trials C to F ran the partial-load testbench run past its
bound on unknown net time: 2.101% (C), 2.032% (D), 2.044% and 2.022% (E),
2.026% (F),
against the bound of 2.0% and release 2.0's 1.975%. The power runs stop
there, so the partial-load ratio of these layouts is not measured by the
method. The unknown time comes from the words that the partial run never
writes (the weight bank's and the eigenvector bank's) and grows with the
number of buffered nets they pass. Net by net against 2.0, the repair
buffers that carry them rose from 273 to 300 net-equivalents: buffers
rebuilt by repair on the read data outputs, which now run from the pins to
the solver, and hold buffers on the short paths from the memories' outputs
to the read data registers now placed at the pins. Four placements of those
registers were tried against the share: on the strip at the pins (2.032%),
50 um in front of it with the placement redone around them (2.044%), in
front of the pin that each loads from (2.022%), and the same with registers
of double drive, so that the outputs to the solver need fewer buffers
(2.027%: the eigenvector bank's read outputs lost 20 net-equivalents and its
inputs gained 29). Moving the registers less far (80 um) broke the 120 um
bound of the floorplan check. The bound is kept, the release's layout (F)
has the third placement, and the miss stands in signoff/pending.

The power runs now go on past a run that fails its window check (``make -k
power-runs``, then ``make power-summary``), so that the release run gives
the other four runs and the limits, and the step still fails on the missing
run.

Computed outside the method, from the run's activity with the bound
exceeded, the partial-load power of layout F is 4.935 mW, 30.4% of its full
load of 16.248 mW, against the limit of 45% (layout E: 4.940 mW). This
figure is not a measurement by the power runs' rules.

Not checked: the tree-stage figures of trials A and B were not routed; the
calibrated offsets (``CTS_PORT_OFFSETS``) were set from routed layouts of
this flow and hold for it alone.
