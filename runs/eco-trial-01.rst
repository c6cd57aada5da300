Metal-only ECO trial on the revision 2.0 layout
===============================================

``make eco-trial`` took the register file's request arming (fix B of ECO 1:
``armed_q`` and three gates) out of a copy of the revision 2.0 RTL, laid the
copy out with the release flow in ``build/trial``, and restored the fix with
the ECO flow from ``flow/trial/restore_armed.tcl`` with ``ECO_METAL_ONLY=1``.
The trial is a scratch build; nothing of it ships.

First attempt
-------------

On the first 2.0 layouts each group's fourteen logic inputs hung on one tie
cell. Repair had split that net with a buffer (the library's fanout limit is
8), and the ECO flow, which took a spare as free only while its inputs sat on
the tie net itself, found no free ``nor2b``::

   Spare spare_2_flop at 614400 238140 takes the place of u_reg_file.armed_q
   Spare spare_2_and2 at 631200 238140 takes the place of trial_capture_next
   Spare spare_2_or2 at 633600 238140 takes the place of trial_armed_next
   Error: ... no free sg13g2_nor2b_1 spare within 300 um of trial_request_low;
   the change can't be made in metal alone

Each group now ties its inputs through two tie cells of at most eight loads,
and the flow follows a tie net through buffers (review row R29).

Result
------

The run at commit ``65fe2a9`` (the scripts of release 2.0, pins at their
released places) laid the trial copy out and took the four cells of group 3,
60 um from ``capture_q``::

   Spare spare_3_flop at 865440 128520 takes the place of u_reg_file.armed_q
   Spare spare_3_and2 at 882240 128520 takes the place of trial_capture_next
   Spare spare_3_or2 at 884640 128520 takes the place of trial_armed_next
   Spare spare_3_nor2b at 890880 128520 takes the place of trial_request_low
   Spare cells taken: 4, new cells: 0

It rerouted 11 nets: the nets of the fix, the spare flop's old and new clock
leaf and the group's two tie nets, which each lost loads. The router left no
violation and found no antenna violation, and the repair stage, as for any
metal-only change, timed the result and repaired nothing.

``signoff/mwf_engine_trial.toml`` judged the result against the 2.0 RTL,
with a ``[frozen]`` table on the trial's own layout: SIGNOFF PARTIAL with 13
checks passed and none failed (the checks not selected were not run).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen: ports, pins, pin order, outline, placement, base layers, clock
       tree
     - PASS, 8 of 8 items; the clock tree's one change is the spare flop,
       moved from a leaf of the self-test's clock to a leaf of ``clk``, listed
       under ``except``
   * - goals: cells added, removed, moved
     - 0, 0 and 0 (cells resized 0, nets rerouted 11)
   * - equiv (against the 2.0 RTL's synthesized netlist)
     - PASS, 6 of 6 items; ``spare_3_flop`` pairs with ``armed_q``
   * - rtl (against the 2.0 RTL)
     - PASS, 7 of 7 items; 622 of 22,416 compare points in the root unit's
       multiplier rest on 20,000 random cycles, as in the release runs
   * - bench (the 2.0 testbench on the 2.0 RTL)
     - PASS, 16 of 16
   * - slack
     - PASS, +0.766 ns setup (slow corner), +0.051 ns hold (fast corner)
   * - placement, routing, antenna, parasitics, electrical
     - PASS

``scripts/compare_base_layers.py`` then compared the trial layout's GDS
with the ECO's, layer by layer below Metal1::

   compare_base_layers: layer 1/0: 9806165 and 9806165 shapes, 0 differing areas, same
   compare_base_layers: layer 5/0: 8138565 and 8138565 shapes, 0 differing areas, same
   compare_base_layers: layer 6/0: 15991831 and 15991831 shapes, 0 differing areas, same
   compare_base_layers: 0 of 10 base layers differ (77 s)
   BASE LAYERS SAME

On a copy of the ECO's GDS with one inverter moved by 0.48 um (a one-off
KLayout script, not committed) the same comparison failed::

   compare_base_layers: layer 1/0: 9806165 and 9806165 shapes, 4 differing areas, DIFFERS
   compare_base_layers: layer 5/0: 8138565 and 8138565 shapes, 2 differing areas, DIFFERS
   compare_base_layers: layer 6/0: 15991831 and 15991831 shapes, 22 differing areas, DIFFERS
   compare_base_layers: layer 14/0: 1829170 and 1829170 shapes, 1 differing areas, DIFFERS
   compare_base_layers: 4 of 10 base layers differ (109 s)
   BASE LAYERS DIFFER

It exits 1 then. Release 1.0's GDS against ECO 1's, whose ten cells were
added, gave 5 of 9 base layers differing (Activ, GatPoly, Cont, pSD and
NWell) and exit 1 too.

An earlier trial on the layout before the pins were fixed to release 1.1's
took the same four spares and gave the same verdicts (+1.414 ns setup,
+0.057 ns hold).
