#!/usr/bin/env python3
"""Tie nets in the scratch router's violations, added to the windows that the next round of
flow/eco3/plan.py avoids. Violations among held 1.2 wires alone are listed, not counted."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--placements", required=True)
    parser.add_argument("--avoid", required=True)
    args = parser.parse_args()

    with open(args.drc) as file:
        text = file.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.count("violation type:") != len(violations):
        print(f"FAIL: {args.drc}: {text.count('violation type:')} violations, {len(violations)} read")
        sys.exit(1)
    failed = set()
    held = []
    for kind, sources, box in violations:
        nets = re.findall(r"net:(\S+)", sources)
        ties = [net for net in nets if net.startswith("spare_")]
        failed.update(ties)
        if not ties:
            held.append(f"{kind}: {sources.strip()} {box.strip()}")

    groups = {}
    with open(args.placements) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient, module, group, kind = line.rstrip("\n").split("\t")
            tie_net = f"{module}_tie{group}"
            left = groups.get(tie_net, (y, int(x)))[1]
            groups[tie_net] = (y, min(left, int(x)))
    with open(args.avoid, "a") as out:
        for tie_net in sorted(failed):
            if tie_net not in groups:
                print(f"FAIL: {tie_net} is in no placement")
                sys.exit(1)
            y, left = groups[tie_net]
            out.write(f"{tie_net}\t{y}\t{left}\n")
    for line in held:
        print(f"eco3 failed: held wiring only, {line}")
    print(f"eco3 failed: {len(failed)} tie nets in {len(violations) - len(held)} violations"
          + (f": {' '.join(sorted(failed))}" if failed else ""))


if __name__ == "__main__":
    main()
