"""Bit-exact reference model of the Tumen-BTP core, one function per unit."""

from dataclasses import dataclass, field, replace

import numpy as np

SUBFIELD_SAMPLES = 768
BLOCK = 128
TAPS = 128
CIR_WORDS = 64
NUM_AWVS = 64
INDEX_MODULO = 1 << 16

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

# tracked paths per AWV, as the top level is built (trial synthesis chose 2)
NUM_PATHS = 2

HEADER_TAG = 0xA5
STATUS_TAG = 0x5A


# numbers

def sat15(value):
    """Clamp to 0..32767."""
    return min(max(value, 0), 32767)


def sat16(value):
    """Clamp to -32768..32767."""
    return min(max(value, -32768), 32767)


def signed16(value):
    """Read the low 16 bits of value as a two's complement number."""
    return ((value + 32768) & 0xFFFF) - 32768


def ahead(a, b):
    """True when sample index a is ahead of index b, modulo 2^16."""
    return (a - b) % INDEX_MODULO < 32768


# golay sequences

def golay_pair():
    """Ga128 and Gb128 as lists of +1/-1, built by the recursion."""
    a = [1]
    b = [1]
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        length = len(a) + delay
        a_next = [0] * length
        b_next = [0] * length
        for n in range(length):
            wa = weight * a[n] if n < len(a) else 0
            bd = b[n - delay] if 0 <= n - delay < len(b) else 0
            a_next[n] = wa + bd
            b_next[n] = wa - bd
        a, b = a_next, b_next
    if len(a) != BLOCK or any(v not in (1, -1) for v in a + b):
        raise ValueError("Golay recursion did not give a 128-chip +-1 pair")
    return a, b


def aperiodic_autocorrelation(sequence):
    """Aperiodic autocorrelation of a real sequence at lags 0..len-1."""
    n = len(sequence)
    return [sum(sequence[m] * sequence[m + lag] for m in range(n - lag)) for lag in range(n)]


def golay_complementary(a, b):
    """True when the autocorrelations of a and b add to 2N at lag 0 and to 0 elsewhere."""
    ra = aperiodic_autocorrelation(a)
    rb = aperiodic_autocorrelation(b)
    total = [x + y for x, y in zip(ra, rb)]
    return total[0] == 2 * len(a) and all(v == 0 for v in total[1:])


GA128, GB128 = golay_pair()
if not golay_complementary(GA128, GB128):
    raise RuntimeError("Ga128 and Gb128 are not complementary")

BLOCK_SEQUENCES = (GA128, GB128, GA128, GB128, GA128, GB128)


# configuration

@dataclass
class Config:
    """Configuration registers as the core holds them."""
    derot: bool = True
    cir: bool = False
    signs: int = 0
    fold_shift: int = 3
    ka: int = 2
    kb: int = 4
    gate: int = 2

    def write(self, address, data):
        """Apply one AHB write; returns True when it sets CTRL.CLEAR."""
        if address == 0x004:
            self.derot = bool(data & 1)
            self.cir = bool(data & 2)
            return bool(data & 4)
        if address == 0x008:
            self.signs = (data >> 1) & 0xF
        elif address == 0x00C:
            self.fold_shift = data & 7
        elif address == 0x010:
            self.ka = data & 7
            self.kb = (data >> 4) & 7
            self.gate = (data >> 8) & 0xF
        return False

    def block_negated(self, block):
        """True when SIGNS marks block 1..4 as sent negated."""
        return bool((self.signs >> (block - 1)) & 1)


# derotation and correlation

def derotate(i, q, n):
    """Multiply (I, Q) by (-j)^n."""
    turn = n % 4
    if turn == 0:
        return i, q
    if turn == 1:
        return q, -i
    if turn == 2:
        return -i, -q
    return -q, i


def derotated_window(samples_i, samples_q, start, first, length, derot):
    """Samples start+first .. start+first+length-1, derotated from start when derot is set."""
    n = np.arange(first, first + length)
    index = (start + n) % len(samples_i)
    i = samples_i[index].astype(np.int64)
    q = samples_q[index].astype(np.int64)
    if not derot:
        return i, q
    turn = n % 4
    out_i = np.select([turn == 0, turn == 1, turn == 2], [i, q, -i], -q)
    out_q = np.select([turn == 0, turn == 1, turn == 2], [q, -i, -q], i)
    return out_i, out_q


