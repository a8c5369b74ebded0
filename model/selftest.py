"""Self-test of the reference model: Golay pair, correlator structure, single path, divider."""

import argparse
import cmath
import math
import random
import sys

import numpy as np

from model import tumen_model as tm


def transmit(start, length, signs=0):
    """Complex chips of one subfield at indices start.. of a stream of `length` samples."""
    stream = np.zeros(length, dtype=complex)
    for block, sequence in enumerate(tm.BLOCK_SEQUENCES):
        sign = -1 if (signs >> block) & 1 else 1
        for m, chip in enumerate(sequence):
            n = tm.BLOCK * block + m
            stream[start + n] = sign * chip * 1j ** n
    return stream


def quantize(stream):
    """Round to signed 8-bit I and Q in -127..127."""
    i = np.clip(np.round(stream.real), -127, 127).astype(np.int64)
    q = np.clip(np.round(stream.imag), -127, 127).astype(np.int64)
    return i, q


def check_golay(inject):
    """Complementary property of the pair, and that the test rejects a bad chip."""
    ga, gb = list(tm.GA128), list(tm.GB128)
    if not tm.golay_complementary(ga, gb):
        return "Ga128/Gb128 not complementary"
    bad = list(ga)
    bad[37] = -bad[37]
    if tm.golay_complementary(bad, gb):
        return "complementary check passes a corrupted Ga128"
    if inject:
        ga = bad
    if not tm.golay_complementary(ga, gb):
        return "Ga128/Gb128 not complementary (injected)" if inject else "not complementary"
    return None


def check_correlator(inject):
    """Delay-and-add correlator against the direct sums."""
    rng = random.Random(11)
    length = 4096
    samples_i = np.array([rng.randint(-127, 127) for _ in range(length)], dtype=np.int64)
    samples_q = np.array([rng.randint(-127, 127) for _ in range(length)], dtype=np.int64)
    for start in (300, 1001, 2050, 2763):
        for derot in (True, False):
            for block in range(5):
                direct = tm.correlate(samples_i, samples_q, start, block, derot)
                if inject and block == 2:
                    samples_i[start + 300] += 1
                stream = tm.correlate_stream(samples_i, samples_q, start, block, derot)
                if inject and block == 2:
                    samples_i[start + 300] -= 1
                for part in range(2):
                    if not np.array_equal(direct[part], stream[part]):
                        d = int(np.flatnonzero(direct[part] != stream[part])[0])
                        return (f"start {start} derot {derot} block {block} tap {d}: direct "
                                f"{int(direct[part][d])}, delay-and-add {int(stream[part][d])}")
    return None


def check_single_path(inject):
    """Peak tap and phase of a single path at delays 20 and 21."""
    gain = 60 * cmath.exp(1j * math.radians(37.0))
    start = 1001
    for delay in (20, 21):
        stream = np.zeros(4096, dtype=complex)
        chips = transmit(start, 4096)
        stream[delay:] = gain * chips[:-delay]
        samples_i, samples_q = quantize(stream)
        model = tm.TumenModel()
        result = model.process(samples_i, samples_q, start, awv=5)
        if inject:
            result.peaks[0].i, result.peaks[0].q = tm.turn_tap(result.peaks[0].i, result.peaks[0].q, -delay)
        strongest = result.peaks[0]
        phase = tm.cordic_phase(strongest.i, strongest.q) * 360.0 / 65536
        error = (phase - 37.0 + 180.0) % 360.0 - 180.0
        print(f"single path d={delay}: peak at tap {strongest.tap}, CIR {result.cir[delay]}, "
              f"phase {phase:.2f} deg, error {error:+.2f} deg")
        if strongest.tap != delay:
            return f"d={delay}: strongest peak at tap {strongest.tap}"
        if abs(error) > 2.0:
            return f"d={delay}: phase error {error:+.2f} deg"
        reported = result.results[0].phase * 360.0 / 65536
        if abs((reported - 37.0 + 180.0) % 360.0 - 180.0) > 2.0:
            return f"d={delay}: reported phase {reported:.2f} deg"
    return None


def check_divider(inject):
    """Restoring divider against the interpolation formula."""
    rng = random.Random(5)
    for _ in range(20000):
        b = rng.randint(1, 1 << 29)
        a = rng.randint(0, b - 1)
        c = rng.randint(0, b)
        peak = tm.Peak(40, a, b, c, 0, 0)
        expected = tm.interpolate(peak) - 256 * 40
        q = tm.divide_restoring(abs(c - a), 2 * b - a - c)
        if inject:
            q ^= 1
        if (q if c > a else -q) != expected:
            return f"a={a} b={b} c={c}: divider {q}, formula {expected}"
    return None


def main():
    """Run every check; returns the exit status."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", action="store_true",
                        help="corrupt every check's input to show that each check can fail")
    arguments = parser.parse_args()

    checks = [("golay", check_golay), ("correlator", check_correlator),
              ("single_path", check_single_path), ("divider", check_divider)]
    failures = 0
    for name, check in checks:
        error = check(arguments.inject)
        print(f"{name}: {'FAIL ' + error if error else 'pass'}")
        failures += error is not None
    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
