"""Regenerate every case into a temporary folder and compare it with the committed one."""

import argparse
import contextlib
import io
import os
import sys
import tempfile

import numpy as np

from model import gen_cases
from model import tumen_model as tm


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


def read_hex(path):
    """Values of a $readmemh file."""
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def replay(folder):
    """Rebuild one case from its files alone and list where the expected outputs disagree."""
    meta = read_hex(os.path.join(folder, "meta.hex"))
    files = {name: read_hex(os.path.join(folder, name + ".hex"))
             for name in ("lanes", "strobes", "corr", "report", "config")}
    writes_path = os.path.join(folder, "writes.hex")
    files["writes"] = read_hex(writes_path) if os.path.exists(writes_path) else []
    problems = [f"{name}.hex has {len(files[name])} lines, meta says {meta[k]}"
                for k, name in ((0, "lanes"), (1, "strobes"), (2, "corr"), (3, "report"), (4, "config"), (6, "writes"))
                if len(files[name]) != meta[k]]

    # lanes back to samples, one array per epoch
    marker = int(gen_cases.MARKER_LINE, 16)
    markers = [k for k, column in enumerate(files["lanes"]) if column == marker]
    if not markers or markers[0] != 0:
        return problems + ["lanes.hex does not begin with a marker column"]
    epochs = []
    for k, first in enumerate(markers):
        end = markers[k + 1] if k + 1 < len(markers) else len(files["lanes"])
        samples = []
        for column in files["lanes"][first + 1:end]:
            for byte in range(16):
                samples.append(((column >> (8 * byte)) & 0xFF) ^ 0x80)
        values = np.array(samples, dtype=np.int64) - 128
        if values.min() < -127:
            problems.append(f"epoch {k} holds a -128 sample")
        epochs.append((first, values[0::2], values[1::2]))

    model = tm.TumenModel()
    for entry in files["config"]:
        model.write(entry >> 32, entry & 0xFFFFFFFF)
    if meta[5] & 1 != int(model.config.cir) and not meta[5] & 2:
        problems.append("meta flags disagree with CTRL.CIR")

    # mid-traffic writes: line, address, data
    writes = [(entry >> 44, (entry >> 32) & 0xFFF, entry & 0xFFFFFFFF) for entry in files["writes"]]
    if writes != sorted(writes, key=lambda w: w[0]):
        problems.append("writes.hex is not in line order")
    start_lines = []
    step_lines = []
    for entry in files["strobes"]:
        send_line, start = (entry >> 24) & 0xFFFF, entry & 0xFFFF
        if not entry >> 40 & 1:
            first = max(first for first, _, _ in epochs if first < send_line)
            start_lines.append(first + 1 + start // 8)
            if entry >> 40 & gen_cases.FLAG_STEPS:
                step_lines.append(first + 1 + start // 8)
    start_lines.sort()
    for line, address, _ in writes:
        before = [s for s in start_lines if s <= line]
        after = [s for s in start_lines if s > line]
        # a reset step makes the writes of its gap itself
        if after and after[0] in step_lines:
            continue
        if not before or not gen_cases.WRITE_AFTER_START <= line - before[-1] <= gen_cases.SUBFIELD_COLUMNS \
                or (after and after[0] - line < gen_cases.WRITE_BEFORE_NEXT):
            problems.append(f"write of 0x{address:03x} on line {line} is not well inside a subfield")

    corrections = []
    report = []
    previous_line = {}
    peak_x = 0
    pending = list(writes)
    for entry in files["strobes"]:
        flags, send_line, awv, start = entry >> 40, (entry >> 24) & 0xFFFF, (entry >> 16) & 0x3F, entry & 0xFFFF
        epoch = max(k for k, (first, _, _) in enumerate(epochs) if first < send_line)
        marker_line, samples_i, samples_q = epochs[epoch]
        start_line = marker_line + 1 + start // 8
        if flags & 4:
            model.core_reset()
        if flags & 1:
            continue
        while pending and pending[0][0] < start_line:
            model.write(pending[0][1], pending[0][2])
            pending.pop(0)
        if flags & gen_cases.FLAG_AHB_RESET:
            model.ahb_reset()
        lead = gen_cases.STEP_SEND_AHEAD if flags & gen_cases.FLAG_STEPS else 32
        if not (start_line - send_line >= lead and send_line >= previous_line.get(epoch, send_line - 20) + 20):
            problems.append(f"strobe for {start} on line {send_line} breaks the send window")
        previous_line[epoch] = start_line
        if flags & 2:
            model.abort(awv)
            continue
        result = model.process(samples_i, samples_q, start, awv)
        corrections.extend((a << 40) | (j << 32) | (d << 16) | p for a, j, d, p in result.corrections)
        report.extend((last << 64) | word for last, word in result.report)
        peak_x = max([peak_x] + [gen_cases.cordic_peak_x(p.i, p.q) for p in result.peaks])

    if pending:
        problems.append(f"{len(pending)} writes come after the last subfield")
    if corrections != files["corr"]:
        problems.append("corr.hex differs from a replay of the case files")
    if report != files["report"]:
        problems.append("report.hex differs from a replay of the case files")
    return problems, peak_x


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
        generated = sorted(name for name in os.listdir(scratch) if os.path.isdir(os.path.join(scratch, name)))

    # Other checks keep their bad inputs in tests/cases too, so only the generated cases are replayed.
    peak_x = 0
    for name in generated:
        folder = os.path.join(arguments.cases, name)
        if not os.path.isdir(folder):
            differences.append(f"{name}: missing from {arguments.cases}")
        else:
            try:
                problems, case_peak_x = replay(folder)
                differences += [f"{name}: {problem}" for problem in problems]
                peak_x = max(peak_x, case_peak_x)
            except (OSError, ValueError) as error:
                differences.append(f"{name}: cannot replay ({error})")

    # The phase CORDIC's 17-bit x must pass 32767 in some case, or its top bits go untested.
    print(f"peak CORDIC x {peak_x}")
    if peak_x < 32768:
        differences.append(f"no case drives the phase CORDIC's x past 32767 (peak {peak_x})")

    for difference in differences:
        print(difference)
    print("CASES FAIL" if differences else "CASES PASS")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
