=================
Integration notes
=================

``mwf_engine`` is a flat hard block on IHP SG13G2 that computes the
binaural Wiener filter weights. It takes the filterbank's sample stream on
its west edge, serves the filter-and-sum unit's weight reads on its east
edge, and has a register port, clocks, resets and scan on its south edge.
These notes tell you what you receive and what the block assumes about its
surroundings. Its ports and registers are described in "Interface", its
design in "Specification", and its power in "Power report".

Every figure below comes from the release run of release 2.1, signoff-11,
unless another run is named. Its record in ``runs/`` gives the commit and the
verdict.

Views
=====

``make handoff`` writes the views below into ``build/handoff/`` from the
routed layout (``build/flow/final.odb``) and then checks them. The GDS is
made earlier by ``make final`` and copied. Set ``HANDOFF_LAYOUT_DIR`` to take
the layout from another folder. ``make handoff_check`` repeats the checks
alone.

Release 2.1 is a new layout of the revision 2.0 RTL in the same outline,
with the ``clk`` trunk laid out again for idle power. Its abstract must equal
release 1.1's in its outline, pins and obstructions, so that your floorplan
stands. The check compares the abstract with
``tests/handoff/abstract_release_1.1.txt``, a description of release 1.1's
abstract written by ``flow/abstract_description.tcl``, and fails on any
difference in size, origin, pin names, directions, uses, layers and shapes,
or obstructions. Antenna figures are not compared, because they follow the
wiring inside the block. Take these views again from release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - View
     - Change from release 2.0
   * - GDS
     - A new placement and routing in the same outline, with the clock
       trunk laid out again and the read data registers at their memories'
       pins
   * - Netlist and SPEF
     - A new netlist, equal in logic to release 2.0's, and its parasitics
   * - Timing models
     - Rewritten from the new layout, with the same arcs. Their values move
       by up to about 50 ps on the functional ports ("Clocks")
   * - Scan chains
     - The same flops in the same order. Generate the patterns again from
       the new netlist
   * - Power report
     - Figures of the new layout beside release 2.0's

The abstract LEF is unchanged, the register map is unchanged, and the
constraints are the same commands with the same reference registers; you
need not take them again.

Release 2.1.1 (commit ``8b89b41``, release run signoff-12) is release
2.1's layout, unchanged. Its abstract, netlist, SPEF, timing models and
constraints are byte-equal to release 2.1's, and its GDS differs only in the
dates that a GDS stream records when it is written. Only the power report
is new: its runs start every memory from a
defined pattern, which gives the partial-load ratio. Take the power report
again and nothing else.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - File
     - Contents
     - Made by
   * - ``mwf_engine.gds``
     - The routed block with the SRAM macros merged in
     - A copy of ``build/flow/final.gds``
   * - ``mwf_engine.lef``
     - Outline, signal pins, supply pins ``VDD`` and ``VSS`` on TopMetal1,
       an ``OVERLAP`` polygon that gives the L, and obstructions on Metal1 to
       TopMetal1 over the L only. Nothing on TopMetal2.
     - ``write_abstract_lef``, with the obstructions rewritten to the L
   * - ``mwf_engine_func_slow.lib``, ``mwf_engine_shift_slow.lib``
     - Timing models of the func and the shift mode at 1.08 V, 125 C
     - ``write_timing_model``
   * - ``mwf_engine_func_fast.lib``, ``mwf_engine_shift_fast.lib``
     - Timing models of the func and the shift mode at 1.32 V, -40 C
       (memories at -55 C)
     - ``write_timing_model``
   * - ``mwf_engine.v``
     - The scan-inserted, routed netlist without fill cells
     - ``write_verilog``
   * - ``mwf_engine_slow.spef``, ``mwf_engine_fast.spef``
     - Parasitics of the routed block
     - ``extract_parasitics`` with the kit's extraction rules
   * - ``mwf_engine_func.sdc``, ``mwf_engine_shift.sdc``
     - The block's constraints for the functional and the shift mode
     - ``write_sdc``
   * - "Power report"
     - Power of the sustained, partial-load, both idle and the self-test
       runs, split by group, and the ratios against their limits
     - The power runs

