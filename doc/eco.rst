==========================
Engineering change order 1
==========================

ECO 1 fixes three faults of release 1.0 on its routed layout and gives
release 1.1. The release 1.0 RTL, testbench and layout scripts are kept as
they are, so ``make final`` still rebuilds the release 1.0 database. The ECO
is a patch to a copy of the sources and a layout script on that database.

The faults
==========

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Fault
     - Case
     - Fix
   * - A
     - A frame completes in buffer 1 while the sequencer is idle, and a
       frame-start beat is taken 5 cycles after the frame's last beat. The
       beat's routing cycle still masks buffer 1 with the previous beat's
       target, so the launch takes buffer 0, over the new frame, with the
       samples of the frame before. That frame is solved twice and the new
       one is lost.
     - ``keep_q`` of the sample input is cleared after the last word of
       each beat, so a routing cycle masks no full buffer.
   * - B
     - A register write is cut by an ``rst_n`` pulse of 100 ns to about
       140 ns before the core captures it. The core leaves reset before the
       register side has seen the reset and dropped its request, and the
       core performs the abandoned write on the reset registers.
     - After a core reset the core side takes a request only once it has
       seen the request low (``armed_q`` in the register file).
   * - C
     - A frame-start beat is taken at the edge at which buffer 0 is
       released, with buffer 1 free. The beat is routed in the next cycle,
       with the release already applied, and goes to buffer 0 where the
       interface places it in buffer 1.
     - A release that meets a taken beat is applied one cycle later
       (``release_held_q`` in the sample input). ``smp_ready`` is low in
       that cycle anyway.

The design review table lists them as R21 to R23 with their tests.

How the ECO is built
====================

``make eco1-final`` runs these stages on ``build/flow/final.odb`` and writes
``build/eco1/flow``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - What it does
   * - Patch (``flow/eco1_patch.tcl``)
     - Finds the registers and nets of each fix by name, adds the ten
       cells of the patch and rewires the pins that the patch moves. The
       two new registers are scan registers, clocked from the nearest leaf
       of the clock tree with room for one more sink, and each goes into
       the shortest scan chain of its clock. Each new gate is placed at the
       centre of the cells that it drives. The new cells are legalized with
       every other cell locked and kept clear of other nets' Metal2 wires,
       which the router would otherwise jog aside. The fillers are placed
       again, and the touched nets are routed globally in incremental
       mode.
   * - Route (``flow/eco1_route.tcl``)
     - Routes the touched nets in detail, keeping every other wire, and
       repairs antennas on them.
   * - Repair (``flow/eco1_repair.tcl``)
     - Times the routed patch with extracted parasitics in both modes at
       both corners and repairs setup and hold where they miss, then
       legalizes and reroutes what repair changed. The hold margin stands
       just below zero, because at zero the repair also pads endpoints that
       meet hold narrowly and that release 1.0 signed off as they are.
   * - Final
     - Writes the database, DEF, netlist and GDS as release 1.0's final
       stage does.

The patch adds these cells. It removes none, and places new cells only,
since release 1.0 has no spare cells. ECO 1 is therefore not a metal-only
change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cell
     - Type
     - Function
   * - ``eco1_keep_last_word_n``, ``eco1_keep_next``
     - nand2, and2
     - ``keep_q`` loads 0 at the end of word 3
   * - ``u_reg_file.armed_q$_DFFE_PP0P_``
     - scan register
     - request seen low since the core reset
   * - ``eco1_request_low``, ``eco1_armed_next``, ``eco1_capture_next``
     - nor2b, or2, and2
     - sets ``armed_q``, gates ``capture_q``
   * - ``u_sample_input.release_held_q$_DFF_PP0_``
     - scan register
     - release held for one cycle
   * - ``eco1_release_held_next``, ``eco1_release_now``,
       ``eco1_release_apply``
     - and2, nor2b, or2
     - the release that the buffer states see

Sign-off of the ECO
===================

``signoff/mwf_engine_eco1.toml`` judges the ECO with the block's limits. Its
testbench, equivalence and RTL checks run on the patched copy of the sources
in ``build/eco1/src``, and its ``[frozen]`` table holds the ports, pins, pin
order, outline, clock tree and placement of release 1.0's routed layout. The
two new registers are listed as exceptions, because each adds a sink to the
clock tree. The ECO's own goals were set from its plan before its first
sign-off run: at most 10 cells added, none removed and 30 nets rerouted.

``make signoff`` builds release 1.0's layout, runs the sign-off command on it,
builds the ECO and runs the command on the ECO, and then runs the project's
own checks on the ECO's layout.