def correlate(samples_i, samples_q, start, block, derot=True):
    """C_b(d) for d = 0..127, computed directly, as two int arrays (I, Q)."""
    y_i, y_q = derotated_window(samples_i, samples_q, start, BLOCK * block, 2 * BLOCK - 1, derot)
    sequence = np.array(BLOCK_SEQUENCES[block], dtype=np.int64)
    offsets = np.arange(TAPS)[:, None] + np.arange(BLOCK)[None, :]
    c_i = y_i[offsets] @ sequence
    c_q = y_q[offsets] @ sequence
    return c_i, c_q


class TwoPhaseCorrelator:
    """Cycle model of the seven-stage delay-and-add correlator, two samples per cycle."""

    def __init__(self):
        # per stage: the a-branch samples still inside the delay, oldest first
        self.lines = [[0] * delay for delay in GOLAY_DELAYS]

    def step(self, pair):
        """Take two consecutive complex samples and return ((Ra, Rb), (Ra, Rb)) for both."""
        a = list(pair)
        b = list(pair)
        for stage, weight in enumerate(GOLAY_WEIGHTS):
            line = self.lines[stage]
            delayed = []
            for phase in range(2):
                line.append(a[phase])
                delayed.append(line.pop(0))
            a = [weight * delayed[p] + b[p] for p in range(2)]
            b = [weight * delayed[p] - b[p] for p in range(2)]
        return (a[0], b[0]), (a[1], b[1])


def correlate_stream(samples_i, samples_q, start, block, derot=True):
    """C_b(d) for d = 0..127 from the delay-and-add correlator, as two int arrays (I, Q)."""
    latency = sum(GOLAY_DELAYS)
    first = BLOCK * block - BLOCK
    length = 3 * BLOCK
    y_i, y_q = derotated_window(samples_i, samples_q, start, first, length, derot)
    y = [complex(int(i), int(q)) for i, q in zip(y_i, y_q)]
    correlator = TwoPhaseCorrelator()
    outputs = {}
    for k in range(0, length, 2):
        for phase, (ra, rb) in enumerate(correlator.step((y[k], y[k + 1]))):
            outputs[first + k + phase] = rb if BLOCK_SEQUENCES[block] is GB128 else ra

    # the output at sample t is the correlation that starts at t - 127
    values = [outputs[BLOCK * block + d + latency] for d in range(TAPS)]
    return (np.array([int(v.real) for v in values], dtype=np.int64),
            np.array([int(v.imag) for v in values], dtype=np.int64))


# CIR

def turn_tap(i, q, d):
    """Turn tap d back by j^d."""
    turn = d % 4
    if turn == 0:
        return i, q
    if turn == 1:
        return -q, i
    if turn == 2:
        return -i, -q
    return q, -i


def cir(samples_i, samples_q, start, config):
    """The subfield's 128-tap CIR as a list of (I, Q)."""
    sum_i = np.zeros(TAPS, dtype=np.int64)
    sum_q = np.zeros(TAPS, dtype=np.int64)
    for block in range(1, 5):
        c_i, c_q = correlate(samples_i, samples_q, start, block, config.derot)
        if max(np.abs(c_i).max(), np.abs(c_q).max()) > 16384:
            raise ValueError("correlation outside +-16384, samples outside -128..127?")
        r_i = (c_i + 2) >> 2
        r_q = (c_q + 2) >> 2
        if config.block_negated(block):
            r_i, r_q = -r_i, -r_q
        sum_i += r_i
        sum_q += r_q
    taps = []
    for d in range(TAPS):
        i, q = int(sum_i[d]), int(sum_q[d])
        if config.derot:
            i, q = turn_tap(i, q, d)
        taps.append((i, q))
    return taps


def pack_taps(taps):
    """Pack 128 (I, Q) taps into 64 words, taps 2w and 2w+1 in word w."""
    words = []
    for w in range(CIR_WORDS):
        word = 0
        for k, (i, q) in enumerate(taps[2 * w:2 * w + 2]):
            word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * k)
        words.append(word)
    return words


# history

def fold(old, new_cir, shift, valid):
    """New history taps from the old ones and the CIR."""
    if not valid:
        return list(new_cir)
    return [(oi + ((ci - oi) >> shift), oq + ((cq - oq) >> shift))
            for (oi, oq), (ci, cq) in zip(old, new_cir)]


# peak search

