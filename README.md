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

The picture is the routed layout of release 2.1, which release 2.1.1 keeps
(`make layout_routed_picture`).

## Status

Release 2.1.1 is commit `8b89b41`: release 2.1's layout, unchanged, with
the power report measured again and directed testbench runs for review items
R34 and R35 (doc/release_notes.rst). Its release run, signoff-12, is
`SIGNOFF_RELEASE=1 make signoff` from a clean checkout of that commit:
SIGNOFF PASS at the release bars (31 checks, faults 27 of 27, record 19 of
19), and the project's own checks passed all 12 steps. The power runs now
start every memory word from a seeded pattern and check each run's unknown
nets against the registers that it leaves unknown by design (doc/power.rst);
the partial-load run meets its bound (1.415% of net time unknown against
1.417%) and gives 4.938 mW, 30.4% of full load, and the other power figures
moved by less than 0.01 mW. The DEF, abstract, netlist, SPEF, timing models
and constraints are byte-equal to release 2.1's, and the GDS differs only in
the dates a GDS stream records when it is written (runs/signoff-12). Only
the power report is new for the SoC.

Release 2.1 is commit `585f0f7`. It is a new layout of the revision
2.0 RTL in the same outline, pins and abstract, with the `clk` trunk (the
part of the clock tree ahead of the first-level gates, which toggles in
every cycle) laid out again: 10.1 mm of routed wire and 46 buffers against
19.7 mm and 107 in release 2.0. Idle standard-cell power is 0.775 mW against
1.326 mW, full load 16.248 mW against 17.004 mW, and the average over a
2 ms hop with one solved frame 2.494 mW against 3.068 mW. The port groups'
clock insertion delays stay within 50 ps of release 2.0's at both corners.
Its release run, signoff-11, is `SIGNOFF_RELEASE=1 make signoff` from a
clean checkout of that commit: SIGNOFF PASS at the release bars (31 checks, record 19 of 19), and the project's own checks passed 10 steps of 12; the two that failed, the power runs and the power figures, both fail on the partial-load run below (runs/signoff-11). The release notes in
doc/release_notes.rst give what changed for the SoC, which views to take
again, and what is open.

Release 2.1's own run, signoff-11, measured with the earlier method and
shows the partial-load run failing its earlier bound; runs/power-03 first
measured the 2.1 layout, and release 2.0's rebuilt, by the new method.

The kit's extra DRC rules, which a release run leaves out, passed on the
2.1 layout, whose DEF is that of the release run: no marker (runs/drc-03).

The clock tree stage and its trials are in runs/clock-02, release 2.0's
trunk and its idle power in runs/clock-01. A metal-only ECO trial on a
scratch layout of the 2.1 scripts restored ECO 1's request arming in four
spare cells with no cell added, removed or moved and the base layers
unchanged (runs/eco-trial-02).

Release 2.0 (commit `aea65fa`, run signoff-09) is signed off and with the
SoC until it takes the views of 2.1. It stays buildable from its own commit:
`git checkout aea65fa`, then `SIGNOFF_RELEASE=1 make signoff`. Its extra DRC
rules passed (runs/drc-02), as did a metal-only ECO trial on its scripts
(runs/eco-trial-01).

Release 1.1 (commit `60a45dd`, run signoff-06) is release 1.0's layout with
ECO 1. It stays buildable from its own commit (below), and the SoC holds it
until it takes the views of 2.0. Its only open layout item, the kit's extra
DRC rules, is closed (runs/drc-01).

The RTL was frozen with two solver multipliers, and revision 2.0 is a
change of it for a new layout: 48,701 cells after synthesis (46,346 without
buffers and ties) against a planned 32,000, mostly in the solver's register
file and the update lanes (runs/synth-01, runs/rtl-03).

