synth-01: first synthesis and solver multiplier count
=====================================================

The first synthesis of the full design ran at both allowed values of
``SOLVER_MULTS``, on the RTL of commit ``30209e2``, with ``make synth`` at the
slow corner (1.08 V, 125 C), the func mode of the constraints and an 8.695 ns
clock. The synthesis settings are described in the tools folder's README. The
netlist at the chosen value was then proved equal to the RTL, and its idle and
full-load power was estimated at the typical corner.

Cells by unit
-------------

Cells are counted in the synthesized netlist by the instance of the top that
holds them. Each instance stays a module during synthesis, so every cell has
its unit's path. The logic count leaves out buffers and tie cells, which the
layout's repair replaces, and the area counts standard cells only. The eight
memory macros are not counted. The columns marked (2) and (3) are the runs at
2 and 3 solver multipliers.

==================================  ==========  ==========  =============  ==========  ==========  =============
Unit                                Logic (2)   All (2)     Area um2 (2)   Flops (2)   Logic (3)   Area um2 (3)
==================================  ==========  ==========  =============  ==========  ==========  =============
Sample input                        898         961         19,562         279         892         19,482
Frame sequencer                     315         319         8,979          148         318         9,005
Covariance update                   13,835      14,098      177,978        1,093       13,762      178,122
Solver                              22,757      24,001      364,301        3,537       29,437      455,160
Reciprocal square root              3,500       3,571       38,890         141         3,581       39,337
Weight port                         1,101       1,117       37,254         664         1,095       37,207
Register port                       82          82          3,594          70          82          3,594
Register file                       642         679         13,944         191         640         13,963
Memory wrappers (8)                 1,072       1,367       29,481         424         1,101       29,688
Reset synchronizers, unit gates     13          13          521            8           13          521
Top level and bank mux              281         471         4,066          0           292         4,078
Total                               44,496      46,679      698,571        6,555       51,213      790,158
==================================  ==========  ==========  =============  ==========  ==========  =============

The bank mux has no cells of its own, since synthesis optimizes across the
unit borders and the mux logic went into its neighbours.

Decision
--------

``SOLVER_MULTS`` stays at 2. Its 44,496 logic cells are the nearer of the two
counts to the planned 32,000, and the third multiplier adds 6,717 cells and
91,000 um2, all in the solver. Both counts lie under the specification's
ceiling of 64,000 cells.

Even at 2 multipliers the design is 39% over the planned 32,000 cells, and its
standard-cell area of 0.70 mm2 before scan is 27% over the plan's 0.55 mm2
after scan. The solver (22,757 cells) and the covariance update (13,835 cells)
make up 82% of it. The floorplan is sized from the netlist, so the die grows
with it.

Flops and clock gating
----------------------

Of 6,555 flops, 6,515 (99.4%) are clocked through one of the 111 clock gates
that the RTL places. The 40 ungated flops are the reset synchronizers, the
register-port handshake and the sequencer's and ports' request flags: 31 on
``clk`` (0.5% of that clock's flops, against the specification's bound of
about 4%) and
9 on ``clk_reg``.

Timing
------

Synthesis times the netlist in two ways. Its own estimate of the layout,
with repair buffers, sizing and the clock tree, meets the 8.695 ns clock with
0.04 ns to spare at 2 multipliers and 0.15 ns at 3. Timed with ideal clocks,
wire loads by fan-out alone and no repair, the netlist at 2 multipliers has a
worst slack of -1.27 ns and a total of -182 ns. The worst endpoints of that
timing, one line for each pair of registers:

==========  ===========================================  ==============================================
Slack (ns)  Start                                        End
==========  ===========================================  ==============================================
-1.269      ``u_rsqrt/u_mult/product[23]``               ``u_rsqrt/u_mult/low_q[30]``
-1.026      ``u_solver/op_q[2]``                         ``u_solver/u_queue/slot_q[1][4]``
-1.015      ``u_update/u_lane0/second_im_q[10]``         ``u_update/u_lane0/part_q[2][22]``
-1.007      ``u_update/u_lane1/second_im_q[9]``          ``u_update/u_lane1/part_q[2][22]``
-0.948      ``u_rsqrt/step_q[3]``                        ``u_rsqrt/u_mult/low_q[32]``
-0.915      ``u_solver/u_lane_im/y[2]``                  ``u_solver/u_lane_im/u_mult/low_q[35]``
-0.871      ``u_solver/u_lane_re/y[15]``                 ``u_solver/u_lane_re/u_mult/high_q[34]``
-0.851      ``u_solver/rsq_x[23]``                       ``u_rsqrt/root_q[14]``
==========  ===========================================  ==============================================

These paths are the first candidates for another pipeline stage. The
reciprocal square root feeds its own product back through a subtraction into
the first stage of its multiplier in one cycle. The solver decodes its
operation register and writes the scale queue in the same cycle. The update
lanes and the solver lanes form 16x8 and 24x12 partial products in one stage
each. The solver's operand register drives the seed table lookup of the
reciprocal square root. At 3 multipliers the worst path is the third lane's
saturating accumulate (-1.20 ns).

Constraints
-----------

The early sign-off run on this netlist passed its sdc, constrained and
exceptions checks in both modes, with 17,197 timed endpoints and 8
exceptions. The resets are timed by their bound alone, with no port budget.

Equivalence
-----------

The netlist at 2 multipliers was proved equal to the RTL by the equivalence check,
in 27 s with 4 threads, with the scan outputs taken off and ``scan_en`` held
at 0. The proof lets an unknown value of the RTL take any value. The solver
has two reads that can pass the end of a word (the pending-scale flags and the
real-ready flags of the scale queue's head), where the RTL gives an unknown
value and synthesis is free. Under the stricter rule, in which the netlist
must agree whatever such a value holds, the check of an earlier netlist ended
without an answer after 402 s.

The check was also run once on a bad input: a copy of this netlist with one
NAND2 of the weight port's write pointer logic turned into a NOR2. It ended
without a proof (exit 2, after 784 s), so the target fails on it as it must.
It found no trace of the difference either, so a fault of this kind is
reported as an open result, not as a counterexample.

Power estimate
--------------

The design review's finding R9 asks for an idle against full-load estimate.
``make synth-power`` times the netlist at 2 multipliers at the typical corner
(1.2 V, 25 C) with the func constraints, and reports standard-cell power only.

===================================================  ===========  ================
Case                                                 Power (mW)   Share of full
===================================================  ===========  ================
Full load: inputs at 0.1 toggles a cycle, all
gates passing the clock                              32.2         100%
Idle: unit gates shut, other gates passing the
clock, data still                                    4.45         13.8%
Idle: every gate shut, data still                    0.15         0.5%
===================================================  ===========  ================

Setting zero activity on the gated clock nets did not stop them, because the
timer propagates the clock there whatever the activity says. The idle cases
therefore hold the gates' enables at 0 by case analysis, which stops the
clock behind them. With no frames, no register transfers and no weight reads,
every gate enable is low, so the last row is the nearer estimate of idle. The
second row bounds idle from above if the port and register-file gates opened.

These are estimates. The netlist has no clock tree, so neither case counts the
tree's buffers, and the clock net that the port drives (0.24 to 0.30 pF, about
0.05 mW at 115 MHz) is not counted by the timer either. The full-load case
clocks every unit, while a real frame shuts the update lanes during the solve,
so it overstates full load. The three power runs from the testbench's activity
replace these figures.

Not checked
-----------

The solver's cycle count at each multiplier count was not measured in this
run. Hold and the fast corner are not timed by synthesis.
