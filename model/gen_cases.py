#!/usr/bin/env python3
import argparse
import os
import sys

import numpy as np

import dfs_model as model

TAPS = 3
GUARD_CYCLES = 58 + 23 * TAPS
SAMPLE_RATE = 40e6
NOISE_SIGMA = 20.0
FIRST_PULSE = 4000
FLOOR_SHIFT = 4
SEARCH_INTERVAL = 11500
BIN_AMPLITUDE = 160.0
RAMP = 8
LONG_CASE = 30000
MAX_FILE_BYTES = 400 * 1024
MAX_FOLDER_BYTES = 3 * 1024 * 1024

# Every pulse edge stays at least this many frames from a blank boundary, so
# the sample-to-cycle mapping of the model (2.875 or 3.125 cycles a sample plus
# the FIFO latency) cannot move a pulse into or out of a blank.
TX_MARGIN_FRAMES = 10


class Case:
    def __init__(self, name, count, seed, max_width=2048, types=()):
        self.name = name
        self.kind = name
        self.period_ns = None
        self.count = count
        self.seed = seed
        self.max_width = max_width
        self.types = list(types)
        self.pulses = []
        self.zero_runs = []
        self.tx_samples = []

    def pulse(self, start, length, frequency, amplitude=BIN_AMPLITUDE, end_frequency=None):
        self.pulses.append((start, length, frequency, amplitude,
                            frequency if end_frequency is None else end_frequency))


