handoff-01: the abstract as an L, and timing models of both modes
=================================================================

Read as the SoC would use them, the hand-off views of signoff-03 had three
faults. The abstract blocked Metal1 to TopMetal1 over the whole bounding box,
notch included, and TopMetal2 over the notch, so neither the codec nor the
SoC's TopMetal2 grid could go there. The Liberty models held the func mode
only, so the SoC could not time its scan paths to the block. The integration
notes gave the planned scan size.

Changes
-------

* The abstract session finds the die and the notch's blockage in the
  database, checks that no cell, pin, supply shape or wire lies in the notch,
  and writes obstructions over the L's two arms on Metal1 to TopMetal1, an
  ``OVERLAP`` polygon with the L outline (the kit's technology LEF defines
  the layer ``OVERLAP`` of that type), and nothing on TopMetal2. Everything
  before ``OBS`` is unchanged.
* Four timing models, ``mwf_engine_{func,shift}_{slow,fast}.lib``, each
  written in a session of its own with one corner's libraries and one mode.
* The sessions print the clock insertion delay of ``clk`` and ``clk_reg``.
* ``scripts/scan_chains.py`` traces each chain of the routed netlist from
  ``scan_in`` to ``scan_out`` and writes the chain table of "Scan chains".
  ``make check_scan_chains`` fails when the committed table is not that of
  the layout.

The check seen failing
----------------------

The extended check, run on the abstract that the earlier session writes
(all other views new), failed 16 items, as it should::

   FAIL  OVERLAP outline equals the L: 0 shapes, 3259941.552 um2 of the L left out, 0.000 um2 beyond it
   FAIL  Metal1 blocked over the L: 0.000 um2 of the L open, 621921.888 um2 blocked beyond it
   FAIL  Metal2 free in the notch: 621921.888 um2 taken
   FAIL  the notch free on 0 of the abstract's 7 layers ()
   FAIL  TopMetal2 free over the whole block: 1 shapes
   Hand-off views: 16 checks failed

(The lines for the other layers are left out here.) With the slow func model
copied as the fast one, the model check failed 5 items. With one scan input
pin cut in a copy of the netlist, the chain tracer stopped with
``FAIL chain from scan_in[0]: u_core_port_sync.first_q$_DFF_PP0_ reaches
nothing instead of one flop or scan output``.

Results on the layout of the current flow
-----------------------------------------

``make handoff`` on the routed layout built from commit ``2f086aa`` (the same
RTL and layout scripts as signoff-03) passed every check in about 55 s on
three threads. Every port is in all four models, and each model's late
clock-to-output at zero clock slew and the constraint's load is within 10 ps
of the routed design's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Path
     - Model, slow and fast (ns)
     - Routed, slow and fast (ns)
   * - func
     - ``clk`` to ``wgt_rdata[0]``
     - 2.307 and 1.005
     - 2.306 and 1.004
   * - shift
     - ``clk`` to ``scan_out[0]``
     - 2.595 and 1.129
     - 2.596 and 1.129

The chain table has 9 chains and all 6,551 scan flops: chains 0, 1, 2, 4
and 6 of 810 flops and 3, 5 and 7 of 809 on ``clk``, and chain 8 of 74 on
``clk_reg``.

Open
----

* The models carry nominal delays. The SoC applies its own derates.
* The check compares clock-to-output arcs by value and setup and hold arcs
  by presence only.
* Only OpenROAD has read the ``OVERLAP`` polygon back.
* The slow and fast SPEF are still identical, as the kit's extraction rules
  hold one model.
