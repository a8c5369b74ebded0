#!/usr/bin/env python3
"""Two DEF files of one layout compared line by line: every line must be equal, or differ only
in the threshold flavour of a cell master (_ASAP7_75t_L, _SL or _R). Prints the number of lines
that differ in a flavour and fails on any other difference, or on files of different length.

usage: def_diff.py START.def SWAPPED.def
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
flavour = re.compile(r"_ASAP7_75t_(?:L|SL|R)\b")
try:
    a = open(sys.argv[1]).read().splitlines()
    b = open(sys.argv[2]).read().splitlines()
except OSError as error:
    sys.exit(f"FAIL: {error}")
if not a or not b:
    sys.exit("FAIL: an empty DEF")
if len(a) != len(b):
    print(f"FAIL: {len(a)} lines against {len(b)}")
    sys.exit(1)
swapped = 0
other = []
for number, (x, y) in enumerate(zip(a, b), 1):
    if x == y:
        continue
    if flavour.sub("_ASAP7_75t_V", x) == flavour.sub("_ASAP7_75t_V", y):
        swapped += 1
    else:
        other.append(number)
print(f"{len(a)} lines; {swapped} differ only in a cell's threshold flavour; {len(other)} differ otherwise")
if other:
    print(f"FAIL: first other difference at line {other[0]}:\n  {a[other[0]-1]}\n  {b[other[0]-1]}")
    sys.exit(1)
print("def_diff: PASS")
