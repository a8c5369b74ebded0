#!/usr/bin/env python3
"""Endpoint slacks of two timing sessions of one database, compared (flow/eco2/run.sh).

Both files hold 'endpoint<TAB>slack<TAB>clock' lines, slack in ps, as flow/eco2 writes them
(the clock column may be left out). The check fails
when an endpoint is in one file only, a line does not parse, or two slacks differ by the limit
or more.

usage: compare_endpoints.py A.tsv B.tsv --limit PS
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("a")
parser.add_argument("b")
parser.add_argument("--limit", type=float, required=True)
args = parser.parse_args()


def read(path):
    slacks = {}
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                name, slack = fields[0], float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"FAIL: {path}:{number} does not parse: {line!r}")
            if len(fields) not in (2, 3) or not name:
                sys.exit(f"FAIL: {path}:{number} does not parse: {line!r}")
            slacks[name] = slack
    if not slacks:
        sys.exit(f"FAIL: {path} holds no endpoint")
    return slacks


a, b = read(args.a), read(args.b)
only = sorted(set(a) ^ set(b))
if only:
    print(f"FAIL: {len(only)} endpoints in one file only, for example {only[0]}")
    sys.exit(1)
worst = max(a, key=lambda name: abs(a[name] - b[name]))
diff = abs(a[worst] - b[worst])
print(f"endpoints: {len(a)}; largest difference {diff:.4f} ps at {worst} ({a[worst]:.4f} against {b[worst]:.4f}); limit {args.limit} ps")
if diff >= args.limit:
    print("compare_endpoints: FAIL")
    sys.exit(1)
print("compare_endpoints: PASS")
