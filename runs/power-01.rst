power-01: the three power runs and the clock-gating share
=========================================================

The sustained, partial-load and idle runs of the testbench were simulated on
gate-level netlists of the design, each with its own activity file, and their
standard-cell power was computed at the typical corner (1.20 V, 25 C). The
idle and partial-load ratios meet the specification's limits on every netlist
measured, and 99.4% of the flops sit behind a clock gate.

The main figures come from the routed netlist. Synthesis, scan insertion and
placement ran on the RTL and flow of commit ``8f73817``. The clock tree,
repair, routing and fill stages then ran on that placement with the layout
flow's routing scripts as they stood before their first commit, so those
stages are not yet in any commit. The power scripts are those of commit
``29de700``, run with the targets ``power-runs`` and ``gated-share`` of
``tests/power/power.mk``. The placed netlist of ``8f73817`` and the
synthesized netlist of ``901b69e`` were measured the same way for comparison.

Runs and windows
----------------

A harness top in ``tests/power`` instantiates the testbench unchanged and logs
the clock edges of frame starts, weight updates, weight reads and register
transfers. Each run is simulated twice with the kit's cell and memory models.
The first simulation is the whole testbench run, which must end in
``BENCH PASS``, since the testbench compares every weight word with the model.
Its events place the window. The second simulation stops at the window's end
and writes the activity of every net of the netlist from the window's start.
The script then checks that every event before the stop matches the first
simulation's and that the activity file spans the window exactly.

.. list-table::
   :header-rows: 1

   * - Run
     - Testbench run
     - Window
     - Cycles
   * - Sustained
     - ``+test=workload``
     - Weight update 1 to weight update 6, the five frame periods after the
       first frame (25,554 cycles each)
     - 127,769
   * - Partial load
     - ``+test=partial``
     - Weight update 1 to weight update 2, one cycle of three update-only
       frames and one solved frame
     - 99,380
   * - Idle
     - ``+test=idle``
     - From 8 cycles after the last register transfer of the set-up to the
       first weight read, with both clocks running
     - 2,992

The partial-load run offers its frames every 24,525 cycles, the time from the
first beat of its own frame 0 to that frame's weights. That is 4.0% shorter
than the sustained run's period of 25,554 cycles between weight sets, because
frame 0, solved after reset with Ryy still zero, takes about 1,500 cycles less
than the later frames. The partial-load figure therefore counts frames a little more often
than the sustained period would. The window is 4.05 offer periods long, since
frame 4's solve ends 1,284 cycles later in its period than frame 0's.

Method
------

The simulator writes activity by net, because it does not descend into the
kit's cell models. ``tests/power/power.tcl`` gives each net's toggle density
and duty to every pin on the net, and fails if a net of the activity file is
missing from the design or a net of the design has no activity. All 202,584
pins of the routed netlist were annotated in every run. The routed layout's
parasitics were extracted from ``final.def`` with the platform's extraction
rules. The placed netlist used wires estimated from the placement, and the
synthesized netlist pin loads alone. Standard-cell power is the reported total
less the memories.

Results
-------

Routed netlist, mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Run and group
     - Internal
     - Switching
     - Leakage
     - Total
   * - Sustained, sequential
     - 5.857
     - 0.498
     - 0.005
     - 6.359
   * - Sustained, combinational
     - 1.768
     - 4.236
     - 0.006
     - 6.010
   * - Sustained, clock
     - 2.533
     - 2.319
     - 0.001
     - 4.853
   * - Sustained, standard cells
     - 10.158
     - 7.052
     - 0.012
     - 17.222
   * - Partial load, sequential
     - 1.632
     - 0.136
     - 0.005
     - 1.772
   * - Partial load, combinational
     - 0.473
     - 1.136
     - 0.006
     - 1.616
   * - Partial load, clock
     - 1.164
     - 0.964
     - 0.001
     - 2.129
   * - Partial load, standard cells
     - 3.269
     - 2.236
     - 0.012
     - 5.517
   * - Idle, sequential
     - 0.081
     - 0.000
     - 0.005
     - 0.085
   * - Idle, combinational
     - 0.000
     - 0.000
     - 0.006
     - 0.006
   * - Idle, clock
     - 0.653
     - 0.458
     - 0.001
     - 1.112
   * - Idle, standard cells
     - 0.734
     - 0.458
     - 0.012
     - 1.204

