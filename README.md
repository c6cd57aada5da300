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

The picture is the routed layout of run signoff-04 (`make layout_routed_picture`).

## Status

Release 1.0 is commit `c4cf1c5`. Its release run, signoff-04, is
`make signoff` from a clean checkout of that commit: SIGNOFF PASS with 30
checks passed, and the project's own checks and `make handoff` passed on the
same layout (runs/signoff-04). The kit's extra DRC rules, left out of that
run as a release of a block this size leaves them out, passed in a separate
drc run on the same layout. The release notes in doc/release_notes.rst list
what is delivered, what is checked and what is open.

The RTL is frozen (see the specification's section on RTL freeze): two solver
multipliers, 47,291 cells after synthesis (44,983 without buffers and ties),
and an outline of 2,724.00 by 1,425.06 um, which the locked limits hold as a
die area goal. The planned size was about 32,000 cells; the design is 48%
larger, mostly in the solver's register file and the update lanes
(runs/synth-01).

Open in this release: the slow and fast SPEF carry one extraction model;
the memories have no test; two mutants survive that no port shows, and two
clock-gate mutants are caught only by an extra bench that does not count at
a release; the power figures are typical-corner estimates; the IR figure
assumes every TopMetal1 strap fed by the SoC's grid; density was not
checked.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 8.695 ns, no negative slack | +0.628 ns | signoff-04 |
| hold at both corners | no negative slack | +0.066 ns (fast corner) | signoff-04 |
| setup at placement | WNS no worse than -0.43 ns | +0.292 ns | detailed placement of signoff-04 |
| scan shift mode, 25 MHz | no negative slack | +26.3 ns setup, +0.066 ns hold | signoff-04 |
| frame cycles (two solver multipliers) | at most 36,000 | 25,557 | testbench workload run, signoff-04 |
| weight latency after a frame's last beat | at most 46,000 cycles | 25,557 | testbench workload run, signoff-04 |
| static IR drop | at most 3% per rail | 0.064% | signoff-04 |
| idle power against full load | at most 15% | 6.6% from reset, 6.6% after traffic | signoff-04 own power runs |
| partial-load power against full load | at most 45% | 31.8% | signoff-04 own power runs |
| flops behind clock gates | at least 90% | 99.4% (6,509 of 6,551) | signoff-04 |
| starting utilization over the L | 54% | 54.0% at the floorplan, 56.9% routed | signoff-04 |
| outline (die area, notch included) | at most 3,881,864 um2 | 3,881,863 um2 | signoff-04 |
| cells | about 32,000 (ceiling 64,000) | 47,291 (44,983 without buffers and ties) | signoff-04 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | held | signoff-04 routing, floorplan and hand-off checks |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 96.7% and 95% (90% and 95% by the main bench) | signoff-04 |

All figures come from the release run signoff-04 of commit `c4cf1c5`.
The power ratios count standard cells only, at the typical corner, against
the full load of the same netlist. The memories are timed by the kit's
Liberty views.

## Building and testing

The test command is

    make ci

It checks that the committed cases match the model, runs the model's
self-checks, the solver's unit vectors, the proofs of the status counters,
the release 1.0 testbench, and the patched copy of ECO 1 with its counter
proofs and its testbench with coverage and mutants through the sign-off
command, synthesizes, runs the layout flow
through detailed placement with scan stitching, checks the placed design
against the floorplan and scan targets, proves the placed netlist equal to the
RTL, and runs the early sign-off check on the placed layout. It ends with a
line `N passed, N failed`.

`make signoff` rebuilds release 1.0's layout from a clean checkout to GDS and
runs every check of the sign-off command on it, then builds ECO 1 on that
layout (doc/eco.rst) and runs the command on the ECO's configuration, and
then the project's own checks on the ECO's layout: the scan shift through all
nine chains, the four-state reset simulation, the four power runs with their
ratios, the share of flops behind clock gates, the power report's figures
against the runs, the floorplan check (utilization over the L), the hand-off
views with the abstract compared with release 1.0's, and the scan chain
table against the routed netlist. With `SIGNOFF_RECORD=1` it writes the
run's figures to `runs/signoff.csv`, and with `SIGNOFF_RELEASE=1` it judges
the ECO at the release bars, against its recorded figures.

Other targets: `make bench`, `make synth`, `make place`, `make final`,
`make eco1-sources`, `make eco1-synth`, `make eco1-final`, `make eco1-bench`,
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
| `flow/` | the layout stages, floorplan to GDS, and the stages of ECO 1 |
| `scripts/` | the floorplan check and the CI and sign-off runners |
| `eco/` | the RTL and test patches of ECO 1 and the make rules of the patched copy |
| `signoff/` | the sign-off configurations of release 1.0 and ECO 1 and the specification's limits |
| `doc/` | the specification, interface, arithmetic, design review, integration notes, scan chains, power report and release notes |
| `runs/` | the table of runs, the record of each, and the recorded sign-off figures |
| `tools/` | everything that names the tools of the flow |
