#!/usr/bin/env python3
"""Where the leakage of 1.2 stays: sign-off's instance table (power/instances.tsv) split by what
happened to each standard cell in the swap: kept by rule (clock network, synchronizer, Gray
pointer; kept.tsv from flow/eco2/report.tcl), swapped (swaps.tsv), or left on its flavour (a
candidate whose paths had no room, or a cell with no slower flavour). Macros are left out.

usage: leakage_left.py INSTANCES.tsv SWAPS.tsv KEPT.tsv
"""
import collections
import csv
import sys

if len(sys.argv) != 4:
    sys.exit(__doc__)
instances, swaps_file, kept_file = sys.argv[1:]
swaps = {}
for line in open(swaps_file):
    if line.startswith("#"):
        continue
    name, old, new, _pass = line.rstrip("\n").split("\t")
    swaps[name] = (old, new)
kept = dict(line.rstrip("\n").split("\t") for line in open(kept_file))
if not swaps or not kept:
    sys.exit("FAIL: empty swap or kept list")
rows = collections.defaultdict(lambda: [0, 0.0])
total = 0.0
for row in csv.DictReader(open(instances), delimiter="\t"):
    cell = row["cell"]
    if cell.startswith("fake") or cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    leak = float(row["leakage_w"]) * 1e6
    flavour = cell.rsplit("_", 1)[1]
    name = row["instance"]
    if name in kept:
        key = f"kept: {kept[name]}, {flavour}"
    elif name in swaps:
        key = f"swapped to {flavour}"
    else:
        key = f"not swapped, {flavour}"
    rows[key][0] += 1
    rows[key][1] += leak
    total += leak
print(f"standard-cell leakage {total:.1f} uW, by what the swap did to each cell")
print(f"{'':40} {'cells':>7} {'uW':>8} {'share':>7}")
for key in sorted(rows, key=lambda k: -rows[k][1]):
    count, leak = rows[key]
    print(f"{key:40} {count:7d} {leak:8.1f} {100 * leak / total:6.1f}%")
