============
Power report
============

This report gives the power of the routed ``mwf_engine`` at the typical
corner (1.20 V, 25 C) in five testbench runs: sustained load, partial load,
idle from reset, idle after traffic and the memory self-test. The specification's limits are
ratios of standard-cell power to the sustained run's: idle at most 15%,
partial load at most 45%, and at least 90% of the flops behind clock gates.
Release 2.1 also bounds the standard-cell power itself, in each idle run and
at full load ("Power plan" in the specification), and the power runs fail
when a run is over its limit. The memories are reported beside the standard
cells and are not counted in the ratios or the limits.

The figures below come from the routed netlist named in the generated
tables. ``make signoff`` runs the power runs on that netlist and fails when
the figures differ from the ones written here. In release 2.1 the
partial-load run exceeds its bound on unknown net time (2.026% against
2.0%), so it has no result here and the step fails on it; the other runs
and the limits are reported ("Unknown activity").

Runs
====

Each run is a run of the project's testbench, so every weight word that it
reads is compared with the reference model and the run must end in
``BENCH PASS``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What the block does
   * - Sustained (full load)
     - The ``workload`` case. Every frame is solved, and each frame's last
       beat is offered at the previous frame's ``wgt_update``.
   * - Partial load
     - The ``partial`` case with ``SOLVE_QUARTER`` set, so weights are
       computed every fourth frame. Frames are offered at the sustained
       frame period, and update-only and solved frames weigh three to one.
   * - Idle from reset
     - Both clocks running and the configuration written, with no frame
       since reset. The datapath registers have never been loaded.
   * - Idle after traffic
     - The first frames of the ``workload`` case, including a solved frame,
       with its weights read. Then both clocks run for 40,000 cycles with no
       beat, no register access and no weight read.
   * - Memory self-test
     - The ``memtest`` run, whose first test is a clean self-test of the
       eight memories, started with the block idle after reset, with
       ``MEMTEST`` polled until ``DONE``. It has no limit; it tells the SoC
       what the test draws at production test or power-on.

Method
======

A harness instantiates the testbench unchanged and logs the ``clk`` edges of
frame starts, weight updates, weight reads and register transfers. Each run
is simulated twice on the routed netlist, with the kit's cell and memory
models and no delays. The first simulation is the whole testbench run, and
its events place the activity window. The second stops at the window's end
and writes the activity of every net from the window's start. The runs fail
when an event before the stop differs from the first simulation's or the
activity file does not span the window.

The windows are these:

* Sustained: from weight update 1 to weight update 6, five whole frame
  periods after the first frame.
* Partial load: from weight update 1 to weight update 2, one cycle of three
  update-only frames and one solved frame.
* Idle from reset: from 8 cycles after the last register transfer of the
  set-up to the first weight read.
* Idle after traffic: from 64 cycles after the last port event to the end of
  the run. The last event is the bench's last register transfer. The margin
  covers the handshake, the three-cycle read pipeline and the registered gate
  enables. The run fails if the window is shorter than 32,000 cycles.
* Memory self-test: from 8 cycles after the transfer that starts the run's
  first test to the last read of ``MEMTEST`` that still sees it running, so
  the window lies inside that test. The run fails if the window is shorter than 9,000 cycles.

The power script gives each net's duty and toggle density to every pin on
the net, and fails if a net of the activity file is missing from the design
or a net of the design has no activity. All pins were annotated in every run.
Parasitics are extracted from the routed layout with the kit's extraction
rules.

Unknown activity
----------------

Nets that are unknown (X) for part of the window are treated as follows.
The duty is the time high over the time known, T1 / (T0 + T1), so a net
unknown for the whole window gets 0.5. The toggle density is the number of
known transitions over the window. The simulator counts no transition into
or out of an unknown value, so unknown time adds no switching power.

