#!/usr/bin/env python3
"""Compare the register that a clock's port budgets count from in two sign-off sessions.

Reads the .txt and .tsv files that scripts/clock_reference.tcl wrote for a before and an after
design, and optionally both sessions' SPEF files. Prints the mean latency of each, the register
chosen in each and both registers' distance from each mean, how far register latencies moved, the
port's slack and required time, and, with SPEF, the clock-tree nets (CTS names `clknet_*`) whose
total capacitance changed. It is a measurement, not a pass/fail check: it exits 1 only when an
input is missing or can't be read.
"""
import argparse
import sys


def read_txt(path):
    fields = {}
    with open(path) as fh:
        for line in fh:
            key, _, value = line.rstrip("\n").partition("\t")
            if not value:
                raise ValueError(f"{path}: unparsed line {line!r}")
            fields[key] = value
    for key in ("clock", "registers", "mean_ps", "chosen", "port", "slack_ps", "required_ps"):
        if key not in fields:
            raise ValueError(f"{path}: no {key}")
    return fields


def read_tsv(path):
    latency = {}
    with open(path) as fh:
        for line in fh:
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2:
                raise ValueError(f"{path}: unparsed line {line!r}")
            latency[parts[0]] = float(parts[1])
    if not latency:
        raise ValueError(f"{path}: no registers")
    return latency


def spef_caps(path):
    """Total capacitance of every net, by name, in the SPEF's capacitance unit."""
    names, caps, in_map, unit = {}, {}, False, None
    with open(path) as fh:
        for line in fh:
            if line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and len(line.split()) == 2 and not line.startswith("*D_NET"):
                    key, value = line.split()
                    names[key] = value
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                parts = line.split()
                if len(parts) != 3:
                    raise ValueError(f"{path}: unparsed line {line!r}")
                caps[names.get(parts[1], parts[1]).replace("\\", "")] = float(parts[2])
    if not caps:
        raise ValueError(f"{path}: no *D_NET")
    if unit is None:
        raise ValueError(f"{path}: no *C_UNIT")
    return caps, unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="prefix of the before design's clock_reference files")
    parser.add_argument("after", help="prefix of the after design's clock_reference files")
    parser.add_argument("--spef", nargs=2, metavar=("BEFORE", "AFTER"))
    args = parser.parse_args()
    try:
        info = [read_txt(p + ".txt") for p in (args.before, args.after)]
        lat = [read_tsv(p + ".tsv") for p in (args.before, args.after)]
        caps = [spef_caps(p) for p in args.spef] if args.spef else None
        if caps:
            (caps, units) = ([c for c, _ in caps], [u for _, u in caps])
            if units[0] != units[1]:
                raise ValueError(f"the SPEF files' capacitance units differ: {units}")
    except (OSError, ValueError) as err:
        print(f"clock_reference: {err}", file=sys.stderr)
        return 1
    if set(lat[0]) != set(lat[1]):
        print(f"clock_reference: the register sets differ ({len(lat[0])} against {len(lat[1])})", file=sys.stderr)
        return 1
    mean = [float(i["mean_ps"]) for i in info]
    print(f"clock {info[0]['clock']}, {len(lat[0])} registers; port {info[0]['port']}")
    for label, i, m in (("before", info[0], mean[0]), ("after", info[1], mean[1])):
        print(f"{label}: mean latency {m:.4f} ps; chosen {i['chosen']}; "
              f"slack {float(i['slack_ps']):+.3f} ps, required {float(i['required_ps']):.3f} ps")
    print(f"mean moved {mean[1] - mean[0]:+.4f} ps")
    for label, i in (("before", info[0]), ("after", info[1])):
        pin = i["chosen"]
        if pin not in lat[0]:
            print(f"clock_reference: {pin} is in no latency table", file=sys.stderr)
            return 1
        print(f"{label}'s choice {pin}: {lat[0][pin] - mean[0]:+.4f} ps from the before mean, "
              f"{lat[1][pin] - mean[1]:+.4f} ps from the after mean")
    moves = sorted(((lat[1][p] - lat[0][p], p) for p in lat[0]), key=lambda m: -abs(m[0]))
    moved = [m for m in moves if abs(m[0]) >= 0.0005]
    print(f"register latencies: {len(moved)} of {len(moves)} moved by 0.0005 ps or more; "
          f"largest {moves[0][0]:+.4f} ps ({moves[0][1]})")
    for rank, (label, i) in enumerate((("before", 0), ("after", 1))):
        near = sorted(lat[i], key=lambda p: (abs(lat[i][p] - mean[i]), p))[:3]
        print(f"nearest the {label} mean: " + ", ".join(f"{p} {lat[i][p] - mean[i]:+.4f}" for p in near))
    print(f"required time moved {float(info[1]['required_ps']) - float(info[0]['required_ps']):+.3f} ps, "
          f"slack {float(info[1]['slack_ps']) - float(info[0]['slack_ps']):+.3f} ps")
    if caps:
        clock_nets = [n for n in caps[0] if n.startswith("clknet_")]
        if not clock_nets:
            print("clock_reference: no clknet_ net in the before SPEF", file=sys.stderr)
            return 1
        missing = [n for n in clock_nets if n not in caps[1]]
        if missing:
            print(f"clock_reference: {len(missing)} clock nets missing after, e.g. {missing[0]}", file=sys.stderr)
            return 1
        changed = sorted(((caps[1][n] - caps[0][n], n) for n in clock_nets if caps[1][n] != caps[0][n]),
                         key=lambda c: -abs(c[0]))
        print(f"clock-tree nets: {len(changed)} of {len(clock_nets)} changed total capacitance"
              + (f"; largest {changed[0][0]:+.6g} x {units[0]} ({changed[0][0] / caps[0][changed[0][1]]:+.2%}) on {changed[0][1]}"
                 if changed else ""))
        others = sum(1 for n in caps[0] if n in caps[1] and caps[1][n] != caps[0][n]) - len(changed)
        print(f"other nets of before: {others} changed; nets only after: {len(set(caps[1]) - set(caps[0]))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
