=================
Integration notes
=================

``mwf_engine`` is a flat hard block on IHP SG13G2 that computes the
binaural Wiener filter weights. It takes the filterbank's sample stream on
its west edge, serves the filter-and-sum unit's weight reads on its east
edge, and has a register port, clocks, resets and scan on its south edge.
These notes tell you what you receive and what the block assumes about its
surroundings. Its ports and registers are described in "Interface", and its
design in "Specification".

The block is not signed off yet. Every size and figure below that comes from
the plan rather than from a run is marked as planned, and it will be replaced
by the measured figure together with the run that produced it.

Views
=====

``make handoff`` writes the views below into ``build/handoff/`` from the
routed layout (``build/flow/final.odb``) and then checks them. The GDS is
made earlier by ``make final`` and copied. Set ``HANDOFF_LAYOUT_DIR`` to take
the layout from another folder. ``make handoff_check`` repeats the checks
alone.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - File
     - Contents
     - Made by
   * - ``mwf_engine.gds``
     - The routed block with the SRAM macros merged in
     - A copy of ``build/flow/final.gds``
   * - ``mwf_engine.lef``
     - Outline, signal pins, supply pins ``VDD`` and ``VSS`` on TopMetal1,
       and obstructions. Metal1 to TopMetal1 are blocked over the whole die,
       and TopMetal2 over the notch only.
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``mwf_engine_slow.lib``
     - Timing model of the func mode at 1.08 V, 125 C
     - ``write_timing_model``
   * - ``mwf_engine_fast.lib``
     - Timing model of the func mode at 1.32 V, -40 C (memories at -55 C)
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
   * - Power report
     - Standard-cell power of the sustained, partial-load and idle runs and
       their ratios
     - The power runs

Each timing model is written in a session of its own with only its corner's
libraries loaded, because a second corner in the session gives the fast model
the slow clock-to-output. The models read the functional constraints without
their ``set_driving_cell`` line, which would add the driving cell's delay to
every arc. The layout tool warns that the models leave out path exceptions
with ``-through`` or ``-to``, so they may be tighter than the block.

The kit's extraction rules hold one model, so the slow and the fast SPEF
carry the same nominal resistance and capacitance. Sign-off extracts its own
parasitics with the slow corner's at their maximum and the fast corner's at
their minimum.

The written constraints time each port against the clock pin of a register
inside the block. Use them with the netlist and its SPEF, not with the
Liberty models.

The abstract blocks TopMetal2 only where the layout does, over the notch. The
tool's option blocks every layer in use over the whole die, so the session
puts the layout's own TopMetal2 obstructions back in place of that box.

The checks read each view once and fail on a missing file or section. The
run of ``make handoff`` on the routed layout of the sign-off run of the
revised RTL (run signoff-03, 2,724.00 um outline) took about a minute, and
every check passed:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - What the check found
   * - Abstract LEF
     - Size 2724.00 by 1425.06 um as the die, 314 of 314 signal pins on their
       edges (``smp_*`` west, ``wgt_*`` east, the rest south), 36 shapes each
       of ``VDD`` and ``VSS`` on TopMetal1, Metal1 to TopMetal1 blocked over
       the die and TopMetal2 over the notch only
   * - Liberty
     - Every port of the netlist at both corners. The late clock-to-output
       from ``clk`` to ``wgt_rdata[0]`` at the smallest slew and load is
       2.269 ns slow and 0.989 ns fast.
   * - Netlist
     - 314 port bits with ``scan_en``, ``scan_mode``, ``scan_in`` and
       ``scan_out``, 6,551 scan flops, 8 memories, no fill cells
   * - SPEF
     - 57,507 nets in each file
   * - SDC
     - Clocks ``clk`` and ``clk_reg``, ``scan_mode`` held at 0 in func and
       at 1 in shift, 616 port delays in each
   * - GDS
     - Equal to the final layout

The check failed, as it should, on a copy of the views with one pin moved off
its edge, the supply pins on Metal5 and the slow model copied as the fast
one, and on a copy without the netlist.

