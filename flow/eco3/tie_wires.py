#!/usr/bin/env python3
"""The routed tie nets of the scratch session as a DEF of their own: header, the vias that
they use, and their NETS entries, for read_def -incremental on the placed database."""
import argparse
import re
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def sections(lines):
    found = {}
    name = None
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS|COMPONENTS|PINS|NONDEFAULTRULES) \d+ ;", line)
        if match:
            name = match.group(1)
            found[name] = [index + 1, None]
        elif name and line.startswith(f"END {name}"):
            found[name][1] = index
            name = None
    return found


def entries(lines, span):
    """Entries of a section, each a list of lines from '- name' to its ';'."""
    start, end = span
    current = []
    for line in lines[start:end]:
        if line.lstrip().startswith("- "):
            current = [line]
        elif current:
            current.append(line)
        if current and line.rstrip().endswith(";"):
            yield current
            current = []


def wiring(path, prefix):
    """Each tie net's wiring, whitespace aside."""
    with open(path) as file:
        lines = file.read().split("\n")
    found = sections(lines)
    if "NETS" not in found:
        fail(f"{path} has no NETS section")
    nets = {}
    for entry in entries(lines, found["NETS"]):
        name = entry[0].split()[1]
        if name.startswith(prefix):
            text = " ".join(" ".join(entry).split())
            nets[name] = text[text.index("+ ROUTED"):] if "+ ROUTED" in text else ""
    return nets


def compare(routed, final, prefix, suffix):
    """The final DEF must carry each tie net's wiring exactly as the router wrote it."""
    expected = {name + suffix: text for name, text in wiring(routed, prefix).items()}
    found = wiring(final, prefix)
    differ = sorted(name for name in expected if found.get(name) != expected[name])
    extra = sorted(set(found) - set(expected))
    for name in differ[:5]:
        print(f"FAIL: {name}: wiring differs\n  routed: {expected[name][:300]}\n  final:  {found.get(name, '(missing)')[:300]}")
    for name in extra[:5]:
        print(f"FAIL: {name} is in the final DEF only")
    if differ or extra or not expected:
        fail(f"{len(differ)} tie nets differ, {len(extra)} extra, {len(expected)} routed")
    print(f"eco3 tie wires: the final DEF carries the wiring of all {len(expected)} tie nets as routed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--placed")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--out")
    parser.add_argument("--final", help="compare this DEF's tie nets with the routed ones instead")
    parser.add_argument("--suffix", default="_net", help="of the tie nets' final names")
    args = parser.parse_args()
    if args.final:
        compare(args.routed, args.final, args.prefix, args.suffix)
        return
    if not args.placed or not args.out:
        fail("--placed and --out are needed")

    with open(args.routed) as file:
        routed = file.read().split("\n")
    with open(args.placed) as file:
        placed = file.read().split("\n")
    routed_sections = sections(routed)
    placed_sections = sections(placed)
    for name in ("VIAS", "NETS"):
        if name not in routed_sections:
            fail(f"{args.routed} has no {name} section")

    nets = [entry for entry in entries(routed, routed_sections["NETS"])
            if entry[0].split()[1].startswith(args.prefix)]
    unrouted = [entry[0].split()[1] for entry in nets if not any("ROUTED" in line for line in entry)]
    if not nets:
        fail("no tie nets in the routed DEF")
    if unrouted:
        fail(f"{len(unrouted)} tie nets without wires, first {unrouted[0]}")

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
    print(f"eco3 tie wires: {len(nets)} nets, {len(new_vias)} vias new to the placed design")


if __name__ == "__main__":
    main()
