Runs
====

One row for each run that decided something. Slack figures are at the slow
corner (1.08 V, 125 C) with 5% derates and the specification's uncertainty;
before the clock tree the clocks are ideal. Hold is timed from the clock tree
on. A dash means the stage did not produce the figure. The record of each run
is the file of its name in this folder.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area
     - result
   * - synth-01
     - synthesis
     - -1.27 (wire load by fan-out, no repair)
     - -182
     - -
     - -
     - -
     - 0.699 mm2 cells, 46,679 cells
     - SOLVER_MULTS = 2 chosen (44,496 logic cells against 51,213 at 3)
   * - place-01
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
     - grid channels unrepaired under 2 um Metal5 straps; straps moved between rails
   * - place-02
     - power grid
     - -
     - -
     - -
     - -
     - -
     - -
     - turned weight bank cut off from the grid; TopMetal1 aligned to its VDD! band
   * - place-03
     - scan stitching
     - -
     - -
     - -
     - -
     - -
     - -
     - tie behind scan_out rebuffered by placement; held during global placement
   * - place-04
     - detailed placement
     - -0.469, then +0.507 to +0.978 over six draws
     - -2.770, then 0
     - -
     - 0.10
     - -
     - about 0.86 mm2 cells
     - nets detouring round the memories; 80% slew margin and a density cap over the north-west region
   * - place-05
     - detailed placement
     - +0.926
     - 0
     - -
     - 0.0997
     - -
     - 0.861 mm2 cells, 56.1% of the L
     - first placement of the synthesized netlist; the layout picture
   * - place-06
     - floorplan check
     - -
     - -
     - -
     - -
     - -
     - -
     - the check fails on a deliberately bad DEF (12 items)
   * - place-07
     - detailed placement
     - -2.981 (+0.642 functional)
     - -18.167
     - -
     - 0.0996
     - -
     - 0.860 mm2 cells, 56.1% of the L
     - scan inputs' conditional SCD setup timed in func mode; setup dropped from scan_in in func mode
   * - route-01
     - clock tree (copy of the place-07 database)
     - -
     - -
     - -
     - -
     - -
     - -
     - no cluster span limit (1,259 tree buffers against 2,600 at 60 um); memory clocks led over buffer chains from a tap chosen by arrival and distance
   * - route-02
     - GDS; sign-off slack, electrical, clocks
     - +1.332
     - 0
     - +0.048
     - 0 (80 edges over the reduced capacity, all with free tracks)
     - 0 router
     - 0.889 mm2 cells
     - port_buffers failed on 36 ports; a buffer on every port that meets logic
   * - route-03
     - GDS; sign-off of ten groups including drc with the extra rules and lvs
     - +0.955
     - 0
     - +0.056
     - 0 (81 edges over the reduced capacity, all with free tracks)
     - 0 router, 0 deck
     - 0.894 mm2 cells, 47.9% of the core box
     - all pass; 495 hold cells, 198 ahead of memory inputs (finding R10)
   * - route-04
     - GDS on the frozen outline, flow timing only
     - +0.901
     - 0
     - +0.104
     - 0 (161 edges over the reduced capacity, all with free tracks)
     - 0 router
     - -
     - no change needed on the frozen outline
   * - power-01
     - gate-level power runs on the routed netlist of 8f73817
     - -
     - -
     - -
     - -
     - -
     - -
     - idle 7.0% and partial load 32.0% of 17.22 mW full-load standard-cell power (typical corner); 99.4% of flops behind clock gates
   * - rtl-01
     - RTL changes before freeze
     - -
     - -
     - -
     - -
     - -
     - -
     - solver intermediate formats, frame order with both buffers full, core-side clear of the register port (R14)
   * - signoff-01
     - GDS; every sign-off check, extra DRC rules included; own checks
     - +1.322
     - 0
     - +0.057
     - 0
     - 0
     - 0.891 mm2 cells, 56.8% over the L
     - 28 checks pass; record waits for runs/signoff.csv; idle 7.1%, partial 32.1%, 99.4% gated
   * - signoff-02
     - GDS on the frozen outline; every sign-off check; own checks
     - +1.322
     - 0
     - +0.057
     - 0
     - 0
     - 0.891 mm2 cells
     - SIGNOFF PASS, 30 checks; figures recorded in runs/signoff.csv
   * - review-02
     - testbench on the frozen RTL with the second review's checks
     - -
     - -
     - -
     - -
     - -
     - -
     - R17 to R20 each shown failing: reg_ack off the clk_reg edge, mixed group reads, zero weights kept from an unusable covariance, reads lost after rst_n
   * - rtl-02
     - RTL revised for R17 to R20; GDS and sign-off of the layout groups
     - +0.628
     - 0
     - +0.066
     - 5 gcell edges over their free tracks, routed clean
     - 0 router
     - 47,291 cells synthesized
     - synchronizer stages split by global placement, held together since; layout groups pass
   * - signoff-03
     - GDS on the frozen outline; every sign-off check; own checks
     - +0.628
     - 0
     - +0.066
     - 5 gcell edges over their free tracks, routed clean
     - 0
     - 0.891 mm2 cells, 56.9% over the L
     - SIGNOFF PASS, 30 checks; idle 6.6%, partial 31.8%, 99.4% gated; figures recorded in runs/signoff.csv
   * - cases-01
     - model cases only
     - -
     - -
     - -
     - -
     - -
     - -
     - settled case added: 0 of 3,072 weight components saturate, loaded Rnn condition at most 21.4; bounds fail on workload (8.73%, 3,110)
   * - handoff-01
     - hand-off views of the signoff-03 layout
     - -
     - -
     - -
     - -
     - -
     - -
     - abstract as the L with OVERLAP and no TopMetal2; func and shift models at both corners; old abstract fails 16 check items
   * - power-02
     - power runs on the routed netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - idle after traffic 6.6% as idle from reset; unknown share bounded per run (0.12%, 1.67%, 61.15%, 0.33%)
   * - bench-01
     - testbench, coverage and mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - gate monitor bound to the gate cell kills survivors 5 and 18 (29 of 30, 19 of 20); counter proof; saturations and merged update run
   * - signoff-04
     - release 1.0: GDS on the frozen outline; every sign-off check; own checks; hand-off
     - +0.628
     - 0
     - +0.066
     - 5 gcell edges over their free tracks, routed clean
     - 0; extra rules 0 in a separate run
     - 0.891 mm2 cells, 56.9% over the L
     - SIGNOFF PASS, 30 checks; 10 of 10 own steps; idle 6.6% and 6.6%, partial 31.8%, 99.4% gated
   * - bench-02
     - testbench with three new tests, on release 1.0 RTL and patched
     - -
     - -
     - -
     - -
     - -
     - -
     - each new test fails on release 1.0 (STATUS 0x19, FORGET 0x77, STATUS 0x0B) and passes patched; 16 of 16, coverage 100%, mutants 29 of 30 and 19 of 20
   * - eco1-01
     - ECO 1 on the release 1.0 layout, to GDS
     - +0.782 (layout tool)
     - 0
     - +0.067 (layout tool)
     - -
     - 0
     - 10 cells added, none removed
     - nets rerouted 32, then 26 with the new cells kept clear of other nets' Metal2; chains balanced; repair changed nothing
   * - signoff-05
     - release 1.0 and ECO 1 to GDS; sign-off of release 1.0; own checks on the ECO
     - +0.628 (release 1.0)
     - 0
     - +0.066 (release 1.0)
     - -
     - 0 (release 1.0)
     - 0.891 mm2 cells (release 1.0)
     - release 1.0 SIGNOFF PASS again; ECO 1 SIGNOFF ERROR (--record with --release); 12 of 13 steps, every own check on the ECO passed
   * - signoff-06
     - release 1.1: release 1.0 and ECO 1 to GDS; both signed off; own checks on the ECO
     - +0.628
     - 0
     - +0.066
     - -
     - 0
     - 0.892 mm2 cells, 56.9% over the L
     - release 1.0 SIGNOFF PASS, 31 checks; ECO 1 SIGNOFF PASS at the release bars, 32 checks; 13 of 13 steps; 10 cells added, 26 nets rerouted
   * - drc-01
     - release 1.1 rebuilt from its commit; drc check with the kit's extra rules
     - -
     - -
     - -
     - -
     - 0
     - -
     - 862 rules, no marker, 10,412 s; closes the open item of release 1.1
   * - rtl-03
     - revision 2.0 RTL: ECO 1 in the source, memory self-test; synthesis
     - -1.458 (synthesis estimate)
     - -
     - -
     - -
     - -
     - 48,786 cells (1,353 added by the self-test)
     - existing bench runs pass but regs, whose unused-address sweep started at the new MEMTEST
   * - place-08
     - revision 2.0 to GDS, three floorplans
     - +1.717, +1.184 (layout tool)
     - 0
     - +0.071, +0.059 (layout tool)
     - 653, then 499 (incremental, after repair)
     - 70 (trial), then 0
     - 0.931 mm2 cells, 58.1% over the L
     - spare groups kept 40 um from memories and notch; eigenvector channel 110 um; controller region and compare placement
   * - bench-03
     - testbench of the self-test, on the 2.0 RTL
     - -
     - -
     - -
     - -
     - -
     - -
     - 16 of 16; memtest_cycles 10,253; coverage 100% and 99.86%; mutants 30 of 30 and 19 of 20; five planted faults caught
   * - signoff-07
     - revision 2.0 to GDS, sign-off and own checks, record attempt
     - +0.987
     - 0
     - +0.074
     - -
     - 0
     - 0.942 mm2 cells, 58.4% over the L
     - SIGNOFF FAIL (faults 20 of 25, five stale patches); partial-load unknown share 2.03%; 308 of 316 pins moved from release 1.1's
   * - eco-trial-01
     - metal-only ECO on a scratch 2.0 layout without fix B
     - +1.414
     - 0
     - +0.057
     - -
     - 0
     - 0 cells added, removed or moved
     - four spare cells of group 3 take the fix; 11 nets rerouted; frozen (base layers, placement) pass; equal to the 2.0 RTL
   * - signoff-08
     - revision 2.0 with the released pins, to GDS; every sign-off check, recorded
     - +1.074
     - 0
     - +0.053
     - -
     - 0
     - 0.941 mm2 cells, 58.4% over the L
     - SIGNOFF PASS, 30 checks; figures recorded in signoff.csv; own checks on the same layout pass
   * - signoff-09
     - release 2.0: clean checkout of aea65fa to GDS, every check at the release bars, own checks
     - +1.074
     - 0
     - +0.053
     - -
     - 0
     - 0.941 mm2 cells, 58.4% over the L
     - SIGNOFF PASS at the release bars, 31 checks (record 19 of 19); 11 of 11 steps
   * - drc-02
     - release 2.0 layout (DEF of signoff-09); drc check with the kit's extra rules
     - -
     - -
     - -
     - -
     - 0
     - -
     - 862 rules, no marker, 11,060 s
   * - place-09
     - floorplan check of the release 2.0 placed and routed DEFs, read data registers added
     - -
     - -
     - -
     - -
     - -
     - -
     - read data registers up to 344 um from the pin edge (``u_eig_bank``), four memories over 120 um; fails on a copy with one register moved
   * - clock-01
     - release 2.0 layout (signoff-09); clk trunk, idle after traffic split over it, clock report and idle estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - trunk buffers 1.151 of 1.326 mW idle, 71 of 107 padding (0.375 mW); synchronizer stage skew 0.4 ps at most; estimate 1.340 mW routed, 1.337 mW at the clock tree stage
   * - clock-02
     - release 2.1 clock tree stage: trials A to F, four routed layouts and their power runs
     - +1.053 (F, sign-off slack check)
     - 0
     - +0.081 (F)
     - -
     - 0
     - 0.933 mm2 cells, 58.2% over the L
     - trunk 10.1 mm, 46 buffers (2.0: 19.7 mm, 107); idle 0.775 mW; port groups within 45 ps; partial-load run 2.022% to 2.101% unknown against its 2.0% bound in every layout
   * - eco-trial-02
     - metal-only ECO on a scratch layout of the 2.1 scripts without fix B
     - +0.905
     - 0
     - +0.029
     - -
     - 0
     - 0 cells added, removed or moved
     - first run stopped (ECO flow saw no ``clk`` leaf behind the delay cells); then four spare cells of group 3, 11 nets rerouted, frozen and base layers pass
   * - signoff-10
     - release 2.1 layout (2dbda87); every sign-off check, recorded
     - +1.053
     - 0
     - +0.081
     - -
     - 0
     - 0.933 mm2 cells, 58.2% over the L
     - SIGNOFF PASS, 30 checks; figures recorded in signoff.csv; 19.11 mW on the command's workload
   * - signoff-11
     - release 2.1: clean checkout of 585f0f7 to GDS, every check at the release bars, own checks
     - +1.053
     - 0
     - +0.081
     - -
     - 0
     - 0.933 mm2 cells, 58.2% over the L
     - SIGNOFF PASS at the release bars, 31 checks (record 19 of 19); 10 of 12 steps, the power runs and power figures failing on the partial-load run's unknown share (2.026%, open)
   * - drc-03
     - release 2.1 layout (DEF of signoff-11); drc check with the kit's extra rules
     - -
     - -
     - -
     - -
     - 0
     - -
     - no marker in 272 rule categories, 10,512 s
   * - power-03
     - power runs with the memories preloaded and unknown nets checked by group, on the 2.1 layout and on 2.0's rebuilt from aea65fa
     - -
     - -
     - -
     - -
     - -
     - -
     - every run within its groups' bound; 2.1 partial load 1.415% unknown (bound 1.417%), 4.938 mW, 30.4%; 2.0 partial 32.6%; a harness copy with one memory left undefined failed
   * - signoff-12
     - release 2.1.1: clean checkout of 8b89b41 to GDS, every check at the release bars, own checks
     - +1.053
     - 0
     - +0.081
     - -
     - 0
     - 0.933 mm2 cells, 58.2% over the L
     - SIGNOFF PASS at the release bars, 31 checks (faults 27 of 27, record 19 of 19); 12 of 12 steps; partial load 30.4% of full load with its bound met; DEF and views equal to release 2.1's (GDS but for its dates)
   * - review-03
     - bench runs with a monitor of edges, on the RTL of afd7786
     - -
     - -
     - -
     - -
     - -
     - -
     - seven document statements checked before they were written, none failing; workload frame 25,556 cycles at two multipliers, 23,508 at three