Open: the slow and fast SPEF
carry one extraction model; the self-test names a failing memory, not its
address; one mutant in the root unit survives that no port shows; the power
figures are typical-corner estimates; the IR figure assumes every TopMetal1
strap fed by the SoC's grid; density was not checked.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| idle standard-cell power, both idle runs (release 2.1) | at most 0.90 mW | 0.775 mW from reset, 0.775 mW after traffic (2.0: 1.326 mW) | signoff-11 own power runs |
| full-load standard-cell power (release 2.1) | at most 17.17 mW | 16.248 mW (2.0: 17.004 mW) | signoff-11 own power runs |
| hop average, one solved frame per 2 ms hop | reported | 2.494 mW (2.0: 3.068 mW) | signoff-11 power figures |
| clock trunk ahead of the first-level gates | reported | 47 nets, 10.1 mm, 46 buffers (2.0: 108, 19.7 mm, 107) | signoff-11 clock report |
| port groups' register insertion delay | within 50 ps of release 2.0's at both corners | sample -29/+1 ps, weight +32/+44 ps, register -2/-1 ps (slow/fast) | signoff-11 clock report |
| synchronizers' stage skew | under 0.1 ns at the fast corner, one leaf net | 0.1 ps at most, each pair on one buffer | signoff-11 clock report |
| core clock, setup at the slow corner with 5% OCV | 8.695 ns, no negative slack | +1.053 ns | signoff-11 |
| hold at both corners | no negative slack | +0.081 ns (fast corner) | signoff-11 |
| scan shift mode, 25 MHz | no negative slack | +26.27 ns setup, +0.081 ns hold | signoff-11 |
| frame cycles (two solver multipliers) | at most 36,000 | 25,556 | testbench workload run, signoff-11 |
| weight latency after a frame's last beat | at most 46,000 cycles | 25,556 | testbench workload run, signoff-11 |
| memory self-test length | about 10,300 cycles (the plan's count) | 10,253 at most (DONE by S+10,247) | testbench, signoff-11, bench-03 |
| static IR drop | at most 3% per rail | 0.051% | signoff-11 |
| idle power against full load | at most 15% | 4.8% from reset, 4.8% after traffic | signoff-11 own power runs |
| partial-load power against full load | at most 45% | 30.4% (4.938 mW), measured with the memories preloaded and its bound met (1.415% of net time unknown, bound 1.417%) | signoff-12 own power runs |
| flops behind clock gates | at least 90% | 99.4% (6,733 of 6,777) | signoff-11 own gated-share count |
| starting utilization over the L | 54% | 54.7% at the floorplan, 58.2% routed (ceiling 60%) | signoff-11 own floorplan check |
| outline (die area, notch included) | at most 3,881,864 um2 | 3,881,863 um2 | signoff-11 |
| pins and abstract | those of release 1.1 | 316 pins and 13 obstruction shapes equal | signoff-11 own hand-off check |
| cells | about 32,000 (ceiling 64,000) | 48,701 after synthesis (46,346 without buffers and ties), 627 spare cells | signoff-11 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | held | signoff-11 routing, floorplan and hand-off checks |
| coverage, mutants | 90%, 85% and 70% | 99.66% lines, 99.43% branches; 90% and 95% by the main bench, which alone counts at the release bars (survivors 5, 12 and 20 caught by the extra bench, 111 by no port) | signoff-11 |
| metal-only ECO trial | no cell added, removed or moved; base layers unchanged | 0, 0 and 0; base layers equal | eco-trial-02 (2.1 scripts), eco-trial-01 (2.0) |

Every row naming signoff-11 was measured again by the release run
signoff-12 of commit `8b89b41` with the same result (its sign-off figures
equal those recorded by signoff-10, and its power runs those of the table);
the full-load figure reads 16.249 mW there, with the memories preloaded.
Figures come from those runs unless another run is named. The power figures count standard cells only, at the typical
corner, against the full load of the same netlist. The memories are timed by
the kit's Liberty views.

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
abstract compared with release 1.1's, the clock report of the routed layout
against release 2.0's figures, and the scan chain and spare cell tables
against the routed layout. Each of the 12 steps keeps its log in
`build/signoff-steps/`. With `SIGNOFF_RECORD=1` it writes the run's figures
to `runs/signoff.csv`, and with `SIGNOFF_RELEASE=1` it judges the block at
the release bars, against its recorded figures.

`make eco ECO_NAME=name ECO_CHANGE=script` makes a change on the routed
layout with the ECO flow, in spare cells where it can (doc/eco.rst).
`make eco-trial` shows the metal-only path on a scratch build; it is not part
of `make signoff` or CI.

`make clock_report CLOCK_DB=layout.odb` reports the `clk` trunk of a layout
(the routed one by default), the stage skew of the six synchronizers, the
clock insertion delay of each port's registers and the memories' clock
arrival, and compares them with release 2.0's figures in `tests/clock/`. It
fails on a synchronizer whose stages are more than 0.1 ns apart at the fast
corner, and lists figures off the release as MISS. `make signoff` runs it
after the hand-off views, with their slow SPEF, so a MISS shows in its output
without failing the step. `make clock_estimate
CLOCK_DB=layout.odb` estimates the idle power of a layout before routing from
its trunk (run clock-01).

`python3 scripts/gds_digest.py FILE...` prints the SHA-256 of a GDS stream
with the dates of its library and structure records set to zero, so that two
writes of one layout compare equal (runs/signoff-12).

Release 1.1 is rebuilt from its own commit: `git checkout 60a45dd`, then
`make final eco1-final` for its layout and `SIGNOFF_RELEASE=1 make signoff`
for its release run.

Other targets: `make bench`, `make synth`, `make place`, `make final`,
`make check_floorplan`, `make check_floorplan_moved`, `make equivalence`,
`make early`, `make cases`, `make formal`, `make scan-sim`, `make xprop`,
`make extra-bench`, `make power-runs`, `make gated-share`,
`make power-figures`, `make power_description`, `make handoff`,
`make scan_chains`, `make spare_cells`, `make clock_description`,
`make clock_idle_split`, `make clock_bad_sync`, `make reference_pins`.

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
| `tests/` | generated cases, the solver's unit testbench, planted faults, counter proofs, scan, four-state, power, clock and extra bench runs, the description of release 1.1's abstract, release 2.0's hand-off reference pins, clock and power figures |
| `constraints/` | the timing constraints of the func and shift modes |
| `flow/` | the layout stages, floorplan to GDS, spare cells, the ECO flow and the metal-only ECO trial |
| `scripts/` | the floorplan check, the clock report, the scan chain and spare cell tables, the base-layer comparison, the GDS digest with its date words masked, and the CI and sign-off runners |
| `signoff/` | the sign-off configuration of the block, that of the ECO trial, and the specification's limits |
| `doc/` | the specification, interface, arithmetic, design review, integration notes, engineering changes, scan chains, spare cells, power report and release notes |
| `runs/` | the table of runs, the record of each, and the recorded sign-off figures |
| `tools/` | everything that names the tools of the flow |
