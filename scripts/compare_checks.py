#!/usr/bin/env python3
"""Clock-tree and Gray-bus figures of two own-check reports, compared.

Reads the tables that scripts/clock_trees.tcl (latency min and max, skew of each clock at each
corner) and scripts/gray_buses.tcl (delay min and max, arrival min and max, spread of each bus
at each corner) print, from a reference report and a new one, and fails when a figure moved by
more than the limit, when a row or a corner is in one report only, or when a report holds no
table or did not pass.

usage: compare_checks.py REFERENCE NEW --limit PS
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reference")
parser.add_argument("new")
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()

NUMBER = r"(-?[0-9]+\.[0-9]+)"
CLOCK_ROW = re.compile(r"^(\S+)\s+([0-9]+)\s+" + r"\s+".join([NUMBER] * 3) + r"\s+\S+$")
GRAY_ROW = re.compile(r"^(lane[0-9] (?:write|read))\s+(\S+)\s+(\S+)\s+" + r"\s+".join([NUMBER] * 5) + r"$")
CLOCK_COLUMNS = ["latency min", "latency max", "skew"]
GRAY_COLUMNS = ["delay min", "delay max", "arrival min", "arrival max", "spread"]


def read(path):
    figures = {}
    corner = None
    verdict = None
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    for line in text.splitlines():
        m = re.match(r"^corner (\S+)$", line)
        if m:
            corner = m.group(1)
            continue
        m = re.match(r"^(clock-tree|gray): (PASS|FAIL)", line)
        if m:
            verdict = m.group(2)
            continue
        m = CLOCK_ROW.match(line)
        if m and corner:
            for column, value in zip(CLOCK_COLUMNS, m.groups()[2:5]):
                figures[(corner, m.group(1), "leaves")] = float(m.group(2))
                figures[(corner, m.group(1), column)] = float(value)
            continue
        m = GRAY_ROW.match(line)
        if m and corner:
            for column, value in zip(GRAY_COLUMNS, m.groups()[3:8]):
                figures[(corner, m.group(1), column)] = float(value)
    if verdict != "PASS":
        sys.exit(f"FAIL: {path} did not pass (verdict {verdict})")
    if not figures:
        sys.exit(f"FAIL: {path} holds no clock-tree or Gray-bus table")
    return figures


reference, new = read(args.reference), read(args.new)
only = sorted(set(reference) ^ set(new))
if only:
    print(f"FAIL: {len(only)} figures in one report only, for example {only[0]}")
    sys.exit(1)
failed = 0
worst = (-1.0, ())
for key in sorted(reference):
    diff = abs(new[key] - reference[key])
    if key[2] == "leaves":
        if diff:
            print(f"FAIL: {key[1]} at {key[0]}: {new[key]:.0f} leaves, {reference[key]:.0f} before")
            failed += 1
        continue
    # the reports give 0.1 ps, so a step of one digit is read as exactly 0.1
    diff = round(diff, 6)
    worst = max(worst, (diff, key))
    if diff > args.limit:
        print(f"FAIL: {key[1]} {key[2]} at {key[0]}: {new[key]:.1f} ps against {reference[key]:.1f} ps")
        failed += 1
print(f"{len(reference)} figures; largest change {worst[0]:.1f} ps ({' '.join(worst[1])}); limit {args.limit} ps")
if failed:
    print(f"compare: FAIL ({failed})")
    sys.exit(1)
print("compare: PASS")
