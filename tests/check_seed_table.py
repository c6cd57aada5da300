#!/usr/bin/env python3
"""Compare the reciprocal square root seed table in the RTL with the model."""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ENTRIES = 64

ENTRY_LINE = re.compile(r"^6'd(\d+)\s*:\s*seed\s*=\s*21'h([0-9A-Fa-f_]+)\s*;$")
DEFAULT_LINE = re.compile(r"^default\s*:\s*seed\s*=\s*21'd0\s*;$")


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


def model_table(python):
    command = [python, os.path.join(ROOT, "model", "mwf_model.py"), "--seed-table"]
    print("reading the model's table: " + " ".join(command))
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail("the model exited with %d: %s" % (result.returncode, result.stderr.strip()))
    table = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail("cannot parse the model's line '%s'" % line)
        try:
            index = int(fields[0])
            value = int(fields[1])
            check = int(fields[2], 16)
        except ValueError:
            fail("cannot parse the model's line '%s'" % line)
        if value != check or index in table:
            fail("inconsistent model line '%s'" % line)
        table[index] = value
    if sorted(table) != list(range(ENTRIES)):
        fail("the model printed %d entries, expected indices 0 to %d" % (len(table), ENTRIES - 1))
    print("model: %d entries" % len(table))
    return table


def rtl_table(path):
    print("reading the RTL table: " + path)
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))

    # Find the case statement that drives the seed
    start = None
    for number, line in enumerate(lines):
        if re.match(r"^\s*case\s*\(\s*index\s*\)\s*$", line):
            if start is not None:
                fail("more than one seed case statement in %s" % path)
            start = number
    if start is None:
        fail("no 'case (index)' statement in %s" % path)

    table = {}
    default_seen = False
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text == "endcase":
            break
        if not text:
            continue
        entry = ENTRY_LINE.match(text)
        if entry:
            index = int(entry.group(1))
            value = int(entry.group(2).replace("_", ""), 16)
            if index in table:
                fail("line %d: index %d appears twice" % (number + 1, index))
            table[index] = value
            continue
        if DEFAULT_LINE.match(text):
            default_seen = True
            continue
        fail("line %d: cannot parse '%s'" % (number + 1, text))
    else:
        fail("the seed case statement has no endcase")

    if not default_seen:
        fail("the seed case statement has no default branch")
    if sorted(table) != list(range(ENTRIES)):
        fail("the RTL has %d entries, expected indices 0 to %d" % (len(table), ENTRIES - 1))
    print("RTL: %d entries" % len(table))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rtl", nargs="?", default=os.path.join(ROOT, "rtl", "mwf_rsqrt.sv"),
                        help="RTL file with the seed table")
    parser.add_argument("--python", default=sys.executable, help="interpreter for the model")
    args = parser.parse_args()

    expected = model_table(args.python)
    actual = rtl_table(args.rtl)

    differences = 0
    for index in range(ENTRIES):
        if actual[index] != expected[index]:
            print("index %d: RTL %d, model %d" % (index, actual[index], expected[index]))
            differences += 1
    if differences:
        fail("%d of %d seeds differ" % (differences, ENTRIES))
    print("PASS: all %d seeds match" % ENTRIES)


if __name__ == "__main__":
    main()
