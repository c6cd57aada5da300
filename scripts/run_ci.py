#!/usr/bin/env python3
"""Continuous integration steps"""

import pathlib
import subprocess
import sys
import time

# Steps in order: name, make target and variables
STEPS = [
    ("cases are current", ["check-cases"]),
    ("model self-checks", ["model-test"]),
    ("root seed table", ["seed-check"]),
    ("solver unit vectors", ["solver-unit"]),
    ("status counter proofs", ["formal"]),
    ("testbench, coverage and mutants", ["bench-ci"]),
    ("synthesis to detailed placement", ["place"]),
    ("floorplan and scan targets", ["check_floorplan"]),
    ("placed netlist equals the RTL", ["equivalence", "EQ_NETLIST=build/scan/mwf_engine_placed.v"]),
    ("early sign-off on the placed layout", ["early"]),
]

log_dir = pathlib.Path("build/ci")
log_dir.mkdir(parents=True, exist_ok=True)
passed = 0
failed = []

# Run each step, keep its log
for number, (name, arguments) in enumerate(STEPS, 1):
    log = log_dir / f"{number:02d}_{arguments[0]}.log"
    print(f"ci: step {number} of {len(STEPS)}: {name} (make {' '.join(arguments)})", flush=True)
    start = time.time()
    with open(log, "w") as out:
        if arguments[0] == "equivalence":
            prepare = subprocess.run(["make", "build/scan/mwf_engine_placed.v"], stdout=out, stderr=subprocess.STDOUT)
            status = prepare.returncode or subprocess.run(["make", *arguments], stdout=out, stderr=subprocess.STDOUT).returncode
        else:
            status = subprocess.run(["make", *arguments], stdout=out, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    if status == 0:
        passed += 1
        print(f"ci:   passed in {seconds:.0f} s", flush=True)
    else:
        failed.append(name)
        print(f"ci:   FAILED (exit {status}) in {seconds:.0f} s; last lines of {log}:", flush=True)
        for line in log.read_text(errors="replace").splitlines()[-25:]:
            print(f"ci:   | {line}")

# Close with the count
for name in failed:
    print(f"ci: failed: {name}")
print(f"{passed} passed, {len(failed)} failed")
sys.exit(1 if failed else 0)
