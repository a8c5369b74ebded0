#!/usr/bin/env python3
"""Worst setup and hold slack of each mode and corner, and the power figures, from sign-off's
report.json of two runs side by side (for the run records). Setup is the worse of sign-off's
setup and output_setup items, hold of hold and output_hold.

usage: signoff_table.py BEFORE/report.json AFTER/report.json [--names 1.1 1.2]
"""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--names", nargs=2, default=["before", "after"])
args = parser.parse_args()


def read(path):
    report = json.load(open(path))
    items = report["checks"]["slack"]["items"]
    worst = {}
    for item in items:
        m = re.match(r"^(output_)?(setup|hold)/(\w+)/(\w+)$", item["name"])
        if not m:
            continue
        value = re.match(r"^(-?[0-9.e+-]+) ns", item["text"])
        if not value:
            sys.exit(f"FAIL: {path}: item {item['name']} does not parse: {item['text']}")
        key = (m.group(3), m.group(2), m.group(4))
        worst[key] = min(worst.get(key, 1e9), float(value.group(1)) * 1000)
    if not worst:
        sys.exit(f"FAIL: {path} has no slack items")
    return worst, report["figures"], report["verdict"]


before, after = read(args.before), read(args.after)
print(f"worst slack (ps)          {args.names[0]:>10} {args.names[1]:>10}")
for key in sorted(before[0], key=lambda k: (k[0], k[1] == "hold", ["SS", "TT", "FF"].index(k[2]) if k[2] in ("SS", "TT", "FF") else 9)):
    print(f"{key[0]:6} {key[1]:6} {key[2]:4}          {before[0][key]:10.1f} {after[0].get(key, float('nan')):10.1f}")
print()
for figure in ("leakage_power_mw", "power_mw", "macro_power_mw", "ir_drop_pct", "setup_slack_ns", "hold_slack_ns",
               "cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
    if figure in before[1] or figure in after[1]:
        print(f"{figure:24} {before[1].get(figure, '-')!s:>22} {after[1].get(figure, '-')!s:>22}")