@dataclass
class Peak:
    """One entry of the running list."""
    tap: int
    power_before: int
    power: int
    power_after: int
    i: int
    q: int


def powers(taps):
    """P(d) = I^2 + Q^2 for every tap."""
    return [i * i + q * q for i, q in taps]


def peak_list(taps, num_paths):
    """The num_paths strongest local peaks, strongest first, ties in tap order."""
    power = powers(taps)
    entries = []
    for d in range(TAPS):
        before = power[d - 1] if d > 0 else 0
        after = power[d + 1] if d < TAPS - 1 else 0
        if not (power[d] > before and power[d] >= after):
            continue
        if len(entries) == num_paths and power[d] <= entries[-1].power:
            continue
        position = len(entries)
        while position > 0 and entries[position - 1].power < power[d]:
            position -= 1
        entries.insert(position, Peak(d, before, power[d], after, *taps[d]))
        del entries[num_paths:]
    return entries


# delay and phase

def interpolate(peak):
    """Measured delay of a peak, Q7.8 samples."""
    a, b, c = peak.power_before, peak.power, peak.power_after
    q = abs(c - a) * 128 // (2 * b - a - c)
    delta = q if c > a else -q
    return sat15(256 * peak.tap + delta)


def divide_restoring(numerator, denominator):
    """floor(numerator * 128 / denominator) for numerator <= denominator, eight bits MSB first."""
    remainder = numerator * 128
    quotient = 0
    for bit in range(7, -1, -1):
        if remainder >= denominator << bit:
            remainder -= denominator << bit
            quotient |= 1 << bit
    return quotient


def cordic_phase(i, q):
    """Phase of (I, Q) in 2^-16 turn by the twelve-step vectoring CORDIC."""
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        if not (-65536 <= x < 65536 and -65536 <= y < 65536):
            raise ValueError("CORDIC x or y outside 17 bits")
    return z % INDEX_MODULO


# tracker

@dataclass
class Slot:
    """One track slot of an AWV."""
    valid: bool = False
    delay: int = 0
    rate: int = 0
    phase: int = 0
    phase_rate: int = 0

    def word(self):
        """The 64-bit state RAM word."""
        return ((int(self.valid) << 63) | ((self.delay & 0x7FFF) << 48) | ((self.rate & 0xFFFF) << 32)
                | ((self.phase & 0xFFFF) << 16) | (self.phase_rate & 0xFFFF))


@dataclass
class SlotResult:
    """What one slot reports after an update."""
    valid: bool = False
    new: bool = False
    delay: int = 0
    phase: int = 0
    tap: int = 0
    power: int = 0


def track_update(slots, peaks, first, config):
    """Associate peaks to slots and run the alpha-beta filter; returns (slots, results)."""
    num_paths = len(slots)
    old = [replace(slot) if not first else Slot() for slot in slots]
    measured = [(interpolate(peak), cordic_phase(peak.i, peak.q)) for peak in peaks]
    gate = 256 * config.gate

    # association
    claimed = [None] * num_paths
    taken = set()
    for j, slot in enumerate(old):
        if not slot.valid:
            continue
        predicted = sat15(slot.delay + slot.rate)
        best = None
        for k, (delay, _) in enumerate(measured):
            if k in taken:
                continue
            if best is None or abs(delay - predicted) < abs(measured[best][0] - predicted):
                best = k
        if best is not None and abs(measured[best][0] - predicted) <= gate:
            claimed[j] = best
            taken.add(best)
        else:
            old[j].valid = False

    # new tracks and filter
    new_slots = [Slot() for _ in range(num_paths)]
    results = [SlotResult() for _ in range(num_paths)]
    for j, k in enumerate(claimed):
        if k is None:
            continue
        slot = old[j]
        delay, phase = measured[k]
        predicted_delay = sat15(slot.delay + slot.rate)
        predicted_phase = (slot.phase + slot.phase_rate) % INDEX_MODULO
        e = delay - predicted_delay
        f = signed16(phase - predicted_phase)
        new_slots[j] = Slot(True,
                            sat15(predicted_delay + (e >> config.ka)),
                            sat16(slot.rate + (e >> config.kb)),
                            (predicted_phase + (f >> config.ka)) % INDEX_MODULO,
                            sat16(slot.phase_rate + (f >> config.kb)))
        results[j] = SlotResult(True, False, 0, 0, peaks[k].tap, peaks[k].power)
    for k, (delay, phase) in enumerate(measured):
        if k in taken:
            continue
        free = [j for j in range(num_paths) if not old[j].valid and not new_slots[j].valid]
        if not free:
            continue
        j = free[0]
        new_slots[j] = Slot(True, delay, 0, phase, 0)
        results[j] = SlotResult(True, True, 0, 0, peaks[k].tap, peaks[k].power)
        taken.add(k)

    # invalid slots keep their old contents in the state RAM
    for j in range(num_paths):
        if not new_slots[j].valid:
            new_slots[j] = replace(slots[j], valid=False)
        else:
            results[j].delay = sat15(new_slots[j].delay + new_slots[j].rate)
            results[j].phase = (new_slots[j].phase + new_slots[j].phase_rate) % INDEX_MODULO
    return new_slots, results


