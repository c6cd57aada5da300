#!/usr/bin/env python3
# Activity window of a power run

import re
import sys

MARGIN_PS = 1000
IDLE_MARGIN_CYCLES = 8
IDLE_MIN_CYCLES = 2000
PARTIAL_FRAMES = 4

# Start the quiet part this many cycles after the last port event
# A register transfer ends with reg_ack falling, after the core side has seen the request fall through its
# synchronizer, and the last weight read returns its data 3 cycles after wgt_ren falls. A gate enable is
# registered one cycle ahead of its gate. A few cycles of settling remain at most, so 64 leave a wide margin at a
# cost of 0.2% of the window.
IDLE_AFTER_DRAIN_CYCLES = 64

# Fail a window that has lost more than a fifth of the testbench's 40,000 quiet cycles
# Port events after the quiet part would move the window's start there and leave it short.
IDLE_AFTER_MIN_CYCLES = 32000

BUSY_EVENTS = ("frame_start", "update", "read", "read_end", "register_start", "register_done")

# Fail a self-test window shorter than this
# The test makes 10,240 accesses, and MEMTEST is polled every few hundred cycles.
MEMTEST_MIN_CYCLES = 9000

EVENT = re.compile(r"^POWER (\w+) edge (\d+) time (\d+)$")
STOP = re.compile(r"^POWER stop time (\d+) edges (\d+)$")
END = re.compile(r"^POWER end edge (\d+) time (\d+)$")
SEED = re.compile(r"^POWER memory seed (\d+)$")
NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    print(f"power window: FAIL {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return [line.rstrip("\n") for line in handle]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Read the harness events of a run log
# The stop and end lines close a run and are read on their own.
def read_events(path):
    events = []
    for line in read_lines(path):
        if line.startswith("POWER ") and not STOP.match(line) and not END.match(line) and not SEED.match(line):
            match = EVENT.match(line)
            if not match:
                fail(f"{path}: unreadable harness line '{line}'")
            events.append((match.group(1), int(match.group(2)), int(match.group(3))))
    return events


def read_end(path):
    ends = [END.match(line) for line in read_lines(path) if line.startswith("POWER end ")]
    if len(ends) != 1 or not ends[0]:
        fail(f"{path}: no single end line from the harness")
    return int(ends[0].group(1)), int(ends[0].group(2))


# Read the seed of the memories' preload
def read_seed(path):
    seeds = [SEED.match(line) for line in read_lines(path) if line.startswith("POWER memory ")]
    if len(seeds) != 1 or not seeds[0]:
        fail(f"{path}: no single memory seed line from the harness")
    return int(seeds[0].group(1))


def of_kind(events, kind):
    return [(edge, time) for name, edge, time in events if name == kind]


# Check that the full run passed the testbench
# The harness prints its end line after the testbench's last line.
def check_passed(path):
    lines = [line for line in read_lines(path) if line.strip() and not END.match(line)]
    if any("BENCH FAIL" in line for line in lines):
        failed = next(line for line in lines if "BENCH FAIL" in line)
        fail(f"{path}: the testbench failed: {failed}")
    if not lines or lines[-1].strip() != "BENCH PASS":
        fail(f"{path}: the log does not end with BENCH PASS")


# Derive the clock period from the edges and times of the events
def clock_period(events):
    if len(events) < 2:
        fail("fewer than two harness events, so the clock period is unknown")
    first, last = events[0], events[-1]
    edges = last[1] - first[1]
    span = last[2] - first[2]
    if edges <= 0 or span % edges:
        fail(f"event times are not on one clock grid ({span} ps over {edges} edges)")
    period = span // edges
    for _, edge, time in events:
        if time - first[2] != (edge - first[1]) * period:
            fail(f"event at edge {edge} is off the {period} ps clock grid")
    return period


# Pick the sustained window
# It holds whole frame periods, from the first frame's weights to the last frame's.
def pick_workload(events):
    updates = of_kind(events, "update")
    if len(updates) < 3:
        fail(f"workload run has {len(updates)} weight updates, at least 3 are needed")
    periods = [b[0] - a[0] for a, b in zip(updates, updates[1:])]
    print(f"power window: frame periods {', '.join(str(p) for p in periods)} cycles")
    note = f"{len(periods)} frame periods, from weight update 1 to weight update {len(updates)}"
    return updates[0], updates[-1], len(periods), note


# Pick the partial-load window
# It holds one four-frame cycle, from the first solved frame's weights to the next solved frame's.
def pick_partial(events):
    updates = of_kind(events, "update")
    starts = of_kind(events, "frame_start")
    if len(updates) != 2:
        fail(f"partial run has {len(updates)} weight updates, expected 2")
    if not starts or starts[0][0] >= updates[0][0]:
        fail("partial run has no frame start before its first weight update")
    period = updates[0][0] - starts[0][0]
    half = period // 2
    inside = [s for s in starts if updates[0][0] - half <= s[0] < updates[1][0] - half]
    cycles = updates[1][0] - updates[0][0]
    print(f"power window: frame period {period} cycles from frame 0, window {cycles} cycles "
          f"({cycles / period:.4f} periods), {len(inside)} frames offered in it")
    if len(inside) != PARTIAL_FRAMES:
        fail(f"partial window holds {len(inside)} frame starts, expected {PARTIAL_FRAMES}")
    note = "one four-frame cycle, from weight update 1 to weight update 2"
    return updates[0], updates[1], len(inside), note


# Pick the idle window
# It runs from just after the last register transfer of the set-up to the first weight read.
def pick_idle(events, period):
    busy = of_kind(events, "frame_start") + of_kind(events, "update")
    if busy:
        fail(f"idle run has {len(busy)} frame starts or weight updates")
    reads = of_kind(events, "read")
    if not reads:
        fail("idle run has no weight read to close the window")
    end = reads[0]
    done = [d for d in of_kind(events, "register_done") if d[0] < end[0]]
    if not done:
        fail("idle run has no register transfer before its first weight read")
    start = (done[-1][0] + IDLE_MARGIN_CYCLES, done[-1][1] + IDLE_MARGIN_CYCLES * period)
    if end[0] - start[0] < IDLE_MIN_CYCLES:
        fail(f"idle window has {end[0] - start[0]} cycles, fewer than {IDLE_MIN_CYCLES}")
    note = (f"from {IDLE_MARGIN_CYCLES} cycles after the last register transfer "
            "to the first weight read")
    return start, end, 0, note


# Pick the idle window after traffic
# It runs from a drain margin after the last port event, which follows the last weight update, to the run's end.
def pick_idle_after(events, period, end):
    updates = of_kind(events, "update")
    if not updates:
        fail("idle_after run has no weight update")
    busy = sorted(edge_time for kind in BUSY_EVENTS for edge_time in of_kind(events, kind))
    last = busy[-1]
    last_kind = next(name for name, edge, _ in reversed(events) if edge == last[0] and name in BUSY_EVENTS)
    print(f"power window: last weight update at edge {updates[-1][0]}, last port event ({last_kind}) at edge "
          f"{last[0]}, run ends at edge {end[0]}")
    start = (last[0] + IDLE_AFTER_DRAIN_CYCLES, last[1] + IDLE_AFTER_DRAIN_CYCLES * period)
    if end[1] != start[1] + (end[0] - start[0]) * period:
        fail(f"end of run at edge {end[0]} is off the {period} ps clock grid")
    if end[0] - start[0] < IDLE_AFTER_MIN_CYCLES:
        fail(f"idle_after window has {end[0] - start[0]} cycles, fewer than {IDLE_AFTER_MIN_CYCLES}")
    note = (f"from {IDLE_AFTER_DRAIN_CYCLES} cycles after the last port event, "
            f"{last[0] - updates[-1][0]} cycles after weight update {len(updates)}, to the end of the run")
    return start, end, 0, note


# Pick the self-test window
# It runs from just after the transfer that starts the run's first test to the last read of MEMTEST that still
# sees that test running, so that it lies inside the test. The run starts later tests too.
def pick_memtest(events, period):
    starts = of_kind(events, "memtest_start")
    if not starts:
        fail("memtest run has no self-test start")
    done = [d for d in of_kind(events, "memtest_done") if d[0] > starts[0][0]]
    if not done:
        fail("memtest run has no read of MEMTEST that sees the test done")
    running = [r for r in of_kind(events, "memtest_running") if starts[0][0] < r[0] < done[0][0]]
    if not running:
        fail("memtest run has no read of MEMTEST that sees the test running")
    start = (starts[0][0] + IDLE_MARGIN_CYCLES, starts[0][1] + IDLE_MARGIN_CYCLES * period)
    end = running[-1]
    if end[0] - start[0] < MEMTEST_MIN_CYCLES:
        fail(f"memtest window has {end[0] - start[0]} cycles, fewer than {MEMTEST_MIN_CYCLES}")
    note = (f"from {IDLE_MARGIN_CYCLES} cycles after the transfer that starts the test "
            "to the last read of MEMTEST that sees it running")
    return start, end, 0, note


def pick(run, full_log, window_file):
    print(f"power window: picking the {run} window from {full_log}")
    check_passed(full_log)
    events = read_events(full_log)
    seed = read_seed(full_log)
    period = clock_period(events)
    if run == "workload":
        start, end, frames, note = pick_workload(events)
    elif run == "partial":
        start, end, frames, note = pick_partial(events)
    elif run == "idle":
        start, end, frames, note = pick_idle(events, period)
    elif run == "idle_after":
        start, end, frames, note = pick_idle_after(events, period, read_end(full_log))
    elif run == "memtest":
        start, end, frames, note = pick_memtest(events, period)
    else:
        fail(f"unknown run {run}")
    cycles = end[0] - start[0]
    with open(window_file, "w") as handle:
        handle.write(f"run {run}\n")
        handle.write(f"period_ps {period}\n")
        handle.write(f"start_edge {start[0]}\n")
        handle.write(f"end_edge {end[0]}\n")
        handle.write(f"cycles {cycles}\n")
        handle.write(f"frames {frames}\n")
        handle.write(f"from_ps {start[1] - MARGIN_PS}\n")
        handle.write(f"stop_ps {end[1] - MARGIN_PS}\n")
        handle.write(f"memory_seed {seed}\n")
        handle.write(f"note {note}\n")
    print(f"power window: {run} edges {start[0]} to {end[0]}, {cycles} cycles, {frames} frames, {note}")


def read_window(path):
    window = {}
    for line in read_lines(path):
        key, _, value = line.partition(" ")
        window[key] = value
    for key in ("run", "period_ps", "cycles", "frames", "from_ps", "stop_ps", "memory_seed"):
        if key not in window:
            fail(f"{path}: no {key}")
    return window


# Read the header of an activity file and the nets of its scope
# Only the nets right under the scope are summed, as the power script reads them.
def read_activity(path, scope):
    duration = None
    timescale = None
    path_now = []
    found = False
    nets = 0
    unknown = 0
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("(DURATION "):
                    duration = int(line.split()[1].rstrip(")"))
                elif line.startswith("(TIMESCALE "):
                    timescale = line[len("(TIMESCALE "):].strip().rstrip(")")
                elif line.startswith("(INSTANCE "):
                    path_now.append(line.split()[1])
                    found = found or path_now == scope
                elif line.strip() == "(NET":
                    path_now.append(None)
                elif line.strip() == ")" and path_now:
                    path_now.pop()
                elif path_now == scope + [None]:
                    match = NET.match(line.strip())
                    if not match:
                        fail(f"{path}: unreadable net line '{line.strip()}'")
                    low, high, unknown_time = (int(match.group(k)) for k in (2, 3, 4))
                    if duration is None or low + high + unknown_time != duration:
                        fail(f"{path}: times of net {match.group(1)} do not add up to the duration")
                    nets += 1
                    unknown += unknown_time
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if duration is None or timescale is None:
        fail(f"{path}: no DURATION or TIMESCALE in the header")
    if not found:
        fail(f"{path}: no instance {'/'.join(scope)}")
    if nets == 0:
        fail(f"{path}: no nets under {'/'.join(scope)}")
    return duration, timescale, nets, 100.0 * unknown / (nets * duration)


def check(run, full_log, window_file, window_log, activity, scope):
    print(f"power window: checking the {run} window run {window_log}")
    window = read_window(window_file)
    if window["run"] != run:
        fail(f"{window_file} is the window of {window['run']}, not {run}")
    stop = int(window["stop_ps"])
    start = int(window["from_ps"])

    # Compare the events with the full run's up to the stop
    lines = read_lines(window_log)
    if any("BENCH FAIL" in line for line in lines):
        fail(f"{window_log}: the testbench failed before the window closed")
    stops = [STOP.match(line) for line in lines if line.startswith("POWER stop ")]
    if len(stops) != 1 or not stops[0] or int(stops[0].group(1)) != stop:
        fail(f"{window_log}: the run did not stop at {stop} ps")
    if read_seed(window_log) != int(window["memory_seed"]):
        fail(f"{window_log}: the memories were preloaded from another seed than the full run's")
    expected = [e for e in read_events(full_log) if e[2] < stop]
    seen = read_events(window_log)
    if seen != expected:
        fail(f"{window_log}: {len(seen)} events differ from the full run's {len(expected)} before the stop")

    # Check the activity file against the window
    duration, timescale, nets, unknown_share = read_activity(activity, scope.split("/"))
    if timescale != "1 ps":
        fail(f"{activity}: time scale {timescale}, expected 1 ps")
    if duration != stop - start:
        fail(f"{activity}: duration {duration} ps, the window has {stop - start} ps")
    cycles = int(window["cycles"])
    if duration != cycles * int(window["period_ps"]):
        fail(f"{activity}: duration {duration} ps is not {cycles} whole clock periods")
    print(f"power window: {run} activity covers {cycles} cycles ({duration} ps), "
          f"{len(seen)} events as in the full run")

    # Report the share of unknown net time, which tests/power/unknown_nets.py checks
    print(f"power window: {run} nets unknown for {unknown_share:.3f}% of the window over {nets} nets")


def main(argv):
    if len(argv) == 5 and argv[1] == "pick":
        pick(argv[2], argv[3], argv[4])
    elif len(argv) == 8 and argv[1] == "check":
        check(argv[2], argv[3], argv[4], argv[5], argv[6], argv[7])
    else:
        print("usage: power_window.py pick RUN FULL_LOG WINDOW_FILE\n"
              "       power_window.py check RUN FULL_LOG WINDOW_FILE WINDOW_LOG ACTIVITY SCOPE")
        sys.exit(2)


if __name__ == "__main__":
    main(sys.argv)
