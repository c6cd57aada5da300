#!/usr/bin/env python3
# Power ratios against full load

import json
import os
import sys

RUNS = ("workload", "partial", "idle", "idle_after", "memtest")
GROUPS = ("Sequential", "Combinational", "Clock")
KINDS = ("internal", "switching", "leakage", "total")
TARGETS = {"idle": 15.0, "idle_after": 15.0, "partial": 45.0}
LIMITS_MW = {"workload": 17.17, "idle": 0.90, "idle_after": 0.90}
LABELS = {"workload": "Sustained", "partial": "Partial load", "idle": "Idle from reset",
          "idle_after": "Idle after traffic", "memtest": "Memory self-test"}


def fail(message):
    print(f"power ratios: FAIL {message}")
    sys.exit(1)


# Read one run's result and check its sections
def read_result(folder, run, missing):
    path = f"{folder}/{run}.power.json"
    if run != "workload" and not os.path.exists(path):
        missing.append(run)
        return None
    try:
        with open(path) as handle:
            result = json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not readable: {error}")
    for key in ("run", "stage", "netlist", "netlist_sha256", "duration_ns", "window_cycles", "unknown_pct", "mw"):
        if key not in result:
            fail(f"{path} has no {key}")
    if result["run"] != run:
        fail(f"{path} holds run {result['run']}")
    for group in GROUPS + ("Macro", "Cells"):
        for kind in KINDS:
            if not isinstance(result["mw"].get(group, {}).get(kind), (int, float)):
                fail(f"{path} has no {kind} figure of {group}")
    return result


def main(argv):
    if len(argv) != 3:
        print("usage: power_ratios.py FOLDER SUMMARY")
        sys.exit(2)
    folder, summary = argv[1], argv[2]
    missing = []
    results = {run: read_result(folder, run, missing) for run in RUNS}
    results = {run: result for run, result in results.items() if result is not None}

    # Check that the runs share one netlist
    hashes = {result["netlist_sha256"] for result in results.values()}
    stages = {result["stage"] for result in results.values()}
    if len(hashes) != 1 or len(stages) != 1:
        fail("the runs come from different netlists")
    stage = stages.pop()

    # Check that the groups add up to the standard-cell total
    for run, result in results.items():
        cells = result["mw"]["Cells"]["total"]
        groups = sum(result["mw"][group]["total"] for group in GROUPS)
        if abs(groups - cells) > 1e-3 * max(cells, 1e-6):
            fail(f"{run}: groups add up to {groups:.4f} mW, standard cells {cells:.4f} mW")

    # Write the table
    lines = [f"Standard-cell power, {stage} netlist {results['workload']['netlist']}", ""]
    lines.append(f"{'run':<20}{'cycles':>8}{'unknown':>9}{'internal':>10}{'switching':>10}{'leakage':>9}"
                 f"{'seq':>8}{'comb':>8}{'clock':>8}{'total mW':>10}{'share':>8}{'memories':>10}")
    full = results["workload"]["mw"]["Cells"]["total"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full} mW")
    shares = {}
    for run in RUNS:
        if run not in results:
            lines.append(f"{LABELS[run]:<20}  no result, see its window check")
            continue
        mw = results[run]["mw"]
        shares[run] = 100.0 * mw["Cells"]["total"] / full
        lines.append(f"{LABELS[run]:<20}{results[run]['window_cycles']:>8}{results[run]['unknown_pct']:>8.2f}%"
                     f"{mw['Cells']['internal']:>10.4f}{mw['Cells']['switching']:>10.4f}"
                     f"{mw['Cells']['leakage']:>9.4f}{mw['Sequential']['total']:>8.4f}"
                     f"{mw['Combinational']['total']:>8.4f}{mw['Clock']['total']:>8.4f}"
                     f"{mw['Cells']['total']:>10.4f}{shares[run]:>7.1f}%{mw['Macro']['total']:>10.4f}")
    lines.append("")

    # Check the targets
    misses = []
    for run, limit in TARGETS.items():
        if run not in shares:
            lines.append(f"{LABELS[run]} against full load: not measured")
            continue
        verdict = "met" if shares[run] <= limit else "MISSED"
        lines.append(f"{LABELS[run]} against full load: {shares[run]:.1f}% (at most {limit:.0f}%) {verdict}")
        if shares[run] > limit:
            misses.append(f"{run} {shares[run]:.1f}% above {limit:.0f}%")
    if "memtest" in shares:
        lines.append(f"{LABELS['memtest']} against full load: {shares['memtest']:.1f}% (no target)")
    for run, limit in LIMITS_MW.items():
        if run not in results:
            lines.append(f"{LABELS[run]} standard cells: not measured")
            continue
        power = results[run]["mw"]["Cells"]["total"]
        verdict = "met" if power <= limit else "MISSED"
        lines.append(f"{LABELS[run]} standard cells: {power:.3f} mW (at most {limit:.2f} mW) {verdict}")
        if power > limit:
            misses.append(f"{run} {power:.3f} mW above {limit:.2f} mW")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    misses += [f"no result of the {run} run" for run in missing]
    if misses:
        fail(", ".join(misses))
    print(f"power ratios: PASS idle from reset {shares['idle']:.1f}%, idle after traffic {shares['idle_after']:.1f}%, "
          f"partial {shares['partial']:.1f}% of full load; idle {results['idle']['mw']['Cells']['total']:.3f} and "
          f"{results['idle_after']['mw']['Cells']['total']:.3f} mW, full load {full:.3f} mW")


if __name__ == "__main__":
    main(sys.argv)
