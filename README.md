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

![Placed layout](doc/layout_placed.png)

The picture is the placed layout of run place-05 (`make layout_picture`).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at the slow corner, placed | 8.695 ns, WNS no worse than -0.43 ns | +0.642 ns on functional paths | place-07, `fab0f47` |
| frame cycles (two solver multipliers) | at most 36,000 | 25,554 | testbench +test=workload, `eeb35ef` |
| weight latency after a frame's last beat | at most 46,000 cycles | 25,554 | testbench +test=workload, `eeb35ef` |
| solver cycles a bin | at most 520 | 386 | solver unit vectors, `28e01d4` |
| cells | about 32,000 (ceiling 64,000) | 44,496 logic cells, 46,679 in all | synth-01, `30209e2` |
| flops behind clock gates | at least 90% | 99.4% (synthesized netlist) | synth-01, `30209e2` |
| utilization over the L at placement | 54% starting | 56.1% | place-07, `fab0f47` |
| idle power against full load | at most 15% | not measured yet (estimate 0.5% to 13.8%) | synth-01 estimate |
| partial-load power against full load | at most 45% | not measured yet | |
| setup and hold at both corners, routed | no negative slack | not run yet | |
| static IR drop | 3% per rail | not run yet | |

The block is not signed off. What is open stands in `signoff/pending`.

## Building and testing

The test command is

    make ci

It checks that the committed cases match the model, runs the model's
self-checks, the solver's unit vectors and the testbench with its mutants
through the sign-off command, synthesizes, runs the layout flow through
detailed placement with scan stitching, checks the placed design against the
floorplan and scan targets, proves the placed netlist equal to the RTL, and
runs the early sign-off check on the placed layout. It ends with a line
`N passed, N failed`.

Other targets: `make bench` (testbench only), `make synth`, `make place`,
`make check_floorplan`, `make eqcheck`, `make early`, `make cases`,
`make scan-sim`, `make xprop`.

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
| `tests/` | generated cases, the solver's unit testbench, scan and four-state simulations |
| `constraints/` | the timing constraints of the func and shift modes |
| `flow/` | the layout stages, floorplan to placement |
| `scripts/` | the floorplan check and other project scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, interface, arithmetic, design review and integration notes |
| `runs/` | the table of runs and the record of each |
| `tools/` | everything that names the tools of the flow |
