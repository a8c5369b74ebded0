#!/usr/bin/env python3
"""Vectors for the peak, tracker, divider, CORDIC and report unit testbenches, from the reference model.

Usage: back_vectors.py UNIT NUM_PATHS OUT_FILE [--seed N] [--bad]
Each file holds 64-bit hex words for $readmemh; word 0 is the number of cases.
--bad corrupts one expected value, so that a testbench can be seen to fail.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model import tumen_model as tm  # noqa: E402

LIMIT = 16384


def component(rng, scale):
    return rng.randint(-scale, scale)


def word_of(taps, w):
    word = 0
    for k, (i, q) in enumerate(taps[2 * w:2 * w + 2]):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * k)
    return word


def peak_cases(rng):
    """Tap sets: random, sparse, ties, edges, flat and few peaks."""
    cases = []
    for _ in range(40):
        cases.append([(component(rng, LIMIT), component(rng, LIMIT)) for _ in range(128)])
    for _ in range(20):
        taps = [(component(rng, 60), component(rng, 60)) for _ in range(128)]
        for _ in range(rng.randint(0, 6)):
            d = rng.randrange(128)
            taps[d] = (component(rng, LIMIT), component(rng, LIMIT))
        cases.append(taps)
    # equal powers everywhere a peak can be
    for _ in range(8):
        value = rng.choice([(3, 4), (4, 3), (-5, 0), (0, 5)])
        taps = [(0, 0)] * 128
        for d in rng.sample(range(0, 128, 2), rng.randint(1, 20)):
            taps[d] = value
        cases.append(taps)
    # plateaus and ties between neighbours
    for _ in range(8):
        level = rng.randint(1, 100)
        taps = [(rng.choice([level, level, 0]), 0) for _ in range(128)]
        cases.append(taps)
    # peaks at taps 0 and 127, extremes of the range
    taps = [(0, 0)] * 128
    taps[0] = (-LIMIT, -LIMIT)
    taps[127] = (LIMIT, -LIMIT)
    cases.append(taps)
    taps = [(1, 0)] * 128
    taps[127] = (2, 0)
    cases.append(taps)
    taps = [(5, 5)] * 128
    taps[0] = (6, 5)
    cases.append(taps)
    # no peak at all, one peak, two peaks
    cases.append([(0, 0)] * 128)
    cases.append([(d, 0) for d in range(128)])
    cases.append([(128 - d, 0) for d in range(128)])
    taps = [(0, 0)] * 128
    taps[64] = (-LIMIT, 0)
    cases.append(taps)
    taps = [(0, 0)] * 128
    taps[10] = (0, 7)
    taps[11] = (7, 0)
    taps[126] = (0, -7)
    cases.append(taps)
    return cases


def entry_words(peaks, num_paths):
    words = []
    for e in range(num_paths):
        if e < len(peaks):
            p = peaks[e]
            words += [p.tap, p.power_before, p.power, p.power_after,
                      (p.i & 0xFFFF) | ((p.q & 0xFFFF) << 16)]
        else:
            words += [0, 0, 0, 0, 0]
    return words


def make_peak(rng, num_paths, bad):
    words = []
    cases = peak_cases(rng)
    for n, taps in enumerate(cases):
        abort_at = rng.randint(1, 63) if n % 7 == 3 else 0
        words.append(abort_at)
        words += [word_of(taps, w) for w in range(64)]
        peaks = tm.peak_list(taps, num_paths)
        words.append(len(peaks))
        words += entry_words(peaks, num_paths)
    if bad:
        words[65 + 1 + 2] ^= 1
    return [len(cases)] + words


def random_peak(rng, tap=None):
    """A list entry with a, b, c of a local peak."""
    style = rng.randrange(6)
    b = rng.randint(1, 1 << 29)
    if style == 0:
        a, c = rng.randrange(b), rng.randint(0, b)
    elif style == 1:
        a = c = rng.randrange(b)
    elif style == 2:
        a, c = rng.randrange(b), b
    elif style == 3:
        a, c = 0, 0
    elif style == 4:
        a, c = b - 1, rng.randint(0, b)
    else:
        b = rng.randint(1, 50)
        a, c = rng.randrange(b), rng.randint(0, b)
    if tap is None:
        tap = rng.randrange(128)
    i, q = rng.choice([
        (component(rng, LIMIT), component(rng, LIMIT)),
        (-LIMIT, 0), (LIMIT, 0), (0, LIMIT), (0, -LIMIT), (-LIMIT, -LIMIT), (LIMIT, LIMIT),
        (-LIMIT, LIMIT), (-1, 0), (0, 0), (component(rng, 3), component(rng, 3))])
    return tm.Peak(tap, a, b, c, i, q)


def make_divider(rng, bad):
    words = []
    peaks = [random_peak(rng) for _ in range(400)]
    peaks += [tm.Peak(0, 5, 5, 5, 0, 0), tm.Peak(0, 1 << 29, (1 << 29) + 1, 0, 0, 0),
              tm.Peak(127, 0, 1 << 29, 1 << 29, 0, 0), tm.Peak(127, 1 << 29, 1 << 29, 0, 0, 0)]
    peaks = [p for p in peaks if p.power > p.power_before and p.power >= p.power_after]
    for p in peaks:
        words += [p.tap, p.power_before, p.power, p.power_after, tm.interpolate(p)]
    if bad:
        words[4] ^= 1
    return [len(peaks)] + words


def make_cordic(rng, bad):
    words = []
    values = [(component(rng, LIMIT), component(rng, LIMIT)) for _ in range(400)]
    values += [(-LIMIT, 0), (LIMIT, 0), (0, 0), (0, LIMIT), (0, -LIMIT), (-LIMIT, -LIMIT),
               (-LIMIT, LIMIT), (LIMIT, -LIMIT), (LIMIT, LIMIT), (-1, 0), (-1, 1), (-1, -1), (1, -1)]
    values += [(component(rng, 4), component(rng, 4)) for _ in range(40)]
    for i, q in values:
        offset = rng.randrange(1 << 16)
        phase = tm.cordic_phase(i, q)
        words += [(i & 0xFFFF) | ((q & 0xFFFF) << 16) | (offset << 32), phase | (((phase - offset) & 0xFFFF) << 16)]
    if bad:
        words[1] ^= 1
    return [len(values)] + words


def make_tracker(rng, num_paths, bad):
    """Updates of a few AWVs: drifting paths, gate misses, new tracks and first updates."""
    slots = {}
    paths = {}
    words = []
    count = 0
    for n in range(160):
        awv = rng.choice([3, 3, 3, 17, 17, 40, 63])
        config = tm.Config(ka=rng.choice([0, 1, 2, 2, 3, 7]), kb=rng.choice([0, 3, 4, 4, 7]),
                           gate=rng.choice([0, 1, 2, 2, 2, 5, 15]))
        first = awv not in slots or rng.random() < 0.08
        if awv not in slots:
            slots[awv] = [tm.Slot() for _ in range(num_paths)]
        if first or awv not in paths or rng.random() < 0.1:
            paths[awv] = [rng.randrange(128) for _ in range(rng.randint(0, num_paths))]
        else:
            paths[awv] = [min(127, max(0, d + rng.choice([-1, 0, 0, 0, 1]))) for d in paths[awv]]
            if rng.random() < 0.2 and paths[awv]:
                paths[awv].pop(rng.randrange(len(paths[awv])))
            if rng.random() < 0.2 and len(paths[awv]) < num_paths:
                paths[awv].append(rng.randrange(128))
        peaks = [random_peak(rng, d) for d in paths[awv]]
        peaks.sort(key=lambda p: -p.power)
        peaks = peaks[:num_paths]
        new_slots, results = tm.track_update(slots[awv], peaks, first, config)
        slots[awv] = new_slots
        words.append(awv | (int(first) << 6) | (config.ka << 8) | (config.kb << 12) | (config.gate << 16))
        words.append(len(peaks))
        words += entry_words(peaks, num_paths)
        for r in results:
            words.append(int(r.valid) | (int(r.new) << 1) | (r.tap << 8) | (((r.power >> 14) & 0xFFFF) << 16)
                         | (r.delay << 32) | (r.phase << 48))
        count += 1
    if bad:
        words[2 + 5 * num_paths] ^= 1 << 32
    return [count] + words


def cir_pattern(subfield, w):
    """CIR word w of a subfield, as the report testbench's buffer model fills it."""
    return (subfield * 0x9E3779B97F4A7C15 + w * 0x632BE59BD9B4E019 + 0x1234) & ((1 << 64) - 1)


