"""Generate the bench cases in tests/cases from synthetic TRN traffic and the reference model."""

import argparse
import cmath
import math
import os
import random
import sys
from dataclasses import replace

import numpy as np

from model import tumen_model as tm

COLUMN = 8
SUBFIELD_COLUMNS = tm.SUBFIELD_SAMPLES // COLUMN
SEND_AHEAD = 40
TAIL_COLUMNS = 64
MARKER_LINE = "80808080" * 4

FLAG_DROPPED = 1
FLAG_ABORTED = 2
FLAG_CORE_RESET = 4
FLAG_AHB_RESET = 8
FLAG_STEP_TRANSFER = 16
FLAG_STEP_LANE = 32
FLAG_STEPS = FLAG_STEP_TRANSFER | FLAG_STEP_LANE

WRITE_AFTER_START = 20
WRITE_BEFORE_NEXT = 40


def cordic_peak_x(i, q):
    """Largest x + (y >>> step) that the phase CORDIC forms for (I, Q), in the steps with y >= 0."""
    x, y = (-i, -q) if i < 0 else (i, q)
    peak = 0
    for step in range(len(tm.CORDIC_ANGLES)):
        if y >= 0:
            x, y = x + (y >> step), y - (x >> step)
            peak = max(peak, x)
        else:
            x, y = x - (y >> step), y + (x >> step)
    return peak


class Channel:
    """Multipath channel of one AWV, with delays and phases that drift per subfield."""

    def __init__(self, rng, paths=None):
        self.latest = 110.0
        if paths is not None:
            self.paths = [(gain, delay, 0.0, 0.0) for gain, delay in paths]
            self.latest = float(tm.TAPS - 1)
            return
        count = rng.randint(2, 4)
        delay = rng.uniform(6.0, 40.0)
        amplitude = rng.uniform(30.0, 45.0)
        self.paths = []
        for k in range(count):
            gain = amplitude * cmath.exp(2j * math.pi * rng.random())
            drift = rng.uniform(-0.15, 0.15)
            turn = math.radians(rng.uniform(-4.0, 4.0))
            self.paths.append((gain, delay, drift, turn))
            delay += rng.uniform(4.0, 28.0)
            amplitude *= rng.uniform(0.35, 0.8)

    def at(self, time):
        """Paths (gain, delay) at a time counted in subfield periods."""
        return [(gain * cmath.exp(1j * turn * time), min(max(delay + drift * time, 0.0), self.latest))
                for gain, delay, drift, turn in self.paths]


class Epoch:
    """Columns between one alignment marker and the next."""

    def __init__(self, marker_line):
        self.marker_line = marker_line
        self.subfields = []
        self.columns = 0