Each timing model is written in a session of its own with one corner's
libraries and one mode loaded, because a second corner in the session gives
the fast model the slow clock-to-output. The models read the constraints
without their ``set_driving_cell`` line, which would add the driving cell's
delay to every arc. Their delays are nominal, so apply your own derates. The
layout tool warns that the models leave out path exceptions with
``-through`` or ``-to``, so they may be tighter than the block.

The kit's extraction rules hold one model, so the slow and the fast SPEF
carry the same nominal resistance and capacitance. Sign-off extracts its own
parasitics with the slow corner's at their maximum and the fast corner's at
their minimum.

The written constraints time each port against the clock pin of a register
inside the block. Use them with the netlist and its SPEF, not with the
Liberty models.

The checks read each view once and fail on a missing file or section. In
the release run every check passed:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - What the check found
   * - Abstract LEF
     - Size 2724.00 by 1425.06 um as the die, 314 of 314 signal pins on their
       edges (``smp_*`` west, ``wgt_*`` east, the rest south), 36 shapes each
       of ``VDD`` and ``VSS`` on TopMetal1, the ``OVERLAP`` outline equal to
       the L, Metal1 to TopMetal1 blocked over exactly the L, the notch free
       on every layer, and no shape on TopMetal2
   * - Liberty
     - Every port of the netlist in all four models. Each model's late
       clock-to-output at zero clock slew and the constraint's load is within
       10 ps of the routed design's, 85 arcs in each func model and 94 in each shift model. From ``clk`` to
       ``wgt_rdata[0]`` in func mode it is 2.222 and 0.986 ns slow and fast, and
       to ``scan_out[0]`` in shift mode 2.554 and 1.102 ns.
   * - Netlist
     - 314 port bits with ``scan_en``, ``scan_mode``, ``scan_in`` and
       ``scan_out``, 6,777 scan flops, 8 memories, no fill cells
   * - SPEF
     - 60,155 nets in each file
   * - SDC
     - Clocks ``clk`` and ``clk_reg``, ``scan_mode`` held at 0 in func and
       at 1 in shift, 616 port delays in each
   * - GDS
     - Equal to the final layout

On the abstract that the earlier flow wrote, which obstructed the whole
bounding box, the check failed 16 items, and it failed on a copy of the views
with one pin moved off its edge, the supply pins on Metal5, the slow model
copied as the fast one, and without the netlist (runs handoff-01 and
signoff-03).

Outline and pins
================

The outline is an L, a rectangle of 2,724.00 by 1,425.06 um less a notch of
1,089.60 by 570.78 um at the northeast corner, frozen with the RTL. The notch
is kept for the audio codec's converters and references. The block places no
cell, pin, wire or supply metal inside it, and the abstract leaves it free on
every layer. The ``OVERLAP`` polygon gives the L, so a placer that reads it
lets the codec sit in the block's bounding box.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Neighbour
   * - West
     - Sample stream ``smp_*`` (138 pins), in the northwest region
     - The filterbank, which abuts
   * - East
     - Weight port ``wgt_*`` (77 pins), on the southern arm
     - The filter-and-sum unit, beyond the codec
   * - South
     - Register port ``reg_*``, ``clk``, ``rst_n``, ``clk_reg``,
       ``rst_reg_n`` and ``scan_*`` (99 pins), between the two bottom-row
       macros
     - The host bus, clock and reset generation, test controller
   * - Notch edges
     - None
     - The codec

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south edge. Signals are routed on Metal1 to Metal5 and the block's grid uses
Metal5 and TopMetal1. TopMetal2 is free over the whole block and the notch
for the SoC's grid and wiring.

Power grid and IR drop
======================

The supply pins ``VDD`` and ``VSS`` are the block's vertical TopMetal1
straps, 2.2 um wide. They come in pairs, a ``VSS`` strap 2.2 um west of each
``VDD`` strap, at a pitch of 75.6 um, 36 pairs in all. Over the southern arm
they run from y = 3.2 um to 852.6 um, and over the western part of the
northern arm to 1,421.9 um. The abstract gives each strap.

