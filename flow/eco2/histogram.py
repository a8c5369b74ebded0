#!/usr/bin/env python3
"""Slack histogram of one clock's endpoints, before and after, from two endpoint files of
flow/eco2 ('endpoint<TAB>slack<TAB>clock', ps).

usage: histogram.py BEFORE.tsv AFTER.tsv --clock core_clk [--bins 0,10,20,...]
"""
import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--clock", required=True)
parser.add_argument("--bins", default="0,10,20,30,40,50,75,100,150,200,300,400,600")
args = parser.parse_args()
edges = [float(v) for v in args.bins.split(",")]


def read(path):
    slacks = []
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"FAIL: {path}:{number} is not endpoint, slack, clock")
        if fields[2] == args.clock:
            slacks.append(float(fields[1]))
    if not slacks:
        sys.exit(f"FAIL: {path} has no endpoint of {args.clock}")
    return slacks


def counts(slacks):
    row = [0] * (len(edges) + 1)
    for s in slacks:
        i = 0
        while i < len(edges) and s >= edges[i]:
            i += 1
        row[i] += 1
    return row


before, after = read(args.before), read(args.after)
labels = [f"< {edges[0]:g}"] + [f"{a:g} to {b:g}" for a, b in zip(edges, edges[1:])] + [f">= {edges[-1]:g}"]
print(f"{args.clock} endpoints, setup slack (ps): {len(before)} before, {len(after)} after")
print(f"{'slack':>14} {'before':>8} {'after':>8}")
for label, b, a in zip(labels, counts(before), counts(after)):
    print(f"{label:>14} {b:8d} {a:8d}")
print(f"{'worst':>14} {min(before):8.1f} {min(after):8.1f}")
