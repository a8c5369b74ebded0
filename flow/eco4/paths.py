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
    negative = [key for key, value in worst.items() if value < 0]
    print(f"eco4-paths: {'FAIL' if negative else 'PASS'}, {len(negative)} negative")
    sys.exit(1 if negative else 0)


if __name__ == "__main__":
    main()