Connect every ``VDD`` and every ``VSS`` strap to the SoC's grid from
TopMetal2. The block's static IR drop is at most 0.055% of the rail
(0.66 mV at 1.20 V, with the sign-off command's workload power). It was computed with every TopMetal1 strap held at the
supply over its whole length, so it assumes a TopMetal2 grid that crosses
each strap and feeds it. The drop of your grid down to these straps adds to
the block's own. The specification's limit of 3% for each rail covers both,
so the SoC grid's share may reach about 2.9%.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 115 MHz
     - Core, sample stream and weight port
   * - ``clk_reg``
     - 20 MHz
     - Register port only
   * - both
     - 25 MHz
     - Scan shift

The two functional clocks have no relation, and every crossing between them
is synchronized inside the block. Declare them asynchronous at the SoC level.
The sample stream and the weight port are timed on ``clk`` as seen at the
block's pin, and the register port on ``clk_reg``. If the filterbank or the
filter-and-sum unit runs on a divided clock, give them ``clk`` or its phase
at the boundary.

The block's own clock trees start at its clock pins. Balance the SoC's tree
against the insertion delay of the registers that the ports meet, with the
routed parasitics and nominal delays. Release 2.1 keeps release 2.0's
figures for each port group within 50 ps at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Port group, mean register insertion (ns)
     - 2.1 slow
     - 2.1 fast
     - 2.0 slow
     - 2.0 fast
   * - Sample stream (``smp_*``, ``clk``)
     - 1.725
     - 0.759
     - 1.754
     - 0.758
   * - Weight port (``wgt_*``, ``clk``)
     - 1.799
     - 0.812
     - 1.767
     - 0.768
   * - Register port (``reg_*``, ``clk_reg``)
     - 0.507
     - 0.217
     - 0.509
     - 0.217

Over all sinks the insertion delays spread wider than in release 2.0. The
earliest ``clk`` sinks are the memories' clock pins, which lead the registers
by design and come later than in 2.0 by 0.276 ns (``u_smp_buf0``), 0.182 ns
(``u_smp_buf1``) and 0.067 ns (``u_wgt_bank``) at the slow corner, and the
latest are the self-test's registers, which are idle in function. On
``clk_reg`` the synchronizers' stages share a buffer of their own and come
about 0.09 ns later than the port's registers.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Smallest insertion (ns)
     - Largest insertion (ns)
   * - ``clk``
     - slow
     - 0.951 (2.0: 0.705)
     - 2.119 (2.0: 1.735)
   * - ``clk``
     - fast
     - 0.449 (2.0: 0.319)
     - 0.901 (2.0: 0.769)
   * - ``clk_reg``
     - slow
     - 0.402 (2.0: 0.405)
     - 0.512 (2.0: 0.425)
   * - ``clk_reg``
     - fast
     - 0.173 (2.0: 0.174)
     - 0.221 (2.0: 0.185)

Resets
======

Both resets are active low and asserted asynchronously, and each is released
inside the block through a synchronizer on its own clock. A release takes two
clock edges, and the ports take transfers from the third edge (the weight
port from the fourth).

At power-up, follow this sequence:

#. Hold ``rst_n`` and ``rst_reg_n`` low, ``scan_mode`` and ``scan_en`` low,
   while the supply settles and both clocks start.
#. Keep both resets low for at least 100 ns with both clocks running, so
   that each clock domain sees the other's reset.
#. Release the two resets, in either order.
#. Write the configuration registers once ``rst_reg_n`` has been released.
   After ``rst_n`` is released the block clears its covariance memories for
   512 ``clk`` cycles. You can send samples, read weights and write registers
   during that time, and frames wait until the clear is done.
#. Read weights once ``wgt_ready`` is high. Until the first weight set the
   block returns the default unit weights.

``rst_n`` takes ``smp_ready``, ``wgt_ready``, ``wgt_rvalid`` and
``wgt_update`` low at once. If the filterbank or the filter-and-sum unit
keeps running through a block reset, assert ``rst_n`` in step with ``clk`` so
that they never see these outputs change between clock edges. ``reg_ack``
always changes at a ``clk_reg`` edge when only ``rst_n`` is asserted.

Each reset can also be asserted alone, for the same 100 ns. ``rst_n``
returns the whole core to its reset state, configuration included, so write
the configuration again afterwards. ``rst_reg_n`` resets only the register
port and leaves frames and weights running. A register transfer cut by
either reset is carried out after both are released if the host keeps its
request up. "Interface" gives the details.

Port budgets
============

The block's port paths are closed against these external delays, with
``sg13g2_buf_4`` driving every input. Each port meets a register next to its
edge, and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 12 18 12 38

   * - Interface
     - Clock
     - Outside delay
     - Load
     - Assumed outside
   * - Sample stream
     - ``clk``
     - 3.5 ns in and out
     - 10 fF
     - The filterbank abuts the west edge and launches and captures in
       registers near it.
   * - Weight port
     - ``clk``
     - 4.3 ns in and out
     - 30 fF
     - The route to the filter-and-sum unit passes around the codec and fits
       in 4.3 ns with its registers.
   * - Register port
     - ``clk_reg``
     - 22 ns in and out
     - 20 fF
     - The host bus logic and its wire fit in 22 ns of the 50 ns period.
   * - Scan ports
     - ``clk``, ``clk_reg``
     - 10 ns in and out, in the shift mode
     - 20 fF
     - A quarter of the 40 ns shift period
   * - Other ports
     - none
     - not timed in function
     - 20 fF
     - Resets, ``scan_en`` and ``scan_mode`` are static or asynchronous.

The hand-off constraints count each outside delay from the clock pin of one
register inside the block, one for each clock and mode, so that your port
timing includes the block's clock insertion delay to that register. They are
the registers that release 2.0's hand-off named, and later layouts keep them.

Scan
====

The block has nine scan chains through all 6,777 of its flops, the 57 spare
flops among them, eight on ``clk`` and one on ``clk_reg``. "Scan chains" gives each chain's clock,
length, scan input and scan output, traced from the routed netlist of the
release run. Connect ``scan_in[8:0]`` and ``scan_out[8:0]`` to the test
controller, and drive ``scan_en`` and ``scan_mode``.

The shift procedure is this:

#. Set ``scan_mode`` high and keep it high for the whole test. The reset pins
   then drive the block's resets directly, bypassing the synchronizers, and
   the scan outputs are enabled.
#. Hold ``rst_n`` and ``rst_reg_n`` high, so that no flop is cleared.
#. Set ``scan_en`` high. It opens every clock gate, and every flop loads from
   its scan input.
#. Pulse ``clk`` and ``clk_reg`` at up to 25 MHz, 838 times to fill the
   longest chain. Both clocks shift together, and each chain's flops take
   one clock only.
#. For a capture, set ``scan_en`` low and give one clock pulse, then shift
   the result out with ``scan_en`` high again.

In functional use hold ``scan_en``, ``scan_mode`` and ``scan_in`` low. The
scan outputs are then held at 0.

The SRAMs are outside the chains, and their built-in self-test pins are tied
inactive. The memories are tested by the block's own self-test, started from
the register port in the functional mode (below). The spare flops are on the
``clk`` chains like any other flop.

Memory self-test
================

The block tests its eight memories itself, at 115 MHz, through the pins that
the function uses, with March C- on a solid and a checkerboard background.
"Interface" gives the register and the port behavior. The test is meant for
production test and for power-on, while the filterbank and the
filter-and-sum unit are not using the block, and it destroys every memory's
contents. Run it in this sequence:

#. Stop the sample stream. Weight reads are answered during the test but
   return the default words.
#. Write ``MEMTEST`` with bit 0 set.
#. Read ``MEMTEST`` until ``DONE`` (bit 1) is set, about 90 us later.
#. Read the result: ``FAIL`` (bit 2) is 0 when every memory passed, and
   ``MEM_FAIL`` (bits 15 to 8) names each memory that failed.
#. Pulse ``rst_n`` for at least 100 ns and write the configuration again,
   since the core reset returns it to its reset values.
#. Start the sample stream again.

From the edge at which the write of ``START`` is performed until the core
reset, ``smp_ready`` is low, no ``wgt_update`` pulse rises and no frame
starts, apart from a frame that the block launched at the edge before, which
runs with its weights dropped. Every read taken from that edge on returns
the default word, also at the edge at which you see a ``wgt_update`` pulse.
``wgt_ready`` behaves as always.
``rst_reg_n`` alone does not stop the test.

Spare cells
===========

The layout holds groups of spare cells for a later change in the metal
layers alone. The flow that uses them is in "Engineering changes". A group's
cells are tied off and take no part in the function, and its flop is on a
scan chain and on the self-test's gated clock, which is closed in the
function.

.. include:: spare_cells.rst
   :start-line: 6

Reading the weights
===================

The weight memory holds one 64-bit word per ear, bin and microphone, at
address {ear, bin[5:0], mic[1:0]}. A word holds a complex weight as two
signed 24-bit Q20 components, the real part in bits 23 to 0 and the
imaginary part in bits 47 to 24. You request a read with ``wgt_ren`` and
``wgt_addr`` at a ``clk`` edge at which ``wgt_ready`` is high, and
``wgt_rvalid`` and ``wgt_rdata`` follow three cycles later. ``wgt_ready`` is
low only during a core reset and for three edges after it, so a read can be
issued every cycle. A core reset cancels reads in flight; issue them again
once ``wgt_ready`` is high.

``wgt_update`` pulses when a whole new weight set is in the memory. A read
issued at or after that pulse returns the new set. If you read all 512 words
on consecutive cycles straight after the pulse, you get one consistent set.
If you read bins as the filter needs them, read the four words of an ear and
bin at four consecutive edges: they then come from one set, because a group
changes from one set to the next as a whole.

Until the first set after ``rst_n``, and for each group until it is written,
the block returns a unit weight on the ear's reference microphone
(microphone 0 for the left ear, microphone 2 for the right) and zero
elsewhere, so the filter passes the reference signal through. A bin is not
written while its noise covariance is still zero or its speech estimate is
below ``FLOOR``, so after reset each bin keeps the unit weight until both
voiced and unvoiced frames have reached it.

Reads take precedence over weight writes. The frame time and the latency
bounds of "Interface" hold while your reads leave at least one cycle free in
every 64. The block then writes a new set at most 36,000 cycles apart and
within 46,000 cycles of a frame's last sample. The testbench's workload run
measures 25,556 cycles for both.

Power
=====

"Power report" gives every power run, beside release 2.0's. At the typical
corner full load takes 16.25 mW of standard-cell power (2.0: 17.00 mW), and
idle takes 0.775 mW in both idle runs (2.0: 1.326 mW), 4.8% of full load
against a limit of 15%. Over a 2 ms hop with one solved frame the standard
cells average 2.49 mW (2.0: 3.07 mW). Partial load, with weights every
fourth frame, takes 4.94 mW, 30.4% of full load against a limit of 45%
(2.0: 32.6%). 99.4% (6,733 of 6,777) of the flops are behind clock
gates, against at least 90%. The whole block, memories included, takes
19.11 mW on the sign-off command's workload (signoff-10). The memory
self-test takes 9.64 mW of standard-cell power and 43.0 mW in the memories,
all eight of which it accesses at every cycle, for about 89 us.

Known limitations
=================

* The slow and fast SPEF files come from the kit's single extraction model
  and carry the same nominal parasitics. Sign-off scales its own extraction
  for each corner.
* The block has 48,701 cells after synthesis (46,346 without buffers and
  ties), 52% more than the planned 32,000, mostly in the solver's register
  file and the update lanes. It stays within the specification's ceiling of
  64,000.
* The self-test names each failing memory, not the failing address or bit,
  and nothing repairs a memory.
* One of the sign-off command's mutants survives that no port can show: it
  loads the root unit's operand at every cycle but the start, and the
  operand register holds the same value from one start to the next.
* The kit's extra DRC rules are left out of the release run, as a release of
  a block of this size leaves them out. They passed in runs of their own on
  release 1.1's layout (runs/drc-01), on the 2.0 layout (runs/drc-02) and
  on the 2.1 layout (runs/drc-03).
* The power figures are at the typical corner, and the memories' share rests
  on the kit's models of them. They are estimates. The power runs start
  every memory from one seeded pattern, and the figures of a second seed
  agreed to 0.1 uW in the two runs that tried it.
* The timing models carry nominal delays, and their check compares
  clock-to-output arcs by value and setup and hold arcs by presence only.
* The static IR figure assumes every TopMetal1 strap fed along its length,
  with no bump map of the SoC.
* An ``rst_n`` pulse shorter than the 100 ns minimum that the ``clk_reg``
  side misses leaves a register transfer in flight unanswered, until
  ``rst_reg_n`` or a full ``rst_n`` pulse frees the port.
