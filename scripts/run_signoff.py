#!/usr/bin/env python3
"""Sign-off run and the project's own checks"""

import os
import pathlib
import re
import subprocess
import sys
import time

cores = os.environ.get("SIGNOFF_CORES", "8")
options = ["-j", cores]

# Judge at the release bars, or record the figures
# The release bars compare the figures with the recorded ones, so a release
# run records nothing.
if os.environ.get("SIGNOFF_RELEASE") == "1":
    options.append("--release")
elif os.environ.get("SIGNOFF_RECORD") == "1":
    options.append("--record")

# Steps in order: name, command, whether the rest needs it
# The own checks run on the routed netlist.
final_netlist = "build/flow/final.v"
STEPS = [
    ("layout to GDS", ["make", "final"], True),
    ("sign-off command, every check", ["signoff", "run", "signoff/mwf_engine.toml", *options], False),
    ("scan shift through all nine chains", ["make", "scan-sim", f"SCAN_NETLIST={final_netlist}"], False),
    ("four-state reset simulation", ["make", "xprop", f"XPROP_NETLIST={final_netlist}"], False),
    ("power runs: sustained, partial load, idle from reset, idle after traffic, self-test",
     ["sh", "-c", "make -k power-runs POWER_STAGE=routed; make power-summary POWER_STAGE=routed"], False),
    ("flops behind clock gates", ["make", "gated-share", "POWER_STAGE=routed"], False),
    ("power figures of the power report", ["make", "check-power-figures", "POWER_STAGE=routed"], False),
    ("utilization over the L and floorplan targets", ["make", "check_floorplan_final"], False),
    ("hand-off views, abstract against release 1.1", ["make", "handoff"], False),
    ("clock report of the routed layout against release 2.0",
     ["make", "clock_report", "CLOCK_SPEF=build/handoff/mwf_engine_slow.spef"], False),
    ("scan chain table of the specification", ["make", "check_scan_chains"], False),
    ("spare cell table of the integration notes", ["make", "check_spare_cells"], False),
]

log_dir = pathlib.Path("build/signoff-steps")
log_dir.mkdir(parents=True, exist_ok=True)
failed = []
passed = 0
verdicts = []
not_run = []

# Run each step, keep its log
for number, (name, command, needed) in enumerate(STEPS, 1):
    log = log_dir / f"{number:02d}_{command[1]}.log"
    print(f"signoff: step {number} of {len(STEPS)}: {name} ({' '.join(command)})", flush=True)
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    text = log.read_text(errors="replace")
    seconds = time.time() - start
    if command[0] == "signoff":
        lines = [line for line in text.splitlines() if line.startswith("SIGNOFF ")]
        verdict = lines[-1] if lines else "no verdict line"
        verdicts.append((command[2], verdict))
        for line in text.splitlines():
            if re.match(r"(FAIL|ERROR|OPEN)\s", line) or line.startswith("figures:"):
                print(f"signoff:   {line}")
        status = 0 if verdict.startswith("SIGNOFF PASS") else 1

    # Show the clock figures off the release, which pass as listed misses
    if command[1] == "clock_report":
        for line in text.splitlines():
            if line.startswith(("MISS ", "FAIL ", "result ")):
                print(f"signoff:   {line}")
    if status == 0:
        passed += 1
        print(f"signoff:   passed in {seconds:.0f} s", flush=True)
    else:
        failed.append(name)
        print(f"signoff:   FAILED (exit {status}) in {seconds:.0f} s; last lines of {log}:", flush=True)
        for line in text.splitlines()[-15:]:
            print(f"signoff:   | {line}")
        if needed:
            not_run = [later for later, _, _ in STEPS[number:]]
            break

# Close with the verdicts and the count
for config, verdict in verdicts:
    print(f"signoff: verdict of {config}: {verdict}")
if not verdicts:
    print("signoff: verdict: no verdict")
for name in failed:
    print(f"signoff: failed: {name}")
for name in not_run:
    print(f"signoff: not run: {name}")
print(f"{passed} passed, {len(failed)} failed, {len(not_run)} not run")
sys.exit(1 if failed else 0)