Outline and pins
================

The outline is an L, a rectangle of 2,724.00 by 1,425.06 um less a notch of
1,089.60 by 570.78 um at the northeast corner, frozen with the RTL. The notch
is kept empty for the audio codec's converters and references. The block
places no cell, pin, wire or supply metal inside it. The abstract LEF
describes the block as its rectangle with the notch obstructed on every
layer, so your floorplan must let the codec overlap the block's bounding box
in the notch.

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

Signal pins are planned on Metal3 on the west and east edges and on Metal2
on the south edge. The supply pins ``VDD`` and ``VSS``
are the vertical TopMetal1 straps of the block's grid, so you connect the SoC
grid to them from TopMetal2. TopMetal2 is free over the whole block for the
SoC's grid and wiring. The block's static IR drop limit is 3% of each rail,
measured from its TopMetal1 straps, and the drop of the SoC grid down to those
straps adds to it.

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
block's pin, and the register port on ``clk_reg``. The clock insertion delay
of each port's registers is in the Liberty models. If the filterbank or the
filter-and-sum unit runs on a divided clock, give them ``clk`` or its phase at
the boundary.

Resets
======

Both resets are active low and asserted asynchronously, and each is released
inside the block through a synchronizer on its own clock. The clocks must run
for the release to take effect. A release takes two clock edges, and the
ports take transfers from the third edge (the weight port from the fourth).
Hold each reset low for at least 100 ns, so that the other clock domain sees
it.

``rst_n`` takes ``smp_ready``, ``wgt_ready``, ``wgt_rvalid`` and
``wgt_update`` low at once. If the filterbank or the filter-and-sum unit keeps
running through a block reset, assert ``rst_n`` in step with ``clk`` so that
they never see these outputs change between clock edges. ``reg_ack`` always
changes at a ``clk_reg`` edge when only ``rst_n`` is asserted.

At power-up, assert both resets while the clocks start, and release them in
either order. After ``rst_n`` is released the block clears its covariance
memories for 512 cycles. You can send samples, read weights and write
registers during that time. Frames wait until the clear is done.

Each reset can also be asserted alone. ``rst_n`` returns the whole core to
its reset state, configuration included, so write the configuration again
afterwards. ``rst_reg_n`` resets only the register port and leaves frames and
weights running. A register transfer cut by either reset is carried out after
both are released if the host keeps its request up. "Interface" gives the
details.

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
   * - Other ports
     - none
     - not timed in function
     - 20 fF
     - Resets are asynchronous, and scan pins are timed in the shift mode at
       a quarter of the 40 ns period.

Scan
====

The block has nine scan chains, chains 0 to 7 on ``clk`` and chain 8 on
``clk_reg``. Connect ``scan_in[8:0]`` and ``scan_out[8:0]`` to the test
controller, and drive ``scan_en`` and ``scan_mode``. In test mode
(``scan_mode`` high) the reset pins drive the resets directly, the scan
outputs are enabled, and ``scan_en`` also opens every clock gate during
shift. Shift runs at 25 MHz on both clocks. In functional use hold
``scan_en``, ``scan_mode`` and ``scan_in`` low. The scan outputs are then held
at 0. The chain lengths and order are in the scan-inserted netlist (planned,
about 4,500 flops on ``clk`` in eight chains). The SRAMs are outside the
chains and their BIST pins are tied inactive.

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
measures 25,557 cycles for both (run signoff-03).

Power
=====

The power report gives standard-cell power for the three runs that
"Specification" defines, and the ratios against full load. The targets are
idle at most 15% and partial load at most 45% of full load, with at least 90%
of flops behind clock gates. On the routed netlist of run signoff-03, at the
typical corner, full load takes 16.54 mW of standard-cell power, partial load
31.8% of that and idle 6.6%, and 99.4% of the flops are behind clock gates.
The whole block, memories included, takes 19.40 mW on the sign-off command's
workload.
