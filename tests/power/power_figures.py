#!/usr/bin/env python3
# Power figures for the documents

import json
import os
import re
import sys

import power_ratios

RUNS = power_ratios.RUNS
BENCH_RUNS = {run: f"``+test={run}``" for run in RUNS}
GATED_LINE = re.compile(r"^(.+?)\s+(\d+) flops\s+(\d+) gated\s+([\d.]+)%$")
MIN_GATED_SHARE = 90.0
HOP_CYCLES = 230_000
RELEASE_LINE = re.compile(r"^run (\w+) cycles (\d+) frames (\d+) cells ([\d.]+) clock ([\d.]+) memories ([\d.]+)$")
RELEASE_SEED = re.compile(r"^memory_seed (\d+)$")
RELEASE_GATED = re.compile(r"^gated (\d+) of (\d+)$")
UNKNOWN_GROUP = re.compile(r"^group ([^|]+)\|(\d+)\|([\d.]+)\|([\d.]+)\|(.+)$")
TRUNK_LINES = {
    "nets": re.compile(r"^trunk nets (\d+)$"),
    "wire": re.compile(r"^trunk wire ([\d.]+) um routed$"),
    "buffers": re.compile(r"^trunk buffers (\d+)$"),
    "sinks": re.compile(r"^trunk sinks gates (\d+) flops (\d+) memories (\d+) other (\d+)$"),
}
TRUNK_BUFFER = re.compile(r"^trunk buffer (\S+) (\d+)$")
TRUNK_OTHER = re.compile(r"^trunk (role \S+ \S+ \d+|other sink \S+)$")
DESCRIPTION_WORDS = {"memory", "group", "reference"}
REPORT_WORDS = DESCRIPTION_WORDS | {"sink", "sync", "note", "compare", "MISS"}


def fail(message):
    print(f"power figures: FAIL {message}")
    sys.exit(1)


def read_result(folder, run, missing=None):
    path = f"{folder}/{run}.power.json"
    if missing is not None and run != "workload" and not os.path.exists(path):
        missing.append(run)
        return None
    try:
        with open(path) as handle:
            result = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    for key in ("run", "stage", "netlist", "netlist_sha256", "wires", "corner", "window_cycles", "window_frames",
                "window_note", "unknown_pct", "annotated_pins", "pins", "mw"):
        if key not in result:
            fail(f"{path} has no {key}")
    if result["run"] != run:
        fail(f"{path} holds run {result['run']}")
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Cells"):
        for kind in ("internal", "switching", "leakage", "total"):
            if not isinstance(result["mw"].get(group, {}).get(kind), (int, float)):
                fail(f"{path} has no {kind} figure of {group}")
    return result


