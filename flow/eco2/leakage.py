#!/usr/bin/env python3
"""Leakage of every standard cell of the kit at one corner, for ranking threshold swaps.

The kit's Liberty gives leakage as state-dependent leakage_power groups, with no
cell_leakage_power. The groups of one state (one 'when', one group for each supply pin) add up,
and the figure written here is the mean over a cell's states: what OpenSTA reports for a cell
whose states are equally likely. It ranks candidates; sign-off's power check measures the result.

usage: leakage.py CORNER OUT.tsv    (CORNER: SS, TT or FF)
"""
import gzip
import os
import re
import sys

corner, out = sys.argv[1], sys.argv[2]
lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
groups = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}

cell_re = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
unit_re = re.compile(r'leakage_power_unit\s*:\s*"?1(pW|nW|uW)"?')
when_re = re.compile(r'^\s*when\s*:\s*"([^"]*)"')
value_re = re.compile(r"^\s*value\s*:\s*\"?([-0-9.eE+]+)\"?\s*;")
scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}

rows = {}
for vt in ("L", "SL", "R"):
    for group, date in groups.items():
        path = os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}VT_{corner}_nldm_{date}.lib")
        if not os.path.exists(path):
            path += ".gz"
        if not os.path.exists(path):
            sys.exit(f"FAIL: no Liberty file {path}")
        opener = gzip.open if path.endswith(".gz") else open
        unit = None
        cell = None
        in_leakage = False
        values = {}
        with opener(path, "rt") as lib:
            for line in lib:
                m = unit_re.search(line)
                if m:
                    unit = scale[m.group(1)]
                m = cell_re.match(line)
                if m:
                    cell = m.group(1)
                    values[cell] = {}
                    continue
                if "leakage_power" in line and "(" in line and "unit" not in line:
                    in_leakage = True
                    when = ""
                    value = None
                    continue
                if in_leakage:
                    # a group's 'when' and 'value' come in either order
                    m = when_re.match(line)
                    if m:
                        when = m.group(1)
                    m = value_re.match(line)
                    if m:
                        value = float(m.group(1))
                    if "}" in line:
                        if value is None:
                            sys.exit(f"FAIL: a leakage group of {cell} in {path} has no value")
                        states = values[cell]
                        states[when] = states.get(when, 0.0) + value
                        in_leakage = False
        if unit is None:
            sys.exit(f"FAIL: no leakage_power_unit in {path}")
        for name, vals in values.items():
            if not vals:
                sys.exit(f"FAIL: cell {name} in {path} has no leakage value")
            rows[name] = sum(vals.values()) / len(vals) * unit

with open(out, "w") as f:
    f.write(f"# mean state leakage at {corner}, nW, by flow/eco2/leakage.py from the kit's Liberty\n")
    for name in sorted(rows):
        f.write(f"{name}\t{rows[name]:.6f}\n")
print(f"leakage: {len(rows)} cells at {corner} written to {out}")