def corrections(awv, results):
    """Corrections (awv, slot, delay, phase) in slot order."""
    return [(awv, j, r.delay, r.phase) for j, r in enumerate(results) if r.valid]


# report

def report_words(awv, start, sequence, first, results, cir_words=None):
    """The full report as a list of (last, word)."""
    with_cir = cir_words is not None
    count = sum(r.valid for r in results)
    header = ((awv & 0x3F) | (int(first) << 6) | (int(with_cir) << 7) | (count << 8)
              | ((start & 0xFFFF) << 16) | ((sequence & 0xFFFF) << 32) | (HEADER_TAG << 56))
    words = [header]
    for j, r in enumerate(results):
        words.append((r.delay & 0xFFFF) | ((r.phase & 0xFFFF) << 16) | (j << 32)
                     | (int(r.valid) << 34) | (int(r.new) << 35) | ((r.tap & 0x7F) << 36)
                     | (((r.power >> 14) & 0xFFFF) << 48))
    if with_cir:
        words.extend(cir_words)
    status = (int(with_cir) << 1) | (len(words) << 16) | ((sequence & 0xFFFF) << 32) | (STATUS_TAG << 56)
    return [(0, word) for word in words] + [(1, status)]


# block state

@dataclass
class SubfieldResult:
    """Outputs and internal values of one processed subfield."""
    awv: int
    start: int
    first: bool
    sequence: int
    cir: list
    history: list
    peaks: list
    results: list
    corrections: list
    report: list


@dataclass
class TumenModel:
    """Block state across subfields: history, flags, tracks, sequence and configuration."""
    num_paths: int = NUM_PATHS
    config: Config = field(default_factory=Config)
    history: list = field(default_factory=lambda: [[(0, 0)] * TAPS for _ in range(NUM_AWVS)])
    flags: list = field(default_factory=lambda: [False] * NUM_AWVS)
    slots: list = None
    sequence: int = 0
    clear_armed: bool = False

    def __post_init__(self):
        if self.slots is None:
            self.slots = [[Slot() for _ in range(self.num_paths)] for _ in range(NUM_AWVS)]

    def write(self, address, data):
        """AHB write to a configuration register."""
        if self.config.write(address, data):
            self.clear_armed = True

    def core_reset(self):
        """Core reset: flags, sequence and configuration copy return to reset values."""
        self.flags = [False] * NUM_AWVS
        self.sequence = 0
        self.clear_armed = False

    def ahb_reset(self):
        """AHB reset: the master copy returns to its reset values, which the core then takes."""
        self.config = Config()

    def abort(self, awv):
        """A subfield of this AWV was aborted: its history becomes invalid."""
        self.flags[awv] = False

    def process(self, samples_i, samples_q, start, awv):
        """Process one accepted subfield and return its SubfieldResult."""
        config = replace(self.config)
        if self.clear_armed:
            self.flags = [False] * NUM_AWVS
            self.clear_armed = False

        taps = cir(samples_i, samples_q, start, config)
        first = not self.flags[awv]
        history = fold(self.history[awv], taps, config.fold_shift, not first)
        self.history[awv] = history
        self.flags[awv] = True

        peaks = peak_list(history, self.num_paths)
        self.slots[awv], results = track_update(self.slots[awv], peaks, first, config)
        self.sequence = (self.sequence + 1) % INDEX_MODULO
        cir_words = pack_taps(taps) if config.cir else None
        report = report_words(awv, start, self.sequence, first, results, cir_words)
        return SubfieldResult(awv, start % INDEX_MODULO, first, self.sequence, taps, history,
                              peaks, results, corrections(awv, results), report)
