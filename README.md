# MWF weight engine

`mwf_engine` is the binaural multichannel Wiener filter weight engine of a
hearing-aid SoC. Every 2 ms hop it takes 64 frequency bins of four microphone
signals, averages each bin's speech-plus-noise and noise-only covariance with
two complex multiply-accumulate lanes, and solves for one left-ear and one
right-ear weight vector per bin (Cholesky factor, whitening, one warm-started
power step, rank-one speech estimate). The filter-and-sum unit reads the
weights through its own port. It is a flat block on IHP SG13G2 at 115 MHz,
with eight SRAM macros, in an L-shaped outline that leaves the northeast
corner to the audio codec.

![Routed layout](doc/layout.png)

The picture is the routed layout of run signoff-03 (`make layout_routed_picture`).

## Status

The RTL is frozen (see the specification's section on RTL freeze): two solver
multipliers, 47,291 cells after synthesis (44,983 without buffers and ties),
and an outline of 2,724.00 by 1,425.06 um. It was frozen a first time and
signed off at commit `83bf572` (runs/signoff-02). A second review of the plan
then showed four faults (R17 to R20 in the design review), and their fixes
added the `wgt_ready` port (runs/review-02, runs/rtl-02). The revised design
is signed off: the sign-off run of commit `c77e444` (runs/signoff-03) ended
with SIGNOFF PASS, 30 checks passed, and the project's own checks passed on
the same routed layout. The kit's extra DRC rules were left out of that run,
as a release of a block this size leaves them out, and passed in a separate
run of the drc check on the same layout (160 minutes on one core,
runs/signoff-03). The planned size was about
32,000 cells; the design is 48% larger, mostly in the solver's register file
and the update lanes (runs/synth-01).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 8.695 ns, no negative slack | +0.628 ns | signoff-03, `c77e444` |
| hold at both corners | no negative slack | +0.066 ns (fast corner) | signoff-03, `c77e444` |
| setup at placement | WNS no worse than -0.43 ns | +0.292 ns | detailed placement of signoff-03, `c77e444` |
| scan shift mode, 25 MHz | no negative slack | +26.3 ns setup, +0.066 ns hold | signoff-03, `c77e444` |
| frame cycles (two solver multipliers) | at most 36,000 | 25,557 | testbench workload run, signoff-03 |
| weight latency after a frame's last beat | at most 46,000 cycles | 25,557 | testbench workload run, signoff-03 |
| static IR drop | at most 3% per rail | 0.064% | signoff-03, `c77e444` |
| idle power against full load | at most 15% | 6.6% | signoff-03 own power runs, `c77e444` |
| partial-load power against full load | at most 45% | 31.8% | signoff-03 own power runs, `c77e444` |
| flops behind clock gates | at least 90% | 99.4% (6,509 of 6,551) | signoff-03, `c77e444` |
| starting utilization over the L | 54% | 54.0% at the floorplan, 56.9% routed | signoff-03, `c77e444` |
| cells | about 32,000 (ceiling 64,000) | 47,291 (44,983 without buffers and ties) | synth of `c77e444` |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | held | signoff-03 routing, floorplan check |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 90% and 95% | signoff-03, `c77e444` |

The power ratios count standard cells only, at the typical corner, against
the full load of the same netlist. The memories are timed by the kit's
Liberty views.

## Building and testing

The test command is

    make ci

It checks that the committed cases match the model, runs the model's
self-checks, the solver's unit vectors, the proofs of the status counters and
the testbench with coverage and mutants through the sign-off command,
synthesizes, runs the layout flow
through detailed placement with scan stitching, checks the placed design
against the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off check on the placed layout. It ends with a
line `N passed, N failed`.

`make signoff` rebuilds everything from a clean checkout to GDS, runs every
check of the sign-off command, then the project's own checks on the routed
design: the scan shift through all nine chains, the four-state reset
simulation, the four power runs with their ratios, the share of flops behind
clock gates, the power report's figures against the runs, the floorplan check
(utilization over the L), the hand-off views and the scan chain table
against the routed netlist. With `SIGNOFF_RECORD=1` it writes the run's
figures to `runs/signoff.csv`.

Other targets: `make bench`, `make synth`, `make place`, `make final`,
`make check_floorplan`, `make equivalence`, `make early`, `make cases`,
`make formal`, `make scan-sim`, `make xprop`, `make power-runs`,
`make gated-share`, `make power-figures`, `make handoff`,
`make scan_chains`.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off: only its verdict SIGNOFF PASS signs the block off. The
synthesis, layout, simulation and equivalence tools and the steps each runs are
listed in [tools/README.rst](tools/README.rst). OpenROAD and KLayout draw the
pictures and merge the GDS, Verilator runs the testbench inside the sign-off
command, and Python 3 runs the model. The IHP SG13G2 kit is read from
`$PDK_ROOT`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, the solver's unit testbench, planted faults, counter proofs, scan, four-state and power runs |
| `constraints/` | the timing constraints of the func and shift modes |
| `flow/` | the layout stages, floorplan to GDS |
| `scripts/` | the floorplan check and the CI and sign-off runners |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | the specification, interface, arithmetic, design review, integration notes, scan chains, power report and release notes |
| `runs/` | the table of runs, the record of each, and the recorded sign-off figures |
| `tools/` | everything that names the tools of the flow |
