#!/usr/bin/env python3
"""Release 1.4: the routed nets of the scratch session as a DEF of their own (header, the vias that
they use and their NETS entries), or, with --final, the check that the final DEF carries each of
them exactly as routed. The DEF reading is 1.3's (flow/eco3/tie_wires.py)."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco3"))
from tie_wires import entries, fail, sections  # noqa: E402


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_touched(path):
    names = []
    with open(path) as file:
        for line in file:
            if line.strip() and not line.startswith("#"):
                names.append(line.split("\t")[0].strip())
    if not names:
        fail(f"{path} names no net")
    return set(names)


def net_entries(path, names):
    with open(path) as file:
        lines = file.read().split("\n")
    found = sections(lines)
    if "NETS" not in found:
        fail(f"{path} has no NETS section")
    return lines, found, [entry for entry in entries(lines, found["NETS"]) if plain(entry[0].split()[1]) in names]


def wiring(entry):
    text = " ".join(" ".join(entry).split())
    return text[text.index("+ ROUTED"):] if "+ ROUTED" in text else ""


def compare(routed, final, names):
    _, _, expected = net_entries(routed, names)
    _, _, found = net_entries(final, names)
    expected = {plain(entry[0].split()[1]): wiring(entry) for entry in expected}
    found = {plain(entry[0].split()[1]): wiring(entry) for entry in found}
    missing = sorted(names - set(expected))
    differ = sorted(name for name in expected if found.get(name) != expected[name])
    for name in missing[:5]:
        print(f"FAIL: {name} is not in {routed}")
    for name in differ[:5]:
        print(f"FAIL: {name}: wiring differs\n  routed: {expected[name][:300]}\n  final:  {found.get(name, '(missing)')[:300]}")
    if missing or differ:
        fail(f"{len(missing)} nets missing, {len(differ)} differ of {len(names)}")
    print(f"eco4 wires: the final DEF carries the wiring of all {len(names)} routed nets as routed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, help="the nets to carry, flow/eco4/patch.tcl's touched.txt")
    parser.add_argument("--placed")
    parser.add_argument("--out")
    parser.add_argument("--final", help="compare this DEF's nets with the routed ones instead")
    args = parser.parse_args()
    names = read_touched(args.nets)
    if args.final:
        compare(args.routed, args.final, names)
        return
    if not args.placed or not args.out:
        fail("--placed and --out are needed")

    routed, routed_sections, nets = net_entries(args.routed, names)
    if "VIAS" not in routed_sections:
        fail(f"{args.routed} has no VIAS section")
    with open(args.placed) as file:
        placed = file.read().split("\n")
    placed_sections = sections(placed)
    missing = sorted(names - {plain(entry[0].split()[1]) for entry in nets})
    unrouted = [entry[0].split()[1] for entry in nets if not wiring(entry)]
    if missing:
        fail(f"{len(missing)} nets are not in {args.routed}, first {missing[0]}")
    if unrouted:
        fail(f"{len(unrouted)} nets without wires, first {unrouted[0]}")

    known = set()
    if "VIAS" in placed_sections:
        known = {entry[0].split()[1] for entry in entries(placed, placed_sections["VIAS"])}
    used = set()
    for entry in nets:
        for line in entry:
            used.update(re.findall(r"\)\s+(\S+)\s*(?=NEW|;|$|\()", line))
    new_vias = [entry for entry in entries(routed, routed_sections["VIAS"])
                if entry[0].split()[1] in used and entry[0].split()[1] not in known]

    header = [line for line in routed[:10] if re.match(r"^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS)", line)]
    with open(args.out, "w") as out:
        out.write("\n".join(header) + "\n")
        if new_vias:
            out.write(f"VIAS {len(new_vias)} ;\n")
            for entry in new_vias:
                out.write("\n".join(entry) + "\n")
            out.write("END VIAS\n")
        out.write(f"NETS {len(nets)} ;\n")
        for entry in nets:
            out.write("\n".join(entry) + "\n")
        out.write("END NETS\nEND DESIGN\n")
    print(f"eco4 wires: {len(nets)} nets, {len(new_vias)} vias new to the patched design")


if __name__ == "__main__":
    main()
