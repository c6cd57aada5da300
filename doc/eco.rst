===================
Engineering changes
===================

A change to a released layout is made by the ECO flow on that layout's
routed database, not by a new layout. From revision 2.0 on the layout holds
groups of spare cells ("Specification", Spare cells), so that a small change
can be made in the metal and via layers alone. This document describes the
flow, the metal-only trial that shows it on the 2.0 layout, and ECO 1, the
change that gave release 1.1.

The ECO flow
============

``make eco ECO_NAME=name ECO_CHANGE=script`` runs the stages below on the
routed database in ``ECO_BASE_DIR`` (``build/flow`` by default) and writes
``build/eco/name``. The change is a Tcl script of the patch's logic, written
with the procedures of ``flow/eco_patch.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Procedure
     - Use
   * - ``find_instance pattern``
     - The one instance whose name matches, or an error
   * - ``pin_net inst pin``, ``output_net inst``
     - The net on a pin, or on a cell's output
   * - ``add_cell name master inputs pin``
     - A new gate with its inputs on the given nets and a new output net
   * - ``add_register name partner location``
     - A new scan register on the partner's reset tree and the nearest
       ``clk`` leaf with room, placed at the location
   * - ``move_pin inst pin net``
     - Moves a pin to another net and marks both nets for rerouting

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Stage
     - What it does
   * - Patch (``flow/eco_patch.tcl``)
     - Runs the change, then gives each new cell to a free spare cell of the
       same kind within ``ECO_SPARE_REACH`` (300 um) where there is one:
       registers first, at the place the change gives them, then the gates
       from the last of each path back to the first, each at the centre of
       what it drives. A spare takes the new cell's connections, its tie or
       clock net loses a load, and the new cell is deleted. A spare flop is
       moved from the self-test's clock to the nearest ``clk`` leaf with room
       and keeps its place in its scan chain. Cells with no spare nearby are
       placed as new cells, legalized with every other cell locked, kept
       clear of other nets' Metal2 wires and stitched into the shortest
       chain of their clock. With ``ECO_METAL_ONLY=1`` a cell with no spare
       stops the flow. Every touched net is routed globally in incremental
       mode.
   * - Route (``flow/eco_route.tcl``)
     - Routes the touched nets in detail, keeping every other wire, and
       repairs antennas on them.
   * - Repair (``flow/eco_repair.tcl``)
     - Times the patch with extracted parasitics in both modes at both
       corners and repairs setup and hold where they miss, then legalizes
       and reroutes what repair changed. The hold margin stands just below
       zero, so that endpoints which meet hold narrowly, as the routed layout
       was signed off, are not padded. A metal-only change is timed and not
       repaired, because a repair adds cells.
   * - Final
     - Writes the database, DEF, netlist and GDS as the layout flow's final
       stage does.

An ECO has its own sign-off configuration with the block's limits, a
``[frozen]`` table against the layout that it changes, and goals on the
cells added and removed and the nets rerouted, set from its plan.

Metal-only trial
================

``make eco-trial`` shows the metal-only path on a scratch build, outside
``make signoff`` and CI. It takes the register file's request arming (fix B
of ECO 1: a register and three gates) out of a copy of the 2.0 RTL
(``flow/trial/remove_armed.patch``), lays that copy out in ``build/trial``
with the release flow, and restores the fix with the ECO flow from
``flow/trial/restore_armed.tcl`` and ``ECO_METAL_ONLY=1``. The result is
judged by ``signoff/mwf_engine_trial.toml`` against the 2.0 RTL, with a
``[frozen]`` table that keeps the trial layout's ports, pins, outline,
placement, base layers and clock tree, and goals of no cell added, removed
or moved. ``scripts/compare_base_layers.py`` then compares every layer of
the two GDS files below Metal1 (wells, diffusion, implants, poly and
contacts) shape by shape. Nothing of the trial is part of a release.

On the 2.0 layout the flow made the change in the four spare cells of the
nearest group, 60 um from the register whose logic it joins: no cell added,
removed or moved, 11 nets rerouted, no router violation, the trial layout's
base layers unchanged, and the result proved equal to the 2.0 RTL, with
+0.766 ns of setup and +0.051 ns of hold slack (runs/eco-trial-01). The
comparison of base layers failed on a copy with one inverter moved.

ECO 1 and release 1.1
=====================

ECO 1 fixed three faults of release 1.0 on its routed layout and gave
release 1.1 (commit ``60a45dd``). Release 1.0 had no spare cells, so the ECO
added ten cells (two scan registers) and rerouted 26 nets. Its fixes are part
of the RTL from revision 2.0 on, and its tests part of the testbench
(``idle_start``, ``short_reset`` and ``release_edge``); the design review
lists them as R21 to R23.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Fault
     - Case
     - Fix
   * - A
     - A frame completes in buffer 1 while the sequencer is idle, and a
       frame-start beat is taken 5 cycles after the frame's last beat. The
       beat's routing cycle still masks buffer 1, so the launch takes
       buffer 0, over the new frame.
     - ``keep_q`` of the sample input is cleared after the last word of
       each beat.
   * - B
     - A register write is cut by an ``rst_n`` pulse of 100 ns to about
       140 ns before the core captures it, and the core performs the
       abandoned write on the reset registers.
     - After a core reset the core side takes a request only once it has
       seen the request low (``armed_q`` in the register file).
   * - C
     - A frame-start beat taken at the edge at which buffer 0 is released,
       with buffer 1 free, goes to buffer 0.
     - A release that meets a taken beat is applied one cycle later
       (``release_held_q`` in the sample input).

Release 1.1 is rebuilt from its own commit: ``git checkout 60a45dd``, then
``make final eco1-final`` for its layout and ``SIGNOFF_RELEASE=1 make
signoff`` for its sign-off run.
