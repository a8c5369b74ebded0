#!/usr/bin/env python3
"""The 1.3 DEF against 1.2's, section by section. Every 1.2 component must stay as it was, fill
inside a spare window aside; new components may only be spares, their ties and fill. Every 1.2
net must keep its pins and wiring exactly; new nets may only be tie nets that join spare pins.
Pins, special nets and everything ahead of the components must be equal.

usage: def_diff.py START.def FINAL.def
"""
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SPARE = re.compile(r"spare_[a-z0-9]+_\d\d_[a-z0-9]+$")
TIE_NET = re.compile(r"spare_[a-z0-9]+_\d\d_tie\d+_net$")
FILL = re.compile(r"FILLER")


def fail(message):
    print(f"FAIL: {message}")
    print("def_diff: FAIL")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        fail(str(error))
    if not any(line.startswith("DESIGN ") for line in lines):
        fail(f"{path} is no DEF")
    head, sections, current, entry = [], {}, None, []
    for line in lines:
        match = re.match(r"^(\w+) \d+ ;$", line)
        if match and match.group(1) in SECTIONS:
            current = match.group(1)
            sections[current] = {}
            head.append(f"{current} ;")
            continue
        if current and line == f"END {current}":
            current = None
            continue
        if current is None:
            head.append(line)
            continue
        if line.lstrip().startswith("- "):
            entry = [line]
        elif entry:
            entry.append(line)
        else:
            fail(f"{path}: {current}: line outside an entry: {line[:80]!r}")
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1]
            if name in sections[current]:
                fail(f"{path}: {current}: {name} twice")
            sections[current][name] = " ".join(" ".join(entry).split())
            entry = []
    for name in SECTIONS:
        if name not in sections:
            fail(f"{path} has no {name} section")
    return head, sections


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start_head, start = read(sys.argv[1])
    final_head, final = read(sys.argv[2])
    problems = []

    if start_head != final_head:
        line = next(i for i, (a, b) in enumerate(zip(start_head + [""], final_head + [""])) if a != b)
        problems.append(f"outside the sections, line {line + 1}: {start_head[line][:80]!r} against {final_head[line][:80]!r}")
    for name in ("PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            changed = sorted(k for k in set(start[name]) | set(final[name]) if start[name].get(k) != final[name].get(k))
            problems.append(f"{name}: {len(changed)} entries differ, first {changed[0]}")

    # components
    fill_removed = spares = fill_added = 0
    for cell, text in start["COMPONENTS"].items():
        if final["COMPONENTS"].get(cell) == text:
            continue
        master = text.split()[2]
        if cell not in final["COMPONENTS"] and FILL.match(master):
            fill_removed += 1
        else:
            problems.append(f"component {cell} {'removed' if cell not in final['COMPONENTS'] else 'changed'}")
    for cell, text in final["COMPONENTS"].items():
        if cell in start["COMPONENTS"]:
            continue
        if SPARE.match(cell):
            spares += 1
        elif FILL.match(text.split()[2]):
            fill_added += 1
        else:
            problems.append(f"component {cell} is new and no spare or fill")

    # nets
    equal = 0
    for net, text in start["NETS"].items():
        if final["NETS"].get(net) == text:
            equal += 1
        else:
            problems.append(f"net {net} {'removed' if net not in final['NETS'] else 'changed its pins or wiring'}")
    ties = 0
    for net, text in final["NETS"].items():
        if net in start["NETS"]:
            continue
        pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        if not TIE_NET.match(net) or not pins or any(not SPARE.match(cell) for cell, _ in pins):
            problems.append(f"net {net} is new and no tie net of spare pins alone")
        else:
            ties += 1

    print(f"components: {len(start['COMPONENTS'])} of 1.2, {fill_removed} fill cells removed, "
          f"{spares} spares and ties and {fill_added} fill cells added")
    print(f"nets: {equal} of {len(start['NETS'])} 1.2 nets with equal pins and wiring, {ties} tie nets added")
    print(f"pins, special nets and the header: {'equal' if not any(p.startswith(('outside', 'PINS', 'SPECIALNETS')) for p in problems) else 'differ'}")
    for problem in problems[:10]:
        print(f"FAIL: {problem}")
    if problems:
        fail(f"{len(problems)} differences beyond the spares")
    print("def_diff: PASS")


if __name__ == "__main__":
    main()
