#!/usr/bin/env python3
"""The 1.4 DEF against 1.3's for a metal-only change. Every 1.3 component, fill included, keeps its
master, place and orientation, and none is added or removed. Every 1.3 net outside the plan keeps
its pins and wiring exactly; the plan's nets may change, and only they may be new. Pins, special
nets and everything outside the sections stay equal; via definitions may only be added.

usage: def_diff_eco4.py START.def FINAL.def --plan NETS.tsv
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "eco3"))
from def_diff import fail, read  # noqa: E402

SHOWN = 10


def plain(name):
    # DEF escapes brackets and dividers inside a name; the plan names nets as the database does
    return re.sub(r"\\(.)", r"\1", name)


def read_plan(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    nets = []
    for count, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        name = line.split("\t")[0].strip()
        if not name or " " in name:
            fail(f"{path}:{count}: line not understood: {line[:80]!r}")
        if name in nets:
            fail(f"{path}:{count}: net {name} twice")
        nets.append(name)
    return nets


def split_vias(head):
    """The header without its VIAS section, and that section's entries by name."""
    rest, vias, entry, inside = [], {}, [], False
    for line in head:
        if re.match(r"^VIAS \d+ ;$", line):
            inside = True
            rest.append("VIAS ;")
            continue
        if inside and line == "END VIAS":
            inside = False
            continue
        if not inside:
            rest.append(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            text = " ".join(" ".join(entry).split())
            vias[text.split()[1]] = text
            entry = []
    return rest, vias


def pins(text):
    return re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])


def wiring(text):
    return text.split(" + ", 1)[1] if " + " in text else ""


def placement(text):
    fields = text.split()
    return fields[2], " ".join(fields[3:])


