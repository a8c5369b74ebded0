#!/usr/bin/env python3
"""Groups of spares in a rule checker's violations, added to the windows that the next round of
flow/eco3/plan.py avoids. A violation counts against a group when its tie net or one of its
cells meets another net or cell there; violations among 1.2 nets alone are listed, not counted."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--drc", required=True)
    parser.add_argument("--placements", required=True)
    parser.add_argument("--avoid", required=True)
    parser.add_argument("--quiet", action="store_true", help="count the violations among 1.2 nets, not list them")
    args = parser.parse_args()

    with open(args.drc) as file:
        text = file.read()
    violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.count("violation type:") != len(violations):
        print(f"FAIL: {args.drc}: {text.count('violation type:')} violations, {len(violations)} read")
        sys.exit(1)

    groups = {}
    owner = {}
    with open(args.placements) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            name, master, x, y, orient, module, group, kind = line.rstrip("\n").split("\t")
            tie_net = f"{module}_tie{group}"
            owner[name] = tie_net
            left = groups.get(tie_net, (y, int(x)))[1]
            groups[tie_net] = (y, min(left, int(x)))

    failed = set()
    held = []
    alone = 0
    for kind, sources, box in violations:
        found = re.findall(r"(net|inst|obs):(\S+)", sources)
        ours = set()
        for source, name in found:
            if source == "net" and name.startswith("spare_"):
                # the final database names a tie net after its tie cell with the suffix _net
                ours.add(re.sub(r"_net$", "", name))
            elif source == "inst" and name in owner:
                ours.add(owner[name])
        if not ours:
            held.append(f"{kind}: {sources.strip()} {box.strip()}")
        elif len(found) > 1:
            failed.update(ours)
        else:
            alone += 1

    with open(args.avoid, "a") as out:
        for tie_net in sorted(failed):
            if tie_net not in groups:
                print(f"FAIL: {tie_net} is in no placement")
                sys.exit(1)
            y, left = groups[tie_net]
            out.write(f"{tie_net}\t{y}\t{left}\n")
    if args.quiet:
        print(f"eco3 failed: {len(held)} violations among 1.2 nets alone")
    else:
        for line in held:
            print(f"eco3 failed: held wiring only, {line}")
    if alone:
        print(f"eco3 failed: {alone} violations of one tie net alone, not counted")
    print(f"eco3 failed: {len(failed)} tie nets in {len(violations) - len(held) - alone} violations"
          + (f": {' '.join(sorted(failed))}" if failed else ""))


if __name__ == "__main__":
    main()