class CaseBuilder:
    """Collects the subfields and strobes of one case and renders its files."""

    def __init__(self, name, seed, writes, noise=2.0, send_ahead=SEND_AHEAD):
        self.name = name
        self.send_ahead = send_ahead
        self.rng = random.Random(seed)
        self.writes = writes
        self.noise = noise
        self.config = tm.Config()
        for address, data in writes:
            self.config.write(address, data)
        self.channels = {}
        self.epochs = [Epoch(0)]
        self.strobes = []
        self.traffic_writes = []

    @property
    def epoch(self):
        """The epoch being built."""
        return self.epochs[-1]

    def line(self, sample):
        """Line of lanes.hex that holds this sample of the current epoch."""
        return self.epoch.marker_line + 1 + sample // COLUMN

    def last_start(self):
        """Start of the last transmitted subfield of the current epoch, or None."""
        starts = [s["start"] for s in self.epoch.subfields if s["transmit"]]
        return starts[-1] if starts else None

    def subfield(self, awv, start=None, gap=0, flags=0, paths=None, send_line=None):
        """Add a transmitted subfield and its strobe; start defaults to back-to-back plus gap."""
        if start is None:
            previous = self.last_start()
            start = SUBFIELD_COLUMNS * COLUMN * 2 if previous is None else previous + tm.SUBFIELD_SAMPLES + gap
        if awv not in self.channels:
            self.channels[awv] = Channel(self.rng)
        channel = Channel(self.rng, paths) if paths is not None else self.channels[awv]
        self.epoch.subfields.append({"start": start, "awv": awv, "channel": channel, "transmit": True,
                                     "config": replace(self.config)})
        self.strobe(awv, start, self.line(start) - SEND_AHEAD if send_line is None else send_line, flags)
        self.epoch.columns = max(self.epoch.columns, (start + tm.SUBFIELD_SAMPLES) // COLUMN + 1)
        return start

    def strobe(self, awv, start, send_line, flags):
        """Add a strobe for a start sample of the current epoch."""
        self.strobes.append({"send_line": send_line, "awv": awv, "start": start, "flags": flags,
                             "epoch": len(self.epochs) - 1, "order": len(self.strobes)})

    def write(self, address, data, start, columns):
        """AHB write in mid-traffic, on the line `columns` after the start line of the subfield at start.

        It applies from the next subfield on, in the stimulus as in the model.
        """
        self.write_at(self.line(start) + columns, address, data)

    def write_at(self, line, address, data, step=False):
        """AHB write after every lane has driven line; a step write belongs to the reset step that follows."""
        self.traffic_writes.append({"line": line, "address": address, "data": data,
                                    "epoch": len(self.epochs) - 1, "step": step})
        self.config.write(address, data)

    def ahb_reset(self):
        """The configuration returns to its reset values, as after an AHB reset."""
        self.config = tm.Config()

    def gap(self, columns):
        """Extend the current epoch by columns of noise."""
        self.epoch.columns += columns

    def marker(self):
        """Close the epoch and start a new one with a marker column."""
        self.epochs.append(Epoch(self.epoch.marker_line + 1 + self.epoch.columns))

    def marker_at(self, line):
        """Start a new epoch with a marker column on this line."""
        self.epoch.columns = line - self.epoch.marker_line - 1
        self.marker()

    # rendering

    @staticmethod
    def chips(config):
        """Complex chips of one subfield with the block signs of its configuration.

        With derotation off the subfield is sent as plain BPSK, because pi/2-BPSK would then give
        no clear peaks to track.
        """
        chips = np.zeros(tm.SUBFIELD_SAMPLES, dtype=complex)
        for block, sequence in enumerate(tm.BLOCK_SEQUENCES):
            sign = -1 if 1 <= block <= 4 and config.block_negated(block) else 1
            chips[tm.BLOCK * block:tm.BLOCK * (block + 1)] = sign * np.array(sequence)
        if config.derot:
            chips *= 1j ** (np.arange(tm.SUBFIELD_SAMPLES) % 4)
        return chips

    def render(self, epoch):
        """Quantized I and Q samples of one epoch."""
        length = epoch.columns * COLUMN
        received = np.zeros(length + 256, dtype=complex)
        for sub in epoch.subfields:
            chips = self.chips(sub["config"])
            time = (epoch.marker_line + 1 + sub["start"] // COLUMN) / SUBFIELD_COLUMNS
            for gain, delay in sub["channel"].at(time):
                whole = int(math.floor(delay))
                fraction = delay - whole
                first = sub["start"] + whole
                received[first:first + tm.SUBFIELD_SAMPLES] += gain * (1.0 - fraction) * chips
                received[first + 1:first + 1 + tm.SUBFIELD_SAMPLES] += gain * fraction * chips
        received = received[:length]
        noise = np.array([[self.rng.gauss(0.0, self.noise) for _ in range(2)] for _ in range(length)])
        samples_i = np.clip(np.round(received.real + noise[:, 0]), -127, 127).astype(np.int64)
        samples_q = np.clip(np.round(received.imag + noise[:, 1]), -127, 127).astype(np.int64)
        return samples_i, samples_q

    def check_strobes(self, order):
        """Hold every strobe to the rules that keep the outcome independent of lane timing."""
        active_line = {}
        for strobe in order:
            epoch = self.epochs[strobe["epoch"]]
            start_line = epoch.marker_line + 1 + strobe["start"] // COLUMN
            previous = active_line.get(strobe["epoch"])
            if strobe["flags"] & FLAG_DROPPED:
                continue
            if start_line - strobe["send_line"] < min(32, self.send_ahead):
                raise ValueError(f"{self.name}: strobe for {strobe['start']} is sent too late")
            if strobe["send_line"] < epoch.marker_line + self.send_ahead:
                raise ValueError(f"{self.name}: strobe for {strobe['start']} is sent too close to the marker")
            if previous is not None:
                if strobe["send_line"] < previous[0] + 20:
                    raise ValueError(f"{self.name}: strobe for {strobe['start']} is sent too early")
                if strobe["start"] - previous[1] < tm.SUBFIELD_SAMPLES:
                    raise ValueError(f"{self.name}: subfield at {strobe['start']} overlaps")
            active_line[strobe["epoch"]] = (start_line, strobe["start"])

    def check_writes(self, order):
        """Hold every mid-traffic write well inside a subfield, clear of the next start."""
        starts = sorted(self.epochs[s["epoch"]].marker_line + 1 + s["start"] // COLUMN
                        for s in order if not s["flags"] & FLAG_DROPPED)
        for write in self.traffic_writes:
            if write["step"]:
                continue
            before = [line for line in starts if line <= write["line"]]
            after = [line for line in starts if line > write["line"]]
            if not before or write["line"] - before[-1] < WRITE_AFTER_START \
                    or write["line"] - before[-1] > SUBFIELD_COLUMNS:
                raise ValueError(f"{self.name}: write on line {write['line']} is not well inside a subfield")
            if after and after[0] - write["line"] < WRITE_BEFORE_NEXT:
                raise ValueError(f"{self.name}: write on line {write['line']} is too close to the next subfield")

    def build(self):
        """Run the model over the case and return the file contents as lists of lines."""
        for epoch in self.epochs:
            epoch.columns += TAIL_COLUMNS if epoch is self.epochs[-1] else 0
        order = sorted(self.strobes, key=lambda s: (s["send_line"], s["order"]))
        self.check_strobes(order)
        self.check_writes(order)
        writes = sorted(self.traffic_writes, key=lambda w: w["line"])

        lanes = []
        samples = []
        for epoch in self.epochs:
            samples_i, samples_q = self.render(epoch)
            samples.append((samples_i, samples_q))
            lanes.append(MARKER_LINE)
            for w in range(epoch.columns):
                words = []
                for k in range(4):
                    n = COLUMN * w + 2 * k
                    words.append((int(samples_i[n]) & 0xFF) | ((int(samples_q[n]) & 0xFF) << 8)
                                 | ((int(samples_i[n + 1]) & 0xFF) << 16) | ((int(samples_q[n + 1]) & 0xFF) << 24))
                lanes.append("".join(f"{word:08x}" for word in reversed(words)))

        model = tm.TumenModel()
        for address, data in self.writes:
            model.write(address, data)
        corrections = []
        report = []
        summary = []
        peak_x = 0
        pending = list(writes)
        for strobe in order:
            flags = strobe["flags"]
            if flags & FLAG_CORE_RESET:
                model.core_reset()
            if flags & FLAG_DROPPED:
                summary.append((strobe, "dropped"))
                continue
            start_line = self.epochs[strobe["epoch"]].marker_line + 1 + strobe["start"] // COLUMN
            while pending and pending[0]["line"] < start_line:
                model.write(pending[0]["address"], pending[0]["data"])
                pending.pop(0)
            if flags & FLAG_AHB_RESET:
                model.ahb_reset()
            if flags & FLAG_ABORTED:
                model.abort(strobe["awv"])
                summary.append((strobe, "aborted"))
                continue
            samples_i, samples_q = samples[strobe["epoch"]]
            result = model.process(samples_i, samples_q, strobe["start"], strobe["awv"])
            corrections.extend(result.corrections)
            report.extend(result.report)
            peak_x = max([peak_x] + [cordic_peak_x(p.i, p.q) for p in result.peaks])
            summary.append((strobe, f"seq {result.sequence} first {int(result.first)} "
                                    f"paths {len(result.corrections)} taps {[p.tap for p in result.peaks]}"))

        files = {
            "config.hex": [f"{address:03x}{data:08x}" for address, data in self.writes],
            "lanes.hex": lanes,
            "strobes.hex": [f"{s['flags']:02x}{s['send_line']:04x}{s['awv']:02x}{s['start'] & 0xFFFF:04x}"
                            for s in order],
            "corr.hex": [f"{awv:02x}{path:02x}{delay:04x}{phase:04x}" for awv, path, delay, phase in corrections],
            "report.hex": [f"{last:01x}{word:016x}" for last, word in report],
        }
        if writes:
            files["writes.hex"] = [f"{w['line']:04x}{w['address']:03x}{w['data']:08x}" for w in writes]
        initial = tm.Config()
        for address, data in self.writes:
            initial.write(address, data)
        mixed = any(sub["config"].cir != initial.cir for epoch in self.epochs for sub in epoch.subfields)
        meta = [len(files["lanes.hex"]), len(files["strobes.hex"]), len(files["corr.hex"]),
                len(files["report.hex"]), len(files["config.hex"]), int(initial.cir) | int(mixed) << 1,
                len(writes), 0]
        files["meta.hex"] = [f"{value:08x}" for value in meta]
        return files, summary, peak_x


# registers

CTRL = 0x004
SIGNS = 0x008
FOLD = 0x00C
TRACK = 0x010


def case_workload():
    """Back-to-back subfields over eight AWVs with repeats and both start parities."""
    case = CaseBuilder("workload", 101, [(CTRL, 0x1)])
    awvs = [3, 17, 17, 42, 5, 63, 0, 3, 17, 28, 28, 9, 42, 5, 3, 63, 0, 9, 28, 17, 5, 42, 3, 3]
    parity_steps = {6: 1, 13: 3, 19: 1}
    for k, awv in enumerate(awvs):
        case.subfield(awv, start=811 if k == 0 else None, gap=parity_steps.get(k, 0))
    return case


def case_cir():
    """Reports with CIR words, back-to-back pairs and long gaps."""
    case = CaseBuilder("cir", 202, [(CTRL, 0x3)])
    case.subfield(12, start=960)
    case.subfield(40)
    case.subfield(12, gap=8 * 150 + 5)
    case.subfield(7, gap=8 * 220)
    case.subfield(40)
    case.subfield(12)
    case.subfield(7, gap=8 * 300 + 2)
    case.subfield(40, gap=8 * 120)
    return case


def case_strobes():
    """Late, colliding and pending-full strobes among accepted ones."""
    case = CaseBuilder("strobes", 303, [(CTRL, 0x1)])
    case.subfield(21, start=1003)
    second = case.subfield(22)

    # colliding: lands inside the active subfield
    case.strobe(30, second + 600, case.line(second) + 35, FLAG_DROPPED)
    third = case.subfield(23, gap=8 * 130)

    # late: its start has already left the deskew
    late = third + 900
    case.strobe(31, late, case.line(late) + 14, FLAG_DROPPED)
    fourth = case.subfield(21, gap=8 * 100 + 1)

    # pending full: a second strobe in the same line as the fourth's
    case.strobe(32, fourth + tm.SUBFIELD_SAMPLES, case.line(fourth) - SEND_AHEAD, FLAG_DROPPED)
    case.subfield(22)
    fifth = case.subfield(23)
    case.strobe(33, fifth - 8 * 10, case.line(fifth) + 12, FLAG_DROPPED)
    case.subfield(21)
    sixth = case.subfield(22, gap=8 * 60)
    case.strobe(34, sixth + 500, case.line(sixth) + 30, FLAG_DROPPED)
    case.subfield(23)
    case.subfield(21)
    case.subfield(22, gap=8 * 320)
    case.subfield(23)
    return case


def case_realign():
    """An aborted subfield, a gap and a marker that starts a new epoch."""
    case = CaseBuilder("realign", 404, [(CTRL, 0x1)])
    case.subfield(8, start=700)
    case.subfield(9)
    case.subfield(10)
    case.subfield(8)
    case.subfield(11, gap=8 * 40 + 3, flags=FLAG_ABORTED)
    case.gap(200)
    case.marker()
    case.subfield(11, start=8 * 90 + 6)
    case.subfield(8)
    case.subfield(11)
    case.subfield(9)
    case.subfield(11)
    case.subfield(10)
    return case


def case_reset():
    """Core resets in a gap and during a subfield, without a marker."""
    case = CaseBuilder("reset", 505, [(CTRL, 0x1)])
    case.subfield(50, start=777)
    case.subfield(51)
    case.subfield(50)
    case.subfield(52)
    case.subfield(51)
    case.subfield(50, gap=8 * 240, flags=FLAG_CORE_RESET)
    case.subfield(51)
    case.subfield(52)
    case.subfield(50)
    case.subfield(53, gap=8 * 30, flags=FLAG_ABORTED | FLAG_CORE_RESET)
    case.subfield(51, gap=8 * 240 + 1)
    case.subfield(50)
    case.subfield(51)
    return case


def case_single_path():
    """One path at delays 20, 21 and 22 with a fixed phase, then a path near full scale."""
    case = CaseBuilder("single_path", 606, [(CTRL, 0x1), (FOLD, 0x0)], noise=1.0)
    gain = 50 * cmath.exp(1j * math.radians(-120.0))
    delays = [20, 20, 20, 21, 21, 21, 22, 22, 22]
    for k, delay in enumerate(delays):
        case.subfield(7, start=900 if k == 0 else None, gap=1 if k == 4 else 0, paths=[(gain, float(delay))])

    # Samples near +-120 give history taps near (15300, 14500), where the phase CORDIC's x passes
    # 32767. The two angles steer y to either side of zero after step 9, where x is largest.
    for angle in (43.5, 46.7, 43.5, 46.7):
        case.subfield(12, paths=[(165 * cmath.exp(1j * math.radians(angle)), 30.0)])
    return case


def case_config():
    """Non-default configuration, changed in mid-traffic, with a CLEAR and a late echo."""
    writes = [(CTRL, 0x0), (SIGNS, 0x1A), (FOLD, 0x1), (TRACK, 0x331)]
    case = CaseBuilder("config", 707, writes)
    echo = [(45 * cmath.exp(1j * math.radians(30.0)), 40.0), (40 * cmath.exp(1j * math.radians(-100.0)), 126.0)]
    awvs = [33, 34, 36, 33, 34, 35, 36, 33, 35, 34, 36, 33, 35, 34]

    # Each SIGNS change flips block 4 in front of a back-to-back subfield, so that the taps of the
    # late echo that leave the combiner after the next start show which signs were taken.
    traffic = {2: [(SIGNS, 0x0C)], 4: [(FOLD, 0x2), (TRACK, 0x322)], 7: [(CTRL, 0x4)],
               10: [(CTRL, 0x1), (SIGNS, 0x12)]}
    for k, awv in enumerate(awvs):
        start = case.subfield(awv, start=1100 if k == 0 else None, gap=8 * 20 + 1 if k == 6 else 0,
                              paths=echo if awv == 36 else None)
        for n, (address, data) in enumerate(traffic.get(k, [])):
            case.write(address, data, start, 24 + 12 * n)
    return case


def case_saturate():
    """Back-to-back subfields for the run at four core periods per lane word."""
    case = CaseBuilder("saturate", 808, [(CTRL, 0x1)])
    awvs = [1, 2, 2, 14, 60, 1, 33, 14, 2, 60, 1, 33, 2, 14, 1, 60]
    for k, awv in enumerate(awvs):
        case.subfield(awv, start=730 if k == 0 else None, gap=3 if k == 9 else 0)
    return case


# Reset steps. The bench steps one reset over every cycle of a window, one step before each
# subfield flagged here, so the counts of steps below must match its windows. A transfer window
# (FLAG_STEP_TRANSFER) holds a configuration transfer and a whole status snapshot loop, and a
# readmission window (FLAG_STEP_LANE) a lane's ready rise and its first Gray pointer steps after
# a marker. A lane reset steps over both at once.
STEP_WINDOWS = {"core": (23, 24), "ahb": (12, 12), "both": (23, 24), "lane": (0, 36)}
STEP_SEND_AHEAD = 16

# Gap layout in lines after the previous subfield's last line. Its outputs take up to 14 lines,
# or 46 with the CIR words, which leave at one word in two cycles.
STEP_OUTPUTS = 14
STEP_OUTPUTS_CIR = 46
STEP_WRITE_AFTER_OUTPUTS = 14
STEP_TRANSFER_START = 48
STEP_MARKER_LINE = 38
STEP_MARKER_AFTER_OUTPUTS = 24
STEP_RANDOM_WRITE_LINE = 4
STEP_SECOND_MARKER = 34
STEP_INSIDE_WRITE = 30


def differing(rng, value, bits):
    """A random value of bits width other than value."""
    return rng.choice([v for v in range(1 << bits) if v != value])


def step_config(rng, away=None):
    """Writes of all four registers, random, or with every field unlike the reset values."""
    if away is None:
        derot, cir = rng.randint(0, 1), rng.randint(0, 1)
        signs, fold = rng.randrange(16), rng.randrange(8)
        ka, kb, gate = rng.randrange(8), rng.randrange(8), rng.randrange(16)
    else:
        derot, cir = int(not away.derot), int(not away.cir)
        signs, fold = differing(rng, away.signs, 4), differing(rng, away.fold_shift, 3)
        ka, kb, gate = differing(rng, away.ka, 3), differing(rng, away.kb, 3), differing(rng, away.gate, 4)
    return [(CTRL, derot | cir << 1), (SIGNS, signs << 1), (FOLD, fold), (TRACK, ka | kb << 4 | gate << 8)]


def case_steps(kind, seed):
    """Subfields between resets stepped over the configuration, status and lane crossings."""
    case = CaseBuilder(f"steps_{kind}", seed, [(CTRL, 0x1)], send_ahead=STEP_SEND_AHEAD)
    rng = case.rng
    reset_flags = {"core": FLAG_CORE_RESET, "ahb": FLAG_AHB_RESET, "both": FLAG_CORE_RESET | FLAG_AHB_RESET,
                   "lane": 0}[kind]
    kept = rng.sample(range(64), 3)

    # AHB and lane resets leave the history, so their subfields share three AWVs
    def add(start, flags):
        awv = rng.choice(kept) if kind in ("ahb", "lane") else rng.randrange(64)
        return case.subfield(awv, start=start, flags=flags, send_line=case.line(start) - STEP_SEND_AHEAD)

    def add_on_line(start_line, flags):
        return add(8 * (start_line - case.epoch.marker_line - 1) + rng.randrange(8), flags)

    def add_after(previous, flags):
        return add(previous + tm.SUBFIELD_SAMPLES + rng.randrange(8), flags)

    last = case.subfield(rng.choice(kept), start=8 * 56 + rng.randrange(8))
    last = case.subfield(rng.choice(kept), start=last + tm.SUBFIELD_SAMPLES + rng.randrange(8))

    transfers, readmissions = STEP_WINDOWS[kind]
    if kind == "lane":
        order = ["combined"] * readmissions
    else:
        order = ["transfer"] * transfers + ["readmission"] * readmissions
        rng.shuffle(order)
    for step in order:
        end = case.line(last + tm.SUBFIELD_SAMPLES - 1) + 1
        outputs = STEP_OUTPUTS_CIR if case.epoch.subfields[-1]["config"].cir else STEP_OUTPUTS
        marker = end + max(STEP_MARKER_LINE, outputs + STEP_MARKER_AFTER_OUTPUTS)
        if step == "transfer" and kind == "ahb":
            # inside the previous subfield, which an AHB reset does not disturb
            for address, data in step_config(rng, tm.Config()):
                case.write_at(case.line(last) + STEP_INSIDE_WRITE, address, data, step=True)
            case.ahb_reset()
            last = add_after(last, FLAG_STEP_TRANSFER | reset_flags)
        elif step == "transfer":
            write = end + outputs + STEP_WRITE_AFTER_OUTPUTS
            for address, data in step_config(rng, tm.Config()):
                case.write_at(write, address, data, step=True)
            if reset_flags & FLAG_AHB_RESET:
                case.ahb_reset()
            last = add_on_line(write + STEP_TRANSFER_START, FLAG_STEP_TRANSFER | reset_flags)
        elif step == "readmission":
            for address, data in step_config(rng):
                case.write_at(end + STEP_RANDOM_WRITE_LINE, address, data, step=True)
            if reset_flags & FLAG_AHB_RESET:
                case.ahb_reset()
            case.marker_at(marker)
            # After a core reset that emptied the start words of some buffers only, the deskew waits
            # for rule 4 to discard the others before it realigns, up to about 35 lines.
            send = marker + (STEP_SEND_AHEAD if kind == "ahb" else 3 * STEP_SEND_AHEAD)
            last = add_on_line(send + STEP_SEND_AHEAD, FLAG_STEP_LANE | reset_flags)
        else:
            # the reset lane needs a second marker once it has its lock count again
            for address, data in step_config(rng, tm.Config()):
                case.write_at(marker - 8, address, data, step=True)
            case.marker_at(marker)
            case.marker_at(marker + STEP_SECOND_MARKER)
            last = add_on_line(marker + STEP_SECOND_MARKER + 2 * STEP_SEND_AHEAD, FLAG_STEPS)
    return case


CASES = [case_workload, case_cir, case_strobes, case_realign, case_reset, case_single_path,
         case_config, case_saturate,
         lambda: case_steps("core", 901), lambda: case_steps("ahb", 902), lambda: case_steps("both", 903),
         lambda: case_steps("lane", 904)]


def write_cases(directory, verbose=False):
    """Generate every case into directory/<case>/."""
    for make in CASES:
        case = make()
        files, summary, peak_x = case.build()
        folder = os.path.join(directory, case.name)
        os.makedirs(folder, exist_ok=True)
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        counts = ", ".join(f"{name} {len(lines)}" for name, lines in sorted(files.items()) if name != "meta.hex")
        print(f"{case.name}: {counts}, peak CORDIC x {peak_x}")
        if verbose:
            for strobe, outcome in summary:
                print(f"  line {strobe['send_line']:5d} flags {strobe['flags']} awv {strobe['awv']:2d} "
                      f"start {strobe['start']:5d}: {outcome}")


def main():
    """Command line entry."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    write_cases(arguments.out, arguments.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