def main():
    parser = argparse.ArgumentParser(usage=__doc__.split("usage: ")[1])
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--plan", required=True, help="nets that may change, one a line, a tab, a description")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    start_head, start = read(args.start)
    final_head, final = read(args.final)
    start_head, start_vias = split_vias(start_head)
    final_head, final_vias = split_vias(final_head)
    problems = []

    # header, pins and special nets
    if start_head != final_head:
        line = next(i for i, (a, b) in enumerate(zip(start_head + [""], final_head + [""])) if a != b)
        problems.append(f"outside the sections, line {line + 1} of the header without vias: "
                        f"{start_head[line][:80]!r} against {final_head[line][:80]!r}")
    for name in ("PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            changed = sorted(k for k in set(start[name]) | set(final[name]) if start[name].get(k) != final[name].get(k))
            problems.append(f"{name}: {len(changed)} entries differ, first {changed[0]}")
    vias_changed = sorted(name for name in start_vias if final_vias.get(name) != start_vias[name])
    vias_added = sorted(set(final_vias) - set(start_vias))
    for name in vias_changed:
        problems.append(f"via definition {name} of 1.3 {'removed' if name not in final_vias else 'changed'}")

    # components
    equal = fill = 0
    for cell, text in start["COMPONENTS"].items():
        other = final["COMPONENTS"].get(cell)
        if other == text:
            equal += 1
            fill += text.split()[2].startswith("FILLER")
        elif other is None:
            problems.append(f"component {cell} removed")
        else:
            (master, place), (new_master, new_place) = placement(text), placement(other)
            if master != new_master:
                problems.append(f"component {cell} changed its master from {master} to {new_master}")
            if place != new_place:
                problems.append(f"component {cell} changed from {place.rstrip(' ;')} to {new_place.rstrip(' ;')}")
    added = sorted(set(final["COMPONENTS"]) - set(start["COMPONENTS"]))
    for cell in added:
        problems.append(f"component {cell} is new ({final['COMPONENTS'][cell].split()[2]})")

    # nets, by the names that the plan uses
    names = {}
    for section in (start["NETS"], final["NETS"]):
        for net in section:
            names.setdefault(plain(net), set()).add(net)
    clashes = sorted(name for name, spelled in names.items() if len(spelled) > 1)
    if clashes:
        fail(f"DEF net names {' '.join(sorted(names[clashes[0]]))} are one name once unescaped")
    planned = set(plan)
    final_names = {plain(name) for name in final["NETS"]}
    missing = [net for net in plan if plain(net) not in final_names]
    for net in missing:
        problems.append(f"plan net {net} is not in {args.final}")

    outside = same = 0
    for net, text in start["NETS"].items():
        if plain(net) in planned:
            continue
        outside += 1
        other = final["NETS"].get(net)
        if other == text:
            same += 1
        elif other is None:
            problems.append(f"net {plain(net)} outside the plan removed")
        else:
            lost = sorted(set(pins(text)) - set(pins(other)))
            gained = sorted(set(pins(other)) - set(pins(text)))
            what = []
            if gained:
                what.append("gained " + " ".join(f"{cell}/{pin}" for cell, pin in gained[:3]))
            if lost:
                what.append("lost " + " ".join(f"{cell}/{pin}" for cell, pin in lost[:3]))
            if wiring(text) != wiring(other):
                what.append("changed its wiring")
            problems.append(f"net {plain(net)} outside the plan {', '.join(what) or 'changed'}")
    new_nets = [net for net in final["NETS"] if net not in start["NETS"]]
    for net in new_nets:
        if plain(net) not in planned:
            problems.append(f"net {plain(net)} is new and not in the plan")

    # the plan's nets
    rows = []
    for net in plan:
        spelled = next(iter(names.get(plain(net), {net})))
        old, new = start["NETS"].get(spelled), final["NETS"].get(spelled)
        if old is None and new is None:
            rows.append((net, "absent", "", "", ""))
            continue
        if old is None:
            rows.append((net, "new", str(len(pins(new))), "", "new"))
            continue
        if new is None:
            rows.append((net, "removed", "", str(len(pins(old))), ""))
            continue
        gained = len(set(pins(new)) - set(pins(old)))
        lost = len(set(pins(old)) - set(pins(new)))
        state = "changed" if new != old else "unchanged"
        rows.append((net, state, str(gained), str(lost), "changed" if wiring(new) != wiring(old) else "equal"))

    print(f"components: {equal:,} of {len(start['COMPONENTS']):,} 1.3 components with equal master, place "
          f"and orientation ({fill:,} of them fill), {len(added)} added, "
          f"{len(set(start['COMPONENTS']) - set(final['COMPONENTS']))} removed")
    print(f"nets: {same:,} of {outside:,} 1.3 nets outside the plan with equal pins and wiring")
    print(f"plan: {len(plan)} nets in {args.plan}; "
          + ", ".join(f"{sum(1 for row in rows if row[1] == state)} {state}"
                      for state in ("changed", "unchanged", "new", "removed", "absent")))
    print(f"via definitions: {len(start_vias) - len(vias_changed)} of {len(start_vias)} kept, {len(vias_added)} added"
          + (f" ({' '.join(vias_added[:6])})" if vias_added else ""))
    print(f"pins, special nets and the header: "
          f"{'equal' if not any(p.startswith(('outside', 'PINS', 'SPECIALNETS')) for p in problems) else 'differ'}")
    if rows:
        print()
        width = max(len(row[0]) for row in rows)
        print(f"{'plan net':{width}}  {'state':9} {'gained':>6} {'lost':>5}  wiring")
        for net, state, gained, lost, wires in rows:
            print(f"{net:{width}}  {state:9} {gained:>6} {lost:>5}  {wires}".rstrip())
        print()
    for problem in problems[:SHOWN]:
        print(f"FAIL: {problem}")
    if len(problems) > SHOWN:
        print(f"FAIL: {len(problems) - SHOWN} more not shown")
    if problems:
        fail(f"differences beyond the plan: {len(problems)}")
    print("def_diff: PASS")


if __name__ == "__main__":
    main()
