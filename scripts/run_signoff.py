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
if os.environ.get("SIGNOFF_RECORD") == "1":
    options.append("--record")

# Judge the ECO at the release bars on request
# The release bars compare the figures with the recorded ones, so such a run
# records nothing for the ECO.
eco_options = list(options)
if os.environ.get("SIGNOFF_RELEASE") == "1":
    eco_options = ["-j", cores, "--release"]

# Steps in order: name, command, whether the rest needs it
# Release 1.0 is built and judged first, then ECO 1 on its layout. The own
# checks run on the ECO's layout, with the patched RTL and bench.
STEPS = [
    ("release 1.0 layout to GDS", ["make", "final"], True),
    ("sign-off command on release 1.0, every check", ["signoff", "run", "signoff/mwf_engine.toml", *options], False),
    ("ECO 1 sources, patched, and their synthesis", ["make", "eco1-synth"], True),
    ("ECO 1 layout to GDS", ["make", "eco1-final"], True),
    ("sign-off command on ECO 1, every check", ["signoff", "run", "signoff/mwf_engine_eco1.toml", *eco_options], False),
    ("ECO 1 scan shift through all nine chains", ["make", "eco1-scan-sim"], False),
    ("ECO 1 four-state reset simulation", ["make", "eco1-xprop"], False),
    ("ECO 1 power runs: sustained, partial load, idle from reset, idle after traffic",
     ["make", "eco1-power-runs"], False),
    ("ECO 1 flops behind clock gates", ["make", "eco1-gated-share"], False),
    ("ECO 1 power figures of the power report", ["make", "eco1-check-power-figures"], False),
    ("ECO 1 utilization over the L and floorplan targets", ["make", "eco1-check-floorplan"], False),
    ("hand-off views of ECO 1, abstract against release 1.0", ["make", "handoff"], False),
    ("ECO 1 scan chain table of the specification", ["make", "check_scan_chains"], False),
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
