======================================
eco1-01: ECO 1 on the release 1.0 layout
======================================

The ECO script (``make eco1-final``) was built up on the routed release 1.0
database, which ``make final`` rebuilt equal to release 1.0's. Release 1.0
has no spare cells, so the ECO places new cells in the rows and is not a
metal-only change. Each trial
ran the patch, route, repair and final stages in about a minute and a half
at 8 threads. The ECO's goals were set from its plan before any sign-off run
of its configuration: at most 10 cells added, none removed and 30 nets
rerouted.

Patch and scan
==============

The first trial found every register and net by name and added the ten cells
of the plan. The sign-off frozen check then failed only on the clock tree,
with the two new registers as its two changes, which the configuration now
lists under ``except``. The equivalence check proved the ECO netlist equal to
the resynthesized patched RTL, and the RTL check matched it to the patched
sources.

The project's floorplan check failed on the chains: both new registers had
gone into chains 0 and 1, which then held 811 registers against 809 in
chains 3, 5 and 7. Each new register now goes into the shortest chain of its
clock, ahead of that chain's register nearest to it. Chains 0 to 6 hold 810
registers and chain 7 holds 809.

Rerouted nets
=============

The second trial rerouted 32 nets against the goal of 30: the 27 nets that
the patch touched and 5 more. The 5 were other nets' vertical Metal2 wires
over the new cells, which the router had jogged one track aside to reach the
new cells' pins, for example:

.. code-block:: text

   net10644   removed  + ROUTED Metal2 ( 802080 67200 ) ( * 130620 )
              added    NEW Metal2 ( 801600 127680 ) ( 802080 * ) ...
   net10826   removed  NEW Metal2 ( 112800 669060 ) ( * 713580 )
              added    NEW Metal2 ( 112320 699300 ) ( 112800 * ) ...

The patch stage now reads the Metal2 wires of the untouched nets and moves
each new cell that such a wire crosses to the nearest free place in the rows
within 40 um that no such wire crosses. Where none exists, as for the
``armed_q`` register, the cell goes to the nearest place where each of its
pins has a free Metal2 track. A first version with the track test alone left
three neighbours rerouted, one of them a Metal2 wire that crossed a cell whose
pins all had a free track.

The new gates were first placed at the centre of every cell on their
nets. That put the two gates that read the release and ``accept`` 400 um
from the sample input, halfway to the sequencer, and the new path from
``smp_valid`` through ``accept`` and ``release_apply`` to ``ready_q`` came
within 1.44 ns of the period at the slow corner, against 2.37 ns for the
same endpoint in release 1.0. Each gate now stands at the centre of the
cells that it drives, so the release travels from the sequencer and the
gates' outputs stay short. The release is also taken from the net of its
buffer tree that reached the sample input's loads, not from the register's
own output.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Figure
     - Trial 2
     - Track test
     - Footprint, then track
     - Placed by loads
   * - Cells added, removed, resized, moved
     - 10, 0, 0, 0
     - 10, 0, 0, 0
     - 10, 0, 0, 0
     - 10, 0, 0, 0
   * - Nets rerouted
     - 32
     - 30
     - 28
     - 26
   * - Neighbours rerouted
     - 5 (Metal2)
     - 3
     - 1 (Metal4)
     - 0
   * - ``ready_q`` setup slack, slow corner
     - not taken
     - not taken
     - 1.44 ns
     - 2.19 ns

The nets rerouted are counted by the sign-off frozen check for the first and
third columns (32 and 28) and from the DEF for the others, which gave the
same count where both were taken.

Repair
======

The repair stage times the routed patch with extracted parasitics in both
modes at both corners. With a hold margin of zero, the repair resized one
buffer (``load_slew11353``) far from the patch, which it reported as an
endpoint that meets hold too narrowly for coupling and variation. Release 1.0
signed that endpoint off as it is, so the margin is now just below zero and
the repair changes nothing. A trial with a hold margin of 0.08 ns showed the
stage's repair, legalization and reroute at work: 16 hold buffers, 33
resized cells and 91 nets rerouted, with no router violation.

The layout tool's timing of the final ECO layout against release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Scene, worst slack
     - Release 1.0
     - ECO 1
   * - func, slow corner, setup
     - 0.782 ns
     - 0.782 ns
   * - func, fast corner, hold
     - 0.067 ns
     - 0.067 ns
   * - shift, slow corner, setup
     - 26.504 ns
     - 26.051 ns
   * - shift, fast corner, hold
     - 0.067 ns
     - 0.067 ns

The worst shift setup path of release 1.0 runs from ``rst_n`` to
``smp_ready``, and that of the ECO from ``smp_valid`` to ``ready_q``, which
now passes through ``release_apply``. A whole sign-off run of a trial copy
of the ECO configuration on the second trial's layout passed every check
but two: the frozen one, whose exception list lacked its written reason,
and the record, which needs a recorded run.