The memories, which are not counted, took 0.143 mW in the sustained run,
0.045 mW in the partial-load run and 0.002 mW in idle.

.. list-table:: Ratios by netlist
   :header-rows: 1

   * - Netlist
     - Sustained (mW)
     - Partial load (mW)
     - Idle (mW)
     - Partial against full (limit 45%)
     - Idle against full (limit 15%)
   * - Synthesized, ``901b69e``, pin loads only
     - 9.760
     - 2.680
     - 0.158
     - 27.5%
     - 1.6%
   * - Placed, ``8f73817``, estimated wires
     - 12.952
     - 3.592
     - 0.151
     - 27.7%
     - 1.2%
   * - Routed, ``8f73817``, extracted wires
     - 17.222
     - 5.517
     - 1.204
     - 32.0%
     - 7.0%

The check's own lines for the routed netlist::

   Idle against full load: 7.0% (at most 15%) met
   Partial load against full load: 32.0% (at most 45%) met
   power ratios: PASS idle 7.0%, partial 32.0% of full load

The clock tree makes the difference between the placed and routed figures.
Of the 1.204 mW in idle, 1.045 mW is taken by the 96 of the tree's 1,344
buffers that lie ahead of the clock gates and so never stop. The 35 gates
that these buffers reach take 0.058 mW, and the ungated flops and the leakage
take the remaining 0.10 mW. The memories' clock chains were stopped in
idle. Without a tree, the placed and synthesized netlists leave the port to
drive the clock net, whose switching power no cell carries (0.050 mW,
printed beside the report but not counted).

Clock gating
------------

``tests/power/gated_share.tcl`` traces each flop's clock pin back to its port
through buffers, inverters and clock gates. A flop counts as gated when a
gate lies on that path.

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Gated
     - Share
   * - ``clk``
     - 6,487
     - 6,456
     - 99.5%
   * - ``clk_reg``
     - 74
     - 65
     - 87.8%
   * - All
     - 6,561
     - 6,521
     - 99.4%

The counts are the same on the synthesized, placed and routed netlists. The
target is checked on the whole, which passes. The register port's clock alone
stays under 90% because its reset synchronizers and handshake flops are
ungated, which costs little at 20 MHz.

Checks seen failing
-------------------

Each script was run once on a bad input, and each failed with a non-zero exit.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Result
   * - Window
     - The routed netlist then in ``build/flow``, from a synthesis older than
       the committed cases
     - ``FAIL ... BENCH FAIL workload: weights after frame 1: 512 weight
       reads wrong``
   * - Power
     - The idle activity file of an earlier placed netlist, given to the
       routed layout
     - ``FAIL 2998 nets of ... idle_w.saif are not in the design``
   * - Power
     - A missing activity file
     - ``FAIL missing input build/power/placed/none.saif``
   * - Ratios
     - An idle result made from the sustained run's activity file
     - ``Idle against full load: 100.0% (at most 15%) MISSED``
   * - Gated share
     - The placed netlist with the solver's 60 clock gates replaced by
       buffers
     - ``FAIL 45.4% of flops behind clock gates, at least 90% needed``

Not counted
-----------

* The simulation has no delays, so glitches are not counted. They would
  add most to the multipliers at full load, which lowers both ratios.
* Nets that are unknown in simulation count toward neither level. In idle,
  62% of the net time is unknown, mostly datapath flops never loaded since
  reset, which hold still either way. The sustained and partial-load windows
  have 0.07% and 0.55% unknown.
* The memories are left out, as the specification's targets count standard
  cells only.
* Only the typical corner was computed, with one model of the extraction
  rules.
* The routed layout's timing is not part of this record, and the netlist of
  ``901b69e`` was not placed, since its global placement stopped at an
  unconstrained endpoint (``u_core_port_sync.first_q/D``).