# Read the memory seed of a run's window
def read_seed(folder, run):
    path = f"{folder}/{run}.window"
    try:
        with open(path) as handle:
            seeds = [line.split()[1] for line in handle if line.startswith("memory_seed ")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if len(seeds) != 1 or not seeds[0].isdigit():
        fail(f"{path} has no single memory seed")
    return int(seeds[0])


# Read the result of a run's unknown-net check
def read_unknown(folder, run):
    path = f"{folder}/{run}.unknown"
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    result = {"groups": []}
    for line in lines:
        key, _, value = line.partition(" ")
        if key in ("run", "netlist"):
            result[key] = value
        elif key in ("share", "bound"):
            result[key] = float(value)
        elif key == "group" and UNKNOWN_GROUP.match(line):
            name, registers, longest, share, reason = UNKNOWN_GROUP.match(line).groups()
            result["groups"].append((name, int(registers), float(longest), float(share), reason))
        else:
            fail(f"{path}: unparsed line '{line}'")
    for key in ("run", "netlist", "share", "bound"):
        if key not in result:
            fail(f"{path} has no {key}")
    if result["run"] != run or not result["groups"]:
        fail(f"{path} is not a checked result of run {run}")
    return result


# Read the clock-gating report
def read_gated(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("Flops behind clock gates in "):
        fail(f"{path} has no header line")
    netlist = lines[0][len("Flops behind clock gates in "):]
    rows = []
    for line in lines[1:]:
        if line == "Ungated flops":
            break
        if not line.strip():
            continue
        match = GATED_LINE.match(line)
        if not match:
            fail(f"{path}: unreadable line '{line}'")
        rows.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not rows or rows[-1][0] != "all":
        fail(f"{path} has no line for all flops")
    return netlist, rows


# Read a release's power figures
def read_release(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    release = None
    runs = {}
    extra = {}
    for line in lines:
        match = re.match(r"^# release (\S+)$", line)
        if match:
            release = match.group(1)
            continue
        if line.startswith("#") or not line.strip():
            continue
        if RELEASE_SEED.match(line) and "seed" not in extra:
            extra["seed"] = int(RELEASE_SEED.match(line).group(1))
            continue
        if RELEASE_GATED.match(line) and "gated" not in extra:
            extra["gated"] = tuple(int(value) for value in RELEASE_GATED.match(line).groups())
            continue
        match = RELEASE_LINE.match(line)
        if not match or match.group(1) not in RUNS or match.group(1) in runs:
            fail(f"{path}: unparsed line '{line}'")
        cycles, frames = int(match.group(2)), int(match.group(3))
        if match.group(1) == "workload" and frames == 0:
            fail(f"{path}: the sustained run has no frame")
        runs[match.group(1)] = {"cycles": cycles, "frames": frames, "cells": float(match.group(4)),
                                "clock": float(match.group(5)), "memories": float(match.group(6))}
    if release is None:
        fail(f"{path} has no release line")
    for run in RUNS:
        if run not in runs:
            fail(f"{path} has no figures of run {run}")
    for key in ("seed", "gated"):
        if key not in extra:
            fail(f"{path} has no {key} line, so its runs were not made by this method")
    return release, runs, extra


# Read the trunk lines of a clock report or a release's clock description
def read_trunk(path, report):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    release = layout = result = None
    found = {}
    cells = {}
    for line in lines:
        if not report and line.startswith("#"):
            match = re.match(r"^# release (\S+)$", line)
            release = match.group(1) if match else release
            continue
        if not line.strip():
            continue
        word = line.split()[0]
        if word == "trunk":
            for key, pattern in TRUNK_LINES.items():
                match = pattern.match(line)
                if match:
                    if key in found:
                        fail(f"{path}: a second '{key}' line '{line}'")
                    found[key] = match.groups()
                    break
            else:
                match = TRUNK_BUFFER.match(line)
                if match and match.group(1) not in cells:
                    cells[match.group(1)] = int(match.group(2))
                elif line.startswith("trunk wire "):
                    fail(f"{path}: the trunk is not fully routed, '{line}'")
                elif not TRUNK_OTHER.match(line):
                    fail(f"{path}: unparsed line '{line}'")
        elif report and word == "layout":
            match = re.match(r"^layout (\S+) parasitics ", line)
            if not match:
                fail(f"{path}: unparsed line '{line}'")
            layout = match.group(1)
        elif report and word == "result":
            result = line
        elif report and word == "FAIL":
            fail(f"{path}: {line}")
        elif word not in (REPORT_WORDS if report else DESCRIPTION_WORDS):
            fail(f"{path}: unparsed line '{line}'")
    for key in TRUNK_LINES:
        if key not in found:
            fail(f"{path} has no trunk {key} line")
    trunk = {"nets": int(found["nets"][0]), "wire_mm": float(found["wire"][0]) / 1000.0,
             "buffers": int(found["buffers"][0]), "cells": cells,
             "sinks": dict(zip(("gates", "flops", "memories", "other"), map(int, found["sinks"])))}
    if sum(cells.values()) != trunk["buffers"]:
        fail(f"{path}: the trunk buffers by cell add up to {sum(cells.values())}, not {trunk['buffers']}")
    if report:
        if layout is None:
            fail(f"{path} has no layout line")
        if result is None or not re.match(r"^result (PASS|MISS \d+ figures off the release)$", result):
            fail(f"{path} does not end in a pass or a listed miss: {result}")
        return layout, trunk
    if release is None:
        fail(f"{path} has no release line")
    return release, trunk


# Order cells by family, the strongest first
def cell_order(name):
    match = re.match(r"^(.*?)(\d+)$", name)
    return (match.group(1), -int(match.group(2))) if match else (name, 0)


# Average one solved frame and idle after traffic over a hop
def hop_average(frame_cycles, full, idle):
    idle_part = (HOP_CYCLES - frame_cycles) * idle / HOP_CYCLES
    average = frame_cycles * full / HOP_CYCLES + idle_part
    return average, idle_part


# Write a release's power figures from its power runs
def describe(folder, release, made_by, path):
    results = {run: read_result(folder, run) for run in RUNS}
    first = results[RUNS[0]]
    for run, result in results.items():
        for key in ("stage", "netlist", "netlist_sha256", "corner"):
            if result[key] != first[key]:
                fail(f"run {run} has {key} {result[key]}, run {RUNS[0]} {first[key]}")
    seeds = {read_seed(folder, run) for run in RUNS}
    if len(seeds) != 1:
        fail(f"the runs in {folder} preloaded the memories from {len(seeds)} seeds")
    for run in RUNS:
        read_unknown(folder, run)
    gated_netlist, gated_rows = read_gated(f"{folder}/gated_share.rpt")
    if gated_netlist != first["netlist"]:
        fail(f"the clock-gating report is of {gated_netlist}, the power runs of {first['netlist']}")
    lines = [f"# release {release}",
             f"# Written by make power_description (tests/power/power_figures.py) from the power runs of {made_by},",
             f"# {first['stage']} netlist SHA-256 {first['netlist_sha256'][:16]}, corner {first['corner']}.",
             "# Every memory word preloaded from the seed below, each run's unknown nets checked against its groups.",
             f"memory_seed {seeds.pop()}",
             "# Flops behind clock gates, of all flops.",
             f"gated {gated_rows[-1][2]} of {gated_rows[-1][1]}",
             "# Window cycles and frames, then power in mW: standard cells, their clock network, the memories."]
    for run in RUNS:
        result = results[run]
        groups = result["mw"]
        lines.append(f"run {run} cycles {result['window_cycles']} frames {result['window_frames']} "
                     f"cells {groups['Cells']['total']:.6f} clock {groups['Clock']['total']:.6f} "
                     f"memories {groups['Macro']['total']:.6f}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"power figures: wrote {path} from {len(RUNS)} runs in {folder}")


# Write one list table
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        for position, cell in enumerate(row):
            lines.append(f"   {'*' if position == 0 else ' '} - {cell}")
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def main(argv):
    if len(argv) == 6 and argv[1] == "describe":
        describe(*argv[2:])
        return
    if len(argv) != 6:
        print("usage: power_figures.py FOLDER CLOCK_REPORT RELEASE_POWER RELEASE_CLOCK DOCUMENT")
        print("       power_figures.py describe FOLDER RELEASE RUN DESCRIPTION")
        sys.exit(2)
    folder, clock_report, release_power, release_clock, document = argv[1:]
    missing = []
    results = {run: read_result(folder, run, missing) for run in RUNS}
    results = {run: result for run, result in results.items() if result is not None}
    if "idle_after" in missing:
        fail("the hop average needs the idle after traffic run")
    gated_netlist, gated_rows = read_gated(f"{folder}/gated_share.rpt")
    layout, trunk = read_trunk(clock_report, True)
    release, before, before_extra = read_release(release_power)
    unknowns = {run: read_unknown(folder, run) for run in results}
    seeds = {read_seed(folder, run) for run in results}
    if len(seeds) != 1:
        fail(f"the runs in {folder} preloaded the memories from {len(seeds)} seeds")
    seed = seeds.pop()
    if before_extra["seed"] != seed:
        fail(f"release {release}'s runs preloaded the memories from seed {before_extra['seed']}, these from {seed}")
    clock_release, trunk_before = read_trunk(release_clock, False)
    if clock_release != release:
        fail(f"{release_power} is of release {release}, {release_clock} of release {clock_release}")

    # Check that every figure comes from one netlist
    first = results[RUNS[0]]
    for run, result in results.items():
        for key in ("stage", "netlist", "netlist_sha256", "corner"):
            if result[key] != first[key]:
                fail(f"run {run} has {key} {result[key]}, run {RUNS[0]} {first[key]}")
    if gated_netlist != first["netlist"]:
        fail(f"the clock-gating report is of {gated_netlist}, the power runs of {first['netlist']}")
    if os.path.dirname(os.path.normpath(layout)) != os.path.dirname(os.path.normpath(first["netlist"])):
        fail(f"the clock report is of {layout}, the power runs of {first['netlist']}")
    full = results["workload"]["mw"]["Cells"]["total"]
    if full <= 0:
        fail(f"full-load standard-cell power is {full} mW")
    if results["workload"]["window_frames"] <= 0:
        fail("the sustained run's window holds no frame")
    print(f"power figures: {len(results)} runs of the {first['stage']} netlist from {folder}")
    print(f"power figures: trunk of {layout} from {clock_report}, release {release} from {release_power} "
          f"and {release_clock}")

    # Name the make target that wrote the figures
    # A target other than power-figures (the ECO's) runs the power runs and the report itself.
    target = os.environ.get("POWER_FIGURES_TARGET") or "power-figures"
    made_by = f"make {target}"
    if target == "power-figures":
        made_by = f"make power-runs gated-share power-figures POWER_STAGE={first['stage']}"

    lines = [f".. Generated by tests/power/power_figures.py from the power runs, the clock-gating report, "
             f"the layout's clock report and release {release}'s power and clock figures "
             f"(make {target}). Do not edit.", ""]

    # Netlist and corner
    lines += table("Netlist and corner of the power runs", ["Item", "Value"], [
        ["Made by", f"``{made_by}``"],
        ["Netlist", f"{first['stage']}, SHA-256 ``{first['netlist_sha256'][:16]}``"],
        ["Wires", first["wires"]],
        ["Corner", f"``{first['corner']}``"],
        ["Memory contents", f"every word preloaded from seed {seed}"],
        ["Pins annotated", f"{first['annotated_pins']:,} of {first['pins']:,} in every run"
         + (" with a result" if missing else "")
         if all(r["annotated_pins"] == first["annotated_pins"] for r in results.values())
         else ", ".join(f"{run} {r['annotated_pins']:,}" for run, r in results.items())],
    ], [1, 3])

    # Runs and windows
    rows = []
    for run in RUNS:
        if run in missing:
            rows.append([power_ratios.LABELS[run], BENCH_RUNS[run], "No result: the run failed its window check", "",
                         "", "", ""])
            continue
        result = results[run]
        rows.append([power_ratios.LABELS[run], BENCH_RUNS[run], result["window_note"].capitalize(),
                     f"{result['window_cycles']:,}", str(result["window_frames"]),
                     f"{result['unknown_pct']:.2f}%", f"{unknowns[run]['bound']:.2f}%"])
    lines += table("Runs and windows",
                   ["Run", "Testbench run", "Window", "Cycles", "Frames", "Net time unknown", "Bound"], rows,
                   [3, 3, 8, 2, 2, 2, 2])

    # Registers left unknown by design
    rows = []
    for run in RUNS:
        if run in missing:
            continue
        for name, registers, longest, share, reason in unknowns[run]["groups"]:
            rows.append([power_ratios.LABELS[run], name[0].upper() + name[1:], f"{registers:,}", f"{longest:.2f}%",
                         f"{share:.3f}%", reason[0].upper() + reason[1:]])
    lines += table("Registers left unknown by design",
                   ["Run", "Group", "Registers", "Longest unknown", "Their net time", "Reason"], rows,
                   [3, 4, 2, 2, 2, 8])

    # Power by group
    rows = []
    for run in RUNS:
        if run in missing:
            rows.append([power_ratios.LABELS[run], "", "", "", "not measured", ""])
            continue
        groups = results[run]["mw"]
        rows.append([power_ratios.LABELS[run], mw(groups["Clock"]["total"]), mw(groups["Sequential"]["total"]),
                     mw(groups["Combinational"]["total"]), mw(groups["Cells"]["total"]),
                     mw(groups["Macro"]["total"])])
    lines += table("Power by group (mW)",
                   ["Run", "Clock network", "Registers", "Combinational", "Standard cells", "Memories"], rows)

    # Standard cells by kind
    rows = []
    for run in RUNS:
        if run in missing:
            rows.append([power_ratios.LABELS[run], "", "", "", "not measured"])
            continue
        cells = results[run]["mw"]["Cells"]
        rows.append([power_ratios.LABELS[run], mw(cells["internal"]), mw(cells["switching"]),
                     mw(cells["leakage"]), mw(cells["total"])])
    lines += table("Standard-cell power by kind (mW)", ["Run", "Internal", "Switching", "Leakage", "Total"], rows)

    # Ratios against full load
    rows = []
    misses = 0
    for run, limit in power_ratios.TARGETS.items():
        if run in missing:
            misses += 1
            rows.append([f"{power_ratios.LABELS[run]} against sustained", "not measured", f"{limit:.0f}%", "missed"])
            continue
        share = 100.0 * results[run]["mw"]["Cells"]["total"] / full
        met = share <= limit
        misses += not met
        rows.append([f"{power_ratios.LABELS[run]} against sustained", f"{share:.1f}%", f"{limit:.0f}%",
                     "met" if met else "missed"])
    lines += table("Standard-cell power against full load", ["Ratio", "Measured", "Limit", "Result"], rows)

    # Clock gating
    rows = []
    for port, flops, gated in gated_rows:
        name = "All" if port == "all" else f"``{port}``"
        rows.append([name, f"{flops:,}", f"{gated:,}", f"{100.0 * gated / flops:.1f}%"])
    gated_share = 100.0 * gated_rows[-1][2] / gated_rows[-1][1]
    misses += gated_share < MIN_GATED_SHARE
    lines += table(f"Flops behind clock gates (at least {MIN_GATED_SHARE:.0f}% of all)",
                   ["Clock", "Flops", "Gated", "Share"], rows)

    # Standard-cell limits
    rows = []
    for run, limit in power_ratios.LIMITS_MW.items():
        if run in missing:
            misses += 1
            rows.append([power_ratios.LABELS[run], mw(before[run]["cells"]), "not measured", f"{limit:.2f}", "missed"])
            continue
        power = results[run]["mw"]["Cells"]["total"]
        met = power <= limit
        misses += not met
        rows.append([power_ratios.LABELS[run], mw(before[run]["cells"]), mw(power), f"{limit:.2f}",
                     "met" if met else "missed"])
    lines += table(f"Standard-cell power against release {release} (mW)",
                   ["Run", f"Release {release}", "This layout", "Limit", "Result"], rows)

    # Ratios against the release
    rows = []
    for run, limit in power_ratios.TARGETS.items():
        then = 100.0 * before[run]["cells"] / before["workload"]["cells"]
        now = "not measured" if run in missing else f"{100.0 * results[run]['mw']['Cells']['total'] / full:.1f}%"
        rows.append([f"{power_ratios.LABELS[run]} against sustained", f"{then:.1f}%", now, f"{limit:.0f}%"])
    gated_then = 100.0 * before_extra["gated"][0] / before_extra["gated"][1]
    rows.append(["Flops behind clock gates", f"{gated_then:.1f}%", f"{gated_share:.1f}%",
                 f"{MIN_GATED_SHARE:.0f}%"])
    lines += table(f"Ratios against release {release}", ["Ratio", f"Release {release}", "This layout", "Limit"], rows)

    # Hop average
    frames = {"before": before["workload"]["cycles"] / before["workload"]["frames"],
              "now": results["workload"]["window_cycles"] / results["workload"]["window_frames"]}
    hops = {"before": hop_average(frames["before"], before["workload"]["cells"], before["idle_after"]["cells"]),
            "now": hop_average(frames["now"], full, results["idle_after"]["mw"]["Cells"]["total"])}
    rows = [["Solved frame (cycles)"] + [f"{frames[key]:,.0f}" for key in ("before", "now")],
            ["Idle after traffic (cycles)"] + [f"{HOP_CYCLES - frames[key]:,.0f}" for key in ("before", "now")],
            ["Hop average (mW)"] + [mw(hops[key][0]) for key in ("before", "now")],
            ["Idle part of the hop average (mW)"] + [mw(hops[key][1]) for key in ("before", "now")],
            ["Idle share of the hop average"] + [f"{100.0 * hops[key][1] / hops[key][0]:.1f}%"
                                                 for key in ("before", "now")]]
    lines += table(f"Hop average, one solved frame per hop of {HOP_CYCLES:,} cycles",
                   ["Figure", f"Release {release}", "This layout"], rows)

    # Clock trunk
    rows = [["Nets", str(trunk_before["nets"]), str(trunk["nets"])],
            ["Routed wire (mm)", f"{trunk_before['wire_mm']:.1f}", f"{trunk['wire_mm']:.1f}"],
            ["Buffers", str(trunk_before["buffers"]), str(trunk["buffers"])]]
    cells = set(trunk_before["cells"]) | set(trunk["cells"])
    for cell in sorted(cells, key=cell_order):
        rows.append([f"``{cell}``", str(trunk_before["cells"].get(cell, 0)), str(trunk["cells"].get(cell, 0))])
    for kind, label in (("gates", "First-level clock gates"), ("flops", "Ungated flops"),
                        ("memories", "Memory clock pins"), ("other", "Other sinks")):
        if kind != "other" or trunk_before["sinks"][kind] or trunk["sinks"][kind]:
            rows.append([label, str(trunk_before["sinks"][kind]), str(trunk["sinks"][kind])])
    for run in ("idle", "idle_after"):
        if run in missing:
            continue
        rows.append([f"Clock network, {power_ratios.LABELS[run].lower()} (mW)", mw(before[run]["clock"]),
                     mw(results[run]["mw"]["Clock"]["total"])])
    lines += table("Clock trunk ahead of the first-level gates",
                   ["Figure", f"Release {release}", "This layout"], rows)

    with open(document, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"power figures: wrote {document}, {misses} targets missed")
    if misses:
        fail(f"{misses} targets missed in {document}")


if __name__ == "__main__":
    main(sys.argv)
