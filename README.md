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

The picture is the routed layout of ECO 1 in run signoff-06 (`make eco1-picture`).

## Status

Release 1.1 is commit `60a45dd`. It is release 1.0's routed layout with
ECO 1 (doc/eco.rst), which fixes three faults of release 1.0 that the
testbench had not caught: a frame launched from the wrong buffer, a
register write that survived a short core reset, and a frame start taken at
a buffer's release that went to the released buffer. Its release run,
signoff-06, is `SIGNOFF_RELEASE=1 make signoff` from a clean checkout of that
commit: SIGNOFF PASS for release 1.0 (31 checks) and SIGNOFF PASS for
ECO 1 at the release bars (32 checks), and the project's own checks and
`make handoff` passed on the ECO's layout, 13 steps of 13 (runs/signoff-06). The release notes in
doc/release_notes.rst give the faults, who can meet them, what the SoC must
take again, and what is open.

ECO 1 adds ten cells (two of them scan registers), removes none and reroutes
26 nets. The ports, pins, outline and placement of release 1.0 are
unchanged, its clock tree gains only the two new registers as sinks, and the
abstract is the same. The kit's extra DRC rules, which
passed on release 1.0's layout in a separate run, were not run on the ECO's
layout.

The RTL of release 1.0 is frozen (see the specification's section on RTL
freeze): two solver multipliers, 47,291 cells after synthesis (44,983
without buffers and ties), and an outline of 2,724.00 by 1,425.06 um, which
the locked limits hold as a die area goal. The planned size was about
32,000 cells; the design is 48% larger, mostly in the solver's register file
and the update lanes (runs/synth-01).

Open in this release: the kit's extra DRC rules on the ECO's layout; the
slow and fast SPEF carry one extraction model; the memories have no test;
two mutants survive that no port shows, and two clock-gate mutants are
caught only by an extra bench that does not count at a release; the power
figures are typical-corner estimates; the IR figure assumes every TopMetal1
strap fed by the SoC's grid; density was not checked.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner with 5% OCV | 8.695 ns, no negative slack | +0.628 ns | signoff-06 |
| hold at both corners | no negative slack | +0.066 ns (fast corner) | signoff-06 |
| setup at placement | WNS no worse than -0.43 ns | +0.292 ns | detailed placement of release 1.0, signoff-04 |
| scan shift mode, 25 MHz | no negative slack | +25.97 ns setup, +0.066 ns hold | signoff-06 |
| frame cycles (two solver multipliers) | at most 36,000 | 25,556 | testbench workload run, signoff-06 |
| weight latency after a frame's last beat | at most 46,000 cycles | 25,556 | testbench workload run, signoff-06 |
| static IR drop | at most 3% per rail | 0.064% | signoff-06 |
| idle power against full load | at most 15% | 6.7% from reset, 6.7% after traffic | signoff-06 own power runs |
| partial-load power against full load | at most 45% | 31.8% | signoff-06 own power runs |
| flops behind clock gates | at least 90% | 99.3% (6,509 of 6,553) | signoff-06 |
| starting utilization over the L | 54% | 54.0% at the floorplan, 56.9% routed | signoff-06 |
| outline (die area, notch included) | at most 3,881,864 um2 | 3,881,863 um2 | signoff-06 |
| cells | about 32,000 (ceiling 64,000) | 47,291 (44,983 without buffers and ties) in release 1.0, and 10 added by ECO 1 | signoff-04, signoff-06 |
| ECO 1 cells added, removed and nets rerouted | at most 10, 0 and 30 (the ECO's own goals) | 10, 0 and 26 | signoff-06 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | held | signoff-06 routing, floorplan and hand-off checks |
| coverage, mutants | 90%, 85% and 70% | 100% lines and branches; 96.7% and 95% (90% and 95% by the main bench) | signoff-06 |

All figures come from the release run signoff-06 of commit `60a45dd`, on
ECO 1's layout, unless the row names release 1.0.
The power ratios count standard cells only, at the typical corner, against
the full load of the same netlist. The memories are timed by the kit's
Liberty views.

## Building and testing

The test command is

    make ci

It checks that the committed cases match the model, runs the model's
self-checks, the solver's unit vectors, the proofs of the status counters,
the testbench with coverage and mutants through the sign-off command,
synthesizes, runs the layout flow through detailed placement with spare
cells and scan stitching, checks the placed design against the floorplan and
scan targets, proves the placed netlist equal to the RTL, and runs the early
sign-off check on the placed layout. It ends with a line `N passed, N failed`.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs every
check of the sign-off command on it, and then the project's own checks on
the routed netlist: the scan shift through all nine chains, the four-state
reset simulation, the five power runs with their ratios, the share of flops
behind clock gates, the power report's figures against the runs, the
floorplan check (utilization over the L), the hand-off views with the
abstract compared with release 1.1's, and the scan chain and spare cell
tables against the routed layout. With `SIGNOFF_RECORD=1` it writes the
run's figures to `runs/signoff.csv`, and with `SIGNOFF_RELEASE=1` it judges
the block at the release bars, against its recorded figures.

`make eco ECO_NAME=name ECO_CHANGE=script` makes a change on the routed
layout with the ECO flow, in spare cells where it can (doc/eco.rst).
`make eco-trial` shows the metal-only path on a scratch build; it is not part
of `make signoff` or CI.

Release 1.1 is rebuilt from its own commit: `git checkout 60a45dd`, then
`make final eco1-final` for its layout and `SIGNOFF_RELEASE=1 make signoff`
for its release run.

Other targets: `make bench`, `make synth`, `make place`, `make final`,
`make check_floorplan`, `make equivalence`, `make early`, `make cases`,
`make formal`, `make scan-sim`, `make xprop`, `make extra-bench`,
`make power-runs`, `make gated-share`, `make power-figures`, `make handoff`,
`make scan_chains`, `make spare_cells`.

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
| `tests/` | generated cases, the solver's unit testbench, planted faults, counter proofs, scan, four-state, power and extra bench runs, the description of release 1.1's abstract |
| `constraints/` | the timing constraints of the func and shift modes |
| `flow/` | the layout stages, floorplan to GDS, spare cells, the ECO flow and the metal-only ECO trial |
| `scripts/` | the floorplan check, the scan chain and spare cell tables, the base-layer comparison, and the CI and sign-off runners |
| `signoff/` | the sign-off configuration of the block, that of the ECO trial, and the specification's limits |
| `doc/` | the specification, interface, arithmetic, design review, integration notes, engineering changes, scan chains, spare cells, power report and release notes |
| `runs/` | the table of runs, the record of each, and the recorded sign-off figures |
| `tools/` | everything that names the tools of the flow |
