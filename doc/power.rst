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
the figures differ from the ones written here. Since release 2.1.1 every
memory word starts each run with a defined value, and each run's unknown
nets are checked against the registers that the run leaves unknown by design
("Unknown activity"). Release 2.1 measured with the earlier method, whose
figures are given once under "What the method moved". The release run of
release 2.1.1, signoff-12, wrote the generated tables below line for line.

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
frame starts, weight updates, weight reads and register transfers. At time
zero it writes every word and the read data latch of each of the eight
memory models from a xorshift64 sequence, as a memory holds some value after
power-up. Words left unknown would switch nothing in simulation, and all
zeros would toggle nothing when read. Every run takes the seed
11400714819323198485 (the 64-bit golden-ratio constant), so that the runs
repeat and release 2.0 and 2.1 are measured from the same contents. The
values are written only in the power runs. The testbench's checks pass in
every run, which shows that no output depends on a word that no frame
wrote. Each run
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

With the memories defined, only registers without a reset can hold an
unknown value, until a frame, a push or a read first loads them. Each run
names those it leaves unknown by design, in groups:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Registers left unknown
   * - Sustained, partial load
     - The eigenvector bank's read data registers until the first solve of
       a bin that holds an eigenvector (never in the partial-load run, whose
       solved frames are noise-only), the second sample buffer's until its
       first read (never in the partial-load run, whose frames all fit the
       first buffer), the weight write buffer until the first push, the
       eigenvector norm register until the first solve whose norm is above
       ``FLOOR``, and the weight read pipeline until the first read
   * - Idle after traffic
     - The eigenvector bank's read data registers, since no solve of the run
       finds an eigenvector stored
   * - Idle from reset, memory self-test
     - Every register without a reset (5,244 of 6,777), since no frame has
       loaded any

The check, ``tests/power/unknown_nets.py``, reads the routed netlist, the
Liberty views and the window's activity. A group may hold only registers
whose reset pin is tied high. An unknown value may start only at a register
of the run's groups, and any other register, clock gate or memory output
that is unknown at all fails the run. A net driven by logic may be unknown
only for as long as the longest-unknown input that can pass its driver,
given the inputs that the window holds at one level and, where every
setting that passes it needs an input at one level, the time that input
spends there. This holds because every unknown value of these windows lasts
from the window's start until its register is first loaded. The run's bound
is that time summed over all nets, as a share of net time, and a net that is
unknown for longer fails the run. The bound therefore follows from the
groups and the logic they reach, not from a measured share plus headroom.
The tables below give each run's share, its bound and each group's
registers, their longest unknown time and their own net time.

The check was seen to fail on a copy of the harness that leaves the second
sample buffer's words and latch undefined: the partial-load run's share rose
to 1.493% against a bound of 1.442%, and the 32 read data nets of that
memory were unknown outside the groups (runs/power-03).

What the method moved
---------------------

Release 2.1's power runs in release run signoff-11 left every memory word
unknown until written, and held each run to a fixed bound (0.5%, 2.0%, 65%,
0.75% and 65%) set above a measured share. Their figures on the same layout
were these:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Earlier method (signoff-11)
     - This method
     - Change
   * - Sustained, unknown net time
     - 0.19%
     - 0.08%
     - -0.11 points
   * - Sustained, standard cells
     - 16.248 mW
     - 16.249 mW
     - +0.001 mW
   * - Partial load, unknown net time
     - 2.026%, over its bound
     - 1.41%
     - -0.61 points
   * - Partial load, standard cells
     - no result (4.935 mW outside the bound)
     - 4.938 mW
     - 
   * - Idle from reset and after traffic, standard cells
     - 0.775 and 0.775 mW
     - 0.775 and 0.775 mW
     - none
   * - Idle from reset and after traffic, unknown net time
     - 60.32% and 0.58%
     - 59.38% and 0.35%
     - -0.94 and -0.23 points
   * - Memory self-test, standard cells
     - 9.636 mW
     - 9.636 mW
     - none

The method moves the power by less than 0.01 mW in every run. Its effect is
on the unknown share, so the partial-load run now has a result. Release
2.0's columns in the tables below come from its layout rebuilt from its own
commit and run by this method, so both releases are compared by one method.

Figures
=======

.. include:: power_figures.rst

The clock network is the clock buffers and clock gates, the registers are
the flops and their internal clock power, and the combinational logic is
everything else. The clock port nets themselves are outside the report, and
they add about 0.005 mW.

The last four tables set the layout beside release 2.0. Release 2.0's
columns are read from committed descriptions of its power runs and of its
clock report, so they don't need that layout's build. The power description
comes from the five runs of this method on release 2.0's routed layout,
rebuilt from its release commit ``aea65fa`` with a DEF byte-equal to release
run signoff-09's (runs/power-03), and the clock description from signoff-09.
``make power_description`` writes the power description from a release's
power runs, as ``make clock_description`` does for the clock figures, and
the figures fail when that description names another memory seed or none.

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
