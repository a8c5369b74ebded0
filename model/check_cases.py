"""Regenerate every case into a temporary folder and compare it with the committed one."""

import argparse
import contextlib
import io
import os
import sys
import tempfile

from model import gen_cases


def case_files(root):
    """Relative paths of the generated files under root."""
    found = set()
    for folder, _, names in os.walk(root):
        for name in names:
            if name.endswith(".hex"):
                found.add(os.path.relpath(os.path.join(folder, name), root))
    return found


def compare(expected_root, actual_root):
    """List of differences between two case trees."""
    differences = []
    expected = case_files(expected_root)
    actual = case_files(actual_root)
    for path in sorted(expected - actual):
        differences.append(f"{path}: committed but no longer generated")
    for path in sorted(actual - expected):
        differences.append(f"{path}: generated but not committed")
    for path in sorted(expected & actual):
        with open(os.path.join(expected_root, path)) as handle:
            old = handle.read().splitlines()
        with open(os.path.join(actual_root, path)) as handle:
            new = handle.read().splitlines()
        if old == new:
            continue
        line = next((k for k, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
        differences.append(f"{path}: differs from line {line + 1} ({len(old)} committed, {len(new)} generated lines)")
    return differences


def main():
    """Command line entry; returns the exit status."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default="tests/cases")
    arguments = parser.parse_args()
    if not os.path.isdir(arguments.cases):
        print(f"CASES FAIL: no folder {arguments.cases}")
        return 1

    with tempfile.TemporaryDirectory() as scratch:
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.write_cases(scratch)
        differences = compare(arguments.cases, scratch)

    for difference in differences:
        print(difference)
    print("CASES FAIL" if differences else "CASES PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
