#!/usr/bin/env python3
"""Release 1.4: the router's rule violations that the fix brings. The report of a session on the
1.4 database is compared with the report of the same kind on 1.3 (each violation by its type,
sources and box): a violation that 1.3's report lacks is new and fails the stage; one that
only 1.3 had is listed as gone."""
import argparse
import re
import sys


def read(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        print(f"FAIL: {path}: {error}")
        sys.exit(1)
    found = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)\n", text)
    if text.count("violation type:") != len(found):
        print(f"FAIL: {path}: {text.count('violation type:')} violations, {len(found)} read")
        sys.exit(1)
    return [(kind.strip(), " ".join(sorted(sources.split())), box.strip()) for kind, sources, box in found]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the 1.3 report")
    parser.add_argument("--report", required=True, help="the 1.4 report")
    parser.add_argument("--label", default="eco4 drc")
    parser.add_argument("--nets", help="the routed nets (touched.txt): with --avoid, a new violation of one of them "
                                       "adds its box, widened by --margin, to the boxes that the next round's router avoids")
    parser.add_argument("--avoid", help="file of boxes to avoid, appended to")
    parser.add_argument("--margin", type=float, default=0.06, help="um")
    args = parser.parse_args()
    start = read(args.start)
    report = read(args.report)
    before = set(start)
    after = set(report)
    new = [violation for violation in report if violation not in before]
    gone = [violation for violation in start if violation not in after]
    for kind, sources, box in new[:20]:
        print(f"FAIL: new: {kind}: {sources} {box}")
    for kind, sources, box in gone[:20]:
        print(f"{args.label}: gone: {kind}: {sources} {box}")
    print(f"{args.label}: {len(report)} violations against 1.3's {len(start)}: {len(new)} new, {len(gone)} gone")
    if new and args.avoid and args.nets:
        with open(args.nets) as file:
            routed = {line.split("\t")[0].strip() for line in file if line.strip() and not line.startswith("#")}
        with open(args.avoid, "a") as out:
            for kind, sources, box in new:
                nets = {source[4:].replace("\\[", "[").replace("\\]", "]") for source in sources.split()
                        if source.startswith("net:")}
                match = re.fullmatch(r"\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)", box)
                if not nets & routed or not match:
                    print(f"FAIL: {kind}: {sources} {box}: no routed net of the fix to move")
                    continue
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                m = args.margin
                out.write(f"{match.group(5)}\t{x0 - m:.3f}\t{y0 - m:.3f}\t{x1 + m:.3f}\t{y1 + m:.3f}\t{kind}: {sources}\n")
                print(f"{args.label}: the next round avoids {match.group(5)} ({x0 - m:.3f}, {y0 - m:.3f}) - "
                      f"({x1 + m:.3f}, {y1 + m:.3f})")
    sys.exit(1 if new else 0)


if __name__ == "__main__":
    main()