Each run computes the share of net time that is unknown in its window and
fails when it exceeds the run's bound:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Run
     - Bound
     - Reason
   * - Sustained
     - 0.5%
     - Only memory words that no frame has written stay unknown behind their
       valid flags, such as the eigenvector bank after the noise-only first
       frame.
   * - Partial load
     - 2.0%
     - As above, and the second sample buffer is never written because all
       frames fit the first, while the weight bank returns unwritten words.
       Release 2.1 measures 2.026% (release 2.0: 1.975%): the eigenvector
       bank's unwritten words pass more buffered nets from the read data
       registers, which now stand at the memory's pins. The bound is kept
       and the miss is open (runs/clock-02).
   * - Idle from reset
     - 65%
     - Reset leaves the datapath registers and memory outputs unknown by
       design. The bound sits just above the measured share and catches
       control logic that reset no longer clears.
   * - Idle after traffic
     - 0.75%
     - As for the sustained run. Since revision 2.0 each memory wrapper's
       compare reads every read data bit, and the eigenvector and weight
       banks keep their upper read data bits, so more nets follow the
       eigenvector words that the noise-only first frame leaves unwritten:
       the share rose from 0.33% in release 1.1 to 0.55%, over the earlier
       bound of 0.5%.
   * - Memory self-test
     - 65%
     - The test starts from reset, so the datapath registers stay unknown as
       in the idle run from reset. The bound was set before the run, at the
       idle run's.

The bounds were set after the shares were measured. A run that exceeds one
needs a look at its cause, not a wider bound. The idle after traffic exists
because of the large unknown share of the idle from reset. The two give the
same power, so the unknown share does not bias the idle figure.

Figures
=======

.. include:: power_figures.rst

The clock network is the clock buffers and clock gates, the registers are
the flops and their internal clock power, and the combinational logic is
everything else. The clock port nets themselves are outside the report, and
they add about 0.005 mW.

The last three tables set the layout beside release 2.0. Release 2.0's
columns are read from committed descriptions of its power runs and of its
clock report, both of the release run signoff-09, so they don't need that
layout's build. ``make power_description`` writes the power description
from a release's power runs, as ``make clock_description`` does for the
clock figures.

Hop average
-----------

The filterbank delivers one frame every 2 ms hop of 230,000 ``clk`` cycles.
With one solved frame per hop, the block spends the sustained run's frame
period at full load and the rest of the hop idle with its clocks running, as
in the run after traffic. The hop average is the standard-cell power
weighted by those cycles, as derived under "Hop average" in the
specification's "Power plan". The frame period is taken from the sustained
run's window. The idle share is the part of the average that the idle cycles
contribute. About 89% of the hop is idle, so each milliwatt saved in idle
lowers the hop average by about 0.89 mW.

Clock trunk
-----------

Every clock gate is closed in idle, so nearly all of the clock network's
idle power is spent in the trunk, the part of the ``clk`` tree ahead of the
first-level gates, and in those gates' own clock pins. The trunk table
counts the nets, routed wire, buffers by cell (delay cells included) and
sinks that the clock report traces from the ``clk`` port. The layout's
column comes from the clock report of the routed layout, which
``make power-figures`` runs again when the layout, the report's script or
release 2.0's clock description is newer than the last report. The figures
fail when that report is of a layout in another folder than the power runs'
netlist, when it does not end in a pass or in listed misses, or when its
trunk is not fully routed.

What the figures rest on
========================

* The typical corner only, with the kit's standard-cell Liberty views. The
  ratios are expected to hold at other corners, but no other corner was run.
* The kit's models of the SRAMs, whose internal power tables give the
  memory column. The memory figures are estimates.
* Zero-delay simulation, so glitches are not counted.
* In the hop average, one solved frame per hop and the rest of the hop as
  quiet as the idle run after traffic, with no register access.
* The testbench's workload, which streams the cases' frames. Real signals
  give other toggle rates in the datapath.

The sign-off command's own power check annotates the routed netlist from
its own simulation of the whole workload run, 1,333 us from reset, at the
same corner. For release 2.1 it gives 19.11 mW for the whole block
(signoff-10; release 2.0: 19.86 mW, signoff-08). Its window and its handling of activity differ from the runs
above, so that figure is not comparable with the ratios.