def make_report(rng, num_paths, bad):
    """Subfields with random results; some aborted, half with CIR words."""
    words = []
    sequence = 0
    count = 200
    for n in range(count):
        aborted = rng.random() < 0.08
        awv = rng.randrange(64)
        first = rng.random() < 0.2
        with_cir = rng.random() < 0.5
        start = rng.randrange(1 << 16)
        results = []
        for _ in range(num_paths):
            if rng.random() < 0.6:
                results.append(tm.SlotResult(True, rng.random() < 0.3, rng.randrange(1 << 15),
                                             rng.randrange(1 << 16), rng.randrange(128),
                                             rng.randrange(1 << 30)))
            else:
                results.append(tm.SlotResult())
        if not aborted:
            sequence += 1
        cir_words = [cir_pattern(n, w) for w in range(64)] if with_cir else None
        report = tm.report_words(awv, start, sequence, first, results, cir_words)
        words.append(awv | (int(first) << 6) | (int(with_cir) << 7) | (int(aborted) << 8) | (start << 16)
                     | (sequence << 32))
        for r in results:
            words.append(int(r.valid) | (int(r.new) << 1) | (r.tap << 8) | (((r.power >> 14) & 0xFFFF) << 16)
                         | (r.delay << 32) | (r.phase << 48))
        words.append(len(report))
        words += [word for _, word in report]
        words += [0] * (num_paths + 66 - len(report))
    if bad:
        words[num_paths + 2] ^= 1 << 8
    return [count] + words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit")
    parser.add_argument("num_paths", type=int)
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    rng = random.Random(args.seed * 10 + args.num_paths)
    if args.unit == "peak":
        words = make_peak(rng, args.num_paths, args.bad)
    elif args.unit == "divider":
        words = make_divider(rng, args.bad)
    elif args.unit == "cordic":
        words = make_cordic(rng, args.bad)
    elif args.unit == "report":
        words = make_report(rng, args.num_paths, args.bad)
    elif args.unit == "tracker":
        words = make_tracker(rng, args.num_paths, args.bad)
    else:
        raise SystemExit("unknown unit " + args.unit)
    with open(args.out, "w") as out:
        for word in words:
            out.write("%016x\n" % (word & ((1 << 64) - 1)))


if __name__ == "__main__":
    main()