# STIMULUS
def build_samples(case):
    rng = np.random.default_rng(case.seed)
    x = rng.normal(0, NOISE_SIGMA, case.count) + 1j * rng.normal(0, NOISE_SIGMA, case.count)
    for begin, end in case.zero_runs:
        x[begin:end] = 0

    for start, length, frequency, amplitude, end_frequency in case.pulses:
        n = np.arange(length)
        sweep = (end_frequency - frequency) / length
        phase = 2 * np.pi * (frequency * n + sweep * n * n / 2) / SAMPLE_RATE
        ramp = np.minimum(1, np.minimum(n + 0.5, length - n - 0.5) / RAMP)
        envelope = 0.5 - 0.5 * np.cos(np.pi * ramp)
        x[start:start + length] += amplitude * envelope * np.exp(1j * phase)

    i = np.clip(np.round(x.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(x.imag), -2048, 2047).astype(np.int64)
    return i, q


def tx_cycles(case, cycles):
    return [(int(round(model.read_cycle(begin, cycles))), int(round(model.read_cycle(end, cycles))))
            for begin, end in case.tx_samples]


def config_writes(case, coef):
    writes = [(model.COEF_BASE + 8 * r + p, coef[r][p] & 0xFFFF)
              for r in range(model.BRANCHES) for p in range(TAPS)]
    writes += [
        (model.GUARD, GUARD_CYCLES),
        (model.FLOOR_SHIFT, FLOOR_SHIFT),
        (model.INBAND_OFFSET, 53),
        (model.ADJ_OFFSET, 53),
        (model.MAX_WIDTH, case.max_width),
        (model.SEARCH_INTERVAL, SEARCH_INTERVAL),
        (model.IRQ_ENABLE, 0xFF),
    ]
    types = case.types + [[0, 0, 0, 0]] * (8 - len(case.types))
    for number, words in enumerate(types):
        writes += [(model.TYPE_BASE + 4 * number + offset, word) for offset, word in enumerate(words)]
    return writes


# CASES
def workload():
    case = Case("workload", 24000, 101,
                types=[model.type_words(pri=(118, 122), pri_threshold=3)])
    for number in range(4):
        case.pulse(FIRST_PULSE + 6000 * number, 40, 3e6)
    return case


def tones():
    case = Case("tones", 29000, 102)
    start = FIRST_PULSE
    for b in range(8):
        case.pulse(start, 80, (b - 3.5) * 5e6)
        start += 1600
    for frequency, amplitude in ((9e6, 0.7), (-9e6, 0.7), (11e6, 0.55), (-11e6, 0.55)):
        case.pulse(start, 80, frequency, amplitude=amplitude * BIN_AMPLITUDE)
        start += 1600
    case.pulse(start, 80, 9e6, amplitude=10 * BIN_AMPLITUDE)
    case.pulse(start + 1600, 80, -11e6, amplitude=10 * BIN_AMPLITUDE)
    blanked = start + 3200
    case.pulse(blanked, 80, 2.5e6)
    case.tx_samples.append((blanked - 500, blanked + 600))
    return case


# The tx window of tones is written in clk cycles, so at 125 MHz it lands about
# 2,100 samples early, over the strong -11 MHz burst. This copy places it for
# 3.125 cycles a sample and is run at 8.0 ns.
def tones_125():
    case = tones()
    case.name = "tones_125"
    case.period_ns = 8.0
    return case


def chirp():
    case = Case("chirp", 17000, 103, types=[
        model.type_words(chirp=True, chirp_threshold=3),
        model.type_words(chirp=True, chirp_threshold=4),
    ])
    case.pulse(4000, 800, -7.5e6, end_frequency=7.5e6)
    case.pulse(6000, 40, -2.5e6)
    case.pulse(8000, 800, 7.5e6, end_frequency=-7.5e6)
    case.pulse(10000, 200, 2.5e6)
    case.pulse(12000, 800, -2.5e6, end_frequency=7.5e6)
    case.pulse(14000, 40, 7.5e6)
    return case


def pri():
    case = Case("pri", 28500, 104, types=[
        model.type_words(pri=(10, 10), pri_threshold=18),
        model.type_words(pri=(13, 13), stagger=(16, 16), pri_threshold=6, stagger_threshold=6),
        model.type_words(pri=(13, 13), stagger=(16, 16), pri_threshold=6, stagger_threshold=20),
        model.type_words(pri=(20, 10), pri_threshold=1),
        model.type_words(stagger=(30, 30), stagger_threshold=10),
        model.type_words(pri=(10, 10), pri_threshold=100),
    ])
    for number in range(22):
        case.pulse(4000 + 520 * number, 40, -2.5e6)
    start = 16000
    for number in range(16):
        case.pulse(start, 40, 7.5e6)
        start += 680 if number % 2 == 0 else 840
    return case


def gap():
    case = Case("gap", 227000, 105, max_width=32, types=[
        model.type_words(pri=(40, 40), stagger=(80, 80), pri_threshold=3, stagger_threshold=1),
    ])
    case.pulse(4000, 40, 2.5e6)
    case.pulse(6000, 40, 2.5e6)
    case.zero_runs.append((8000, 218000))
    for start in (222000, 224000, 226000):
        case.pulse(start, 40, -7.5e6)
    return case


def window():
    case = Case("window", 29000, 106, types=[
        model.type_words(pri=(1, 1), pri_threshold=256),
        model.type_words(pri=(1, 1), pri_threshold=257),
    ])
    for number in range(300):
        case.pulse(FIRST_PULSE + 80 * number, 16, -2.5e6)
    return case


def overlong():
    case = Case("overlong", 12000, 107, max_width=64)
    case.pulse(4000, 320, 2.5e6)
    case.pulse(6000, 2400, 2.5e6)
    case.pulse(11000, 40, -7.5e6)
    return case


CASES = (workload, tones, chirp, pri, gap, window, overlong, tones_125)


# INTENT CHECKS
def records_near(result, start, slack=24):
    return [r for r in result.records if start - 8 <= r.timestamp <= start + slack]


def expect(condition, message, failures):
    if not condition:
        failures.append(message)


def intent(case, result):
    failures = []
    records = result.records
    if case.kind == "workload":
        expect(len(records) == 4, "four pulses logged", failures)
        expect(result.search_result == 0x01, "type 0 matches", failures)
    elif case.kind == "tones":
        expected = [b if 2 <= b <= 5 else None for b in range(8)] + [5, 2, None, None, 5, 1, None]
        for number, (start, *_) in enumerate(case.pulses):
            found = [(r.start_bin, r.end_bin, r.adjacent) for r in records_near(result, start)]
            if expected[number] is None:
                want = []
            else:
                want = [(expected[number], expected[number], int(number in (12, 13)))]
            expect(found == want, "burst %d gives %s, expected %s" % (number, found, want), failures)
    elif case.kind == "chirp":
        expect(len(records) == 6, "six pulses logged", failures)
        chirped = [(r.start_bin, r.end_bin) for r in records if r.chirped]
        expect(chirped == [(2, 5), (5, 2), (3, 5)], "chirp bins %s" % chirped, failures)
        expect(result.chirp_count == 3 and result.search_result == 0x01, "chirp types", failures)
    elif case.kind == "pri":
        expect(len(records) == 38, "38 pulses logged", failures)
        expect(result.search_result == 0x13, "types 0, 1 and 4 match", failures)
    elif case.kind == "gap":
        flags = [r.brk for r in records]
        expect(flags == [1, 0, 1, 0, 0], "break flags %s" % flags, failures)
        expect(result.search_result == 0x01, "type 0 matches", failures)
    elif case.kind == "window":
        expect(len(records) == 300, "300 pulses logged", failures)
        expect(result.window == 256 and result.search_result == 0x01, "window of 256", failures)
    elif case.kind == "overlong":
        starts = [r.timestamp for r in records]
        expect(len(starts) == 2 and starts[0] < 4100 and starts[1] > 10900,
               "only the short pulses logged (%s)" % starts, failures)
    return failures


def tx_margin(case, result, cycles):
    failures = []
    config = model.Config(TAPS)
    config.guard = GUARD_CYCLES
    blank = model.transmit_blank(result.starts, tx_cycles(case, cycles), config, cycles)
    edges = np.flatnonzero(blank[1:] != blank[:-1]) + 1
    for start, length, *_ in case.pulses:
        # frames whose filter span holds a sample of the pulse
        first = start // 8
        last = (start + length + 8 * TAPS - 9) // 8
        for edge in edges:
            if min(abs(edge - first), abs(edge - last)) < TX_MARGIN_FRAMES or first <= edge <= last:
                failures.append("pulse at %d is within %d frames of a blank edge"
                                % (start, TX_MARGIN_FRAMES))
    return failures


def settled(case, result):
    frame = min(start for start, *_ in case.pulses) // 8
    recent = np.array(result.floor_in[frame - 100:frame], dtype=np.float64)
    if recent.max() > 2 * np.median(recent):
        return ["floors still falling at the first pulse"]
    return []


# FILES
def generate(folder, period_ns):
    os.makedirs(folder, exist_ok=True)
    coef = model.prototype_filter(TAPS)
    model.write_lines(os.path.join(folder, "coef.hex"),
                      ["%04x" % (coef[r][p] & 0xFFFF if p < TAPS else 0)
                       for r in range(model.BRANCHES) for p in range(8)])

    failures = []
    summary = []
    for build in CASES:
        case = build()
        period = case.period_ns or period_ns
        cycles = model.cycles_per_sample(period)
        i, q = build_samples(case)
        writes = config_writes(case, coef)
        config = model.Config.from_writes(writes, TAPS)
        windows = tx_cycles(case, cycles)
        result = model.run(i, q, config, tx_windows=windows, cycles=cycles)
        model.write_case(os.path.join(folder, case.name), i, q, writes, windows, result)

        found = intent(case, result) + tx_margin(case, result, cycles) + settled(case, result)
        if result.restarts or result.max_backlog > 8:
            found.append("engine backlog %d, restarts %d" % (result.max_backlog, result.restarts))
        if case.count > LONG_CASE and case.name != "gap":
            found.append("%d samples" % case.count)
        failures += ["%s: %s" % (case.name, line) for line in found]
        summary.append("%-9s %6.3f ns %7d samples %4d records %4d bins  result %02x chirp %d"
                       % (case.name, period, case.count, len(result.records),
                          sum(1 for count in result.histogram if count),
                          result.search_result, result.chirp_count))

    total = 0
    for name in sorted(os.listdir(folder)):
        size = os.path.getsize(os.path.join(folder, name))
        total += size
        if size > MAX_FILE_BYTES:
            failures.append("%s is %d bytes" % (name, size))
    if total > MAX_FOLDER_BYTES:
        failures.append("cases take %d bytes" % total)
    summary.append("folder    %d bytes" % total)
    return summary, failures


def main():
    parser = argparse.ArgumentParser(description="write the dfs_detector test vectors")
    default = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    parser.add_argument("--out", default=os.path.normpath(default), help="case folder")
    parser.add_argument("--period-ns", type=float, default=model.PERIOD_NS,
                        help="clk period of the cases that do not fix their own "
                             "(default %(default)s)")
    arguments = parser.parse_args()

    summary, failures = generate(arguments.out, arguments.period_ns)
    print("\n".join(summary))
    for line in failures:
        print("FAIL " + line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
