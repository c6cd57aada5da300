power-02: idle after traffic, and the unknown share of each power run
=====================================================================

In the idle run of signoff-03, 61% of the net time in the window was
unknown, because the datapath registers are never loaded after reset. That
run measures the idle of a block that has never worked. A second idle run,
``idle_after``, now starts after the first frames of the ``workload`` case
have been solved and read, and every run bounds its share of unknown time.

How unknown time is treated
---------------------------

The power script reads the activity file itself, since the layout tool's
activity reader annotated only the 314 port pins of the routed netlist and
left 201,073 pins unannotated. The script gives each net the duty
T1 / (T0 + T1) and the toggle density TC over the window, so a net unknown
throughout gets 0.5 and unknown time counts toward neither level. A small
experiment showed that the simulator counts no transition into or out of X:
a net going 0, 1, X, 0, 1, 0 at equal steps got ``(T0 600000) (T1 200000)
(TX 200000) (TC 3)``, and a net cycling 0, X, 1, X, 0 ten times got TC 0.
The OpenROAD activity reader, for comparison, takes the duty as T1 over the
whole duration, so X time counts as low there.

Bounds
------

The bounds were set after measuring, a few tenths of a percent above each
share, with the reasons given in "Power report". The idle from reset has a
bound of 65%, which is a regression bound and not a physical one.

Figures
-------

The power runs ran on the routed netlist of the layout built from commit
``2f086aa`` (the same RTL and layout scripts as signoff-03), with the power
scripts of commit ``5b304f0`` and the testbench then in the working tree,
which had its ``idle_after`` test. Standard-cell power at the typical corner,
mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Unknown, bound
     - Clock network
     - Registers
     - Combinational
     - Total
     - Ratio
   * - Sustained
     - 127,784
     - 0.12%, 0.5%
     - 4.721
     - 6.355
     - 5.464
     - 16.541
     - 100%
   * - Partial load
     - 99,383
     - 1.67%, 2.0%
     - 2.012
     - 1.775
     - 1.471
     - 5.259
     - 31.8%
   * - Idle from reset
     - 2,992
     - 61.15%, 65%
     - 1.001
     - 0.090
     - 0.006
     - 1.098
     - 6.6%
   * - Idle after traffic
     - 39,942
     - 0.33%, 0.5%
     - 1.001
     - 0.090
     - 0.006
     - 1.098
     - 6.6%

Both idle runs give the same power, so the unknown share of the idle from
reset did not bias its figure. In the idle-after window every net either
never toggles (57,466 nets) or toggles at least 100 times (73 clock nets), so
no net settles inside it. The partial run's unknown share rose from 0.55% in
power-01 to 1.67% with the later cases.

Checks seen failing
-------------------

Each of these ended the run with exit 1::

   power window: FAIL .../idle_after.saif: 0.330% of net time unknown, bound 0.1%
   power window: FAIL workload_solver_x.saif: 38.571% of net time unknown, bound 0.5%
   power ratios: FAIL idle_after 100.0% above 15%
   power window: FAIL idle_after window has 9936 cycles, fewer than 32000
   power figures: FAIL cannot read .../gated_share.rpt: No such file or directory

They came from a bound set below the share in a scratch copy, an activity
file with every solver net made unknown, the sustained figures put in place
of the idle-after ones, a log with a register transfer 10,000 cycles before
the end, and a figures run without the clock-gating report.

Open
----

* Glitches are not counted, and only the typical corner was run.
* The idle-from-reset window is 2,992 cycles long.
* The drain margin of 64 cycles rests on the design's latencies and one look
  at the toggle counts. No check proves the window quiet.
