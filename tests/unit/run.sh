#!/bin/sh
# Build and run the solver unit testbench for both multiplier counts
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/solver_unit}
mults=${SOLVER_MULTS_LIST:-"2 3"}

sources="$root/tests/unit/mwf_solver_tb.sv
$root/tests/unit/mwf_clock_gate.sv
$root/rtl/mwf_solver_mult.sv
$root/rtl/mwf_sat_acc.sv
$root/rtl/mwf_solver_round.sv
$root/rtl/mwf_solver_lane.sv
$root/rtl/mwf_solver_regfile.sv
$root/rtl/mwf_solver_queue.sv
$root/rtl/mwf_solver.sv
$root/rtl/mwf_rsqrt.sv"

status=0
for mults in $mults; do
    dir="$build/mults$mults"
    echo "== building the solver testbench with SOLVER_MULTS=$mults in $dir"
    mkdir -p "$dir"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 3 \
        --top-module mwf_solver_tb -GSOLVER_MULTS="$mults" \
        --Mdir "$dir" -o mwf_solver_tb $sources > "$dir/build.log" 2>&1 || {
        echo "build failed, see $dir/build.log"
        exit 1
    }
    echo "== running the solver testbench with SOLVER_MULTS=$mults"
    (cd "$root" && "$dir/mwf_solver_tb" +cases="$root/tests/cases" "$@") || status=1
done
exit $status
