#!/usr/bin/env python3
"""Release 1.4: the slacks through the fix's nets before (1.3) and after (1.4), from the tables of
flow/eco4/paths.tcl, one for each release, mode and corner. A table that is missing or holds no
row fails."""
import csv
import os
import sys

RELEASES = (("eco3", "1.3"), ("eco4", "1.4"))
MODES = ("func", "shift")
CORNERS = ("ss", "ff")


def read(folder, release, mode, corner):
    path = os.path.join(folder, f"{release}.{mode}.{corner}.tsv")
    if not os.path.exists(path):
        print(f"FAIL: no table {path}; see its .log")
        sys.exit(1)
    with open(path) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        print(f"FAIL: {path} holds no row")
        sys.exit(1)
    return {row["net"]: row for row in rows}


MOVE_LIMIT_PS = 0.5


def read_endpoints(folder, release, mode, corner):
    path = os.path.join(folder, f"{release}.{mode}.{corner}.tsv.endpoints")
    if not os.path.exists(path):
        print(f"FAIL: no endpoint table {path}")
        sys.exit(1)
    table = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                table[(fields[0], fields[1])] = (float(fields[2]), fields[3] == "1")
            except (IndexError, ValueError):
                print(f"FAIL: {path}:{number} does not parse: {line!r}")
                sys.exit(1)
    if not table:
        print(f"FAIL: {path} holds no endpoint")
        sys.exit(1)
    return table


def compare_endpoints(folder):
    """Endpoints whose worst path, in both releases, passes no pin of a fix net and whose slack moved by more than the limit."""
    print()
    print(f"Endpoints whose worst path passes no pin of a fix net and whose slack moved by more than {MOVE_LIMIT_PS} ps")
    moved = []
    for mode in MODES:
        for corner in CORNERS:
            before = read_endpoints(folder, "eco3", mode, corner)
            after = read_endpoints(folder, "eco4", mode, corner)
            only = set(before) ^ set(after)
            if only:
                print(f"FAIL: {mode} {corner}: {len(only)} endpoints in one release only, e.g. {sorted(only)[0]}")
                sys.exit(1)
            count = 0
            largest = 0.0
            for key, (slack, touched) in after.items():
                old, old_touched = before[key]
                delta = slack - old
                if touched or old_touched:
                    continue
                count += 1
                largest = max(largest, abs(delta))
                if abs(delta) > MOVE_LIMIT_PS:
                    moved.append((mode, corner, key[0], key[1], old, slack, delta))
            print(f"  {mode} {corner}: {count} endpoint checks whose worst path passes no fix net, largest move {largest:.3f} ps")
    for mode, corner, pin, side, old, new, delta in sorted(moved, key=lambda row: -abs(row[6]))[:30]:
        check = "setup" if side == "max" else "hold"
        print(f"  moved: {mode} {corner} {check} {pin}: {old:+.3f} -> {new:+.3f} ps ({delta:+.3f})")
    print(f"  {len(moved)} moved by more than {MOVE_LIMIT_PS} ps")
    return moved


def main():
    folder = sys.argv[1]
    tables = {(release, mode, corner): read(folder, release, mode, corner)
              for release, _ in RELEASES for mode in MODES for corner in CORNERS}
    nets = list(tables[("eco4", "func", "ss")])
    print("Worst slack through each net of the fix, ps (sign-off parasitics of each release); '-' where")
    print("no constrained path passes or the net does not exist in that release")
    print(f"{'net':24} {'mode':5} {'corner':6} {'setup 1.3':>9} {'setup 1.4':>9} {'hold 1.3':>9} {'hold 1.4':>9}  setup endpoint (1.4)")
    worst = {}
    for net in nets:
        for mode in MODES:
            for corner in CORNERS:
                before = tables[("eco3", mode, corner)].get(net, {})
                after = tables[("eco4", mode, corner)][net]
                print(f"{net:24} {mode:5} {corner:6} {before.get('setup_ps', '-'):>9} {after['setup_ps']:>9} "
                      f"{before.get('hold_ps', '-'):>9} {after['hold_ps']:>9}  {after['setup_endpoint']}")
                for check in ("setup_ps", "hold_ps"):
                    if after[check] not in ("-", ""):
                        key = (check, mode, corner)
                        worst[key] = min(worst.get(key, float("inf")), float(after[check]))
    print()
    for (check, mode, corner), value in sorted(worst.items()):
        print(f"worst {check[:-3]} through the fix, {mode} {corner}: {value:+.1f} ps")
    moved = compare_endpoints(folder)
    negative = [key for key, value in worst.items() if value < 0]
    print(f"eco4-paths: {'FAIL' if negative else 'PASS'}, {len(negative)} negative")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()
