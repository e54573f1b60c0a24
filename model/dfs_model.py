#!/usr/bin/env python3
import argparse
import bisect
import math
import sys
from collections import namedtuple

import numpy as np

# BLOCK CONSTANTS
BRANCHES = 8
FULL32 = (1 << 32) - 1
FLOOR_FRACTION = 19
IN_BAND = (2, 3, 4, 5)
ADJACENT = (0, 1, 6, 7)
BIN_TO_INDEX = (3, 2, 1, 0, 7, 6, 5, 4)
BIT_REVERSE = (0, 4, 2, 6, 1, 5, 3, 7)
ROOT_HALF = 11585

# (C, S) for exp(-j pi r / 8) times 2^14
TWIDDLE = (
    (16384, 0),
    (15137, -6270),
    (11585, -11585),
    (6270, -15137),
    (0, -16384),
    (-6270, -15137),
    (-11585, -11585),
    (-15137, -6270),
)

BREAK_DISTANCE = 204800
BIN_SAMPLES = 50
HIST_BINS = 4096
WINDOW_SIZE = 256
PREDECESSORS = 16
LOG_ENTRIES = 512
RESTART_BACKLOG = 192

# CLOCK MAPPING
# Sample n is taken as read 8 + c n clk cycles after the ADC drives sample 0,
# with c the clk cycles a sample (2.875 at 115 MHz, 3.125 at 125 MHz). Only
# blanking by tx_active uses it, and the cases keep clear of its error.
SAMPLE_RATE_MHZ = 40
PERIOD_NS = 8.695
FIFO_LATENCY = 8
DECISION_LATENCY = 42
TX_TAP_FIRST = 42
TX_TAP_LAST = 64
OWN_READS = 25
UPDATE_CYCLES = 96
SEARCH_CYCLES = 512
CLEAR_CYCLES = 512

# REGISTER ADDRESSES
IRQ_ENABLE = 0x004
SEARCH_INTERVAL = 0x005
GUARD = 0x006
FLOOR_SHIFT = 0x007
INBAND_OFFSET = 0x008
ADJ_OFFSET = 0x009
MAX_WIDTH = 0x00A
TYPE_BASE = 0x040
COEF_BASE = 0x100


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def lg(value):
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    return 16 * exponent + (((value << 4) >> exponent) & 0xF)


# A DC gain of 7.5 keeps a full-scale tone near 2^25 in bin power and each
# coefficient inside 16 bits.
def prototype_filter(taps=4, gain=7.5):
    length = BRANCHES * taps
    offset = np.arange(length) - (length - 1) / 2
    shape = np.sinc(offset / BRANCHES) * np.hanning(length + 2)[1:-1]
    h = np.round(shape / shape.sum() * gain * 32768).astype(np.int64)
    return [[int(h[r + BRANCHES * p]) for p in range(taps)] for r in range(BRANCHES)]


# CONFIGURATION
class Config:
    def __init__(self, taps=4):
        if not 3 <= taps <= 6:
            raise ValueError("TAPS must be 3 to 6")
        self.taps = taps
        self.coef = [[0] * taps for _ in range(BRANCHES)]
        self.guard = 58 + 23 * taps
        self.floor_shift = 8
        self.inband_offset = 53
        self.adj_offset = 53
        self.max_width = 2048
        self.search_interval = 115000
        self.irq_enable = 0
        self.type_words = [[0, 0, 0, 0] for _ in range(8)]

    @classmethod
    def from_writes(cls, writes, taps=4):
        config = cls(taps)
        for address, value in writes:
            config.write(address, value)
        return config

    def write(self, address, value):
        value &= FULL32
        if address == IRQ_ENABLE:
            self.irq_enable = value & 0xFF
        elif address == SEARCH_INTERVAL:
            self.search_interval = value & 0xFFFFFF
        elif address == GUARD:
            self.guard = value & 0xFFFF
        elif address == FLOOR_SHIFT:
            self.floor_shift = (value & 0xF) or 1
        elif address == INBAND_OFFSET:
            self.inband_offset = value & 0x3FF
        elif address == ADJ_OFFSET:
            self.adj_offset = value & 0x3FF
        elif address == MAX_WIDTH:
            self.max_width = (value & 0xFFF) or 1
        elif TYPE_BASE <= address < TYPE_BASE + 32:
            self.type_words[(address - TYPE_BASE) >> 2][address & 3] = value
        elif COEF_BASE <= address < COEF_BASE + 64:
            branch, tap = divmod(address - COEF_BASE, BRANCHES)
            if tap < self.taps:
                self.coef[branch][tap] = signed16(value)
        else:
            raise ValueError("model does not take register 0x%03x" % address)


def decode_type(words):
    control, pri, stagger, thresholds = words
    return {
        "pri_enable": control & 1,
        "stagger_enable": (control >> 1) & 1,
        "chirp_enable": (control >> 2) & 1,
        "chirp_threshold": (control >> 8) & 0x1FF,
        "pri_window": (pri & 0xFFF, (pri >> 16) & 0xFFF),
        "stagger_window": (stagger & 0xFFF, (stagger >> 16) & 0xFFF),
        "pri_threshold": thresholds & 0xFFFF,
        "stagger_threshold": (thresholds >> 16) & 0xFFFF,
    }


def type_words(pri=None, stagger=None, chirp=None, pri_threshold=0, stagger_threshold=0,
               chirp_threshold=0):
    control = (pri is not None) | (stagger is not None) << 1 | (chirp is not None) << 2
    control |= (chirp_threshold & 0x1FF) << 8
    pri_window = pri or (0, 0)
    stagger_window = stagger or (0, 0)
    return [
        control,
        pri_window[0] | pri_window[1] << 16,
        stagger_window[0] | stagger_window[1] << 16,
        pri_threshold | stagger_threshold << 16,
    ]


# FILTER BANK
def rotate(re, im, power):
    if power == 0:
        return re, im
    if power == 2:
        return im, -re
    if power == 1:
        return ((re + im) * ROOT_HALF) >> 14, ((im - re) * ROOT_HALF) >> 14
    return ((im - re) * ROOT_HALF) >> 14, ((-re - im) * ROOT_HALF) >> 14


def fft8(re, im):
    a_re = [None] * 8
    a_im = [None] * 8
    for r in range(4):
        a_re[r] = re[r] + re[r + 4]
        a_im[r] = im[r] + im[r + 4]
        a_re[r + 4], a_im[r + 4] = rotate(re[r] - re[r + 4], im[r] - im[r + 4], r)

    b_re = [None] * 8
    b_im = [None] * 8
    for h in (0, 4):
        for r in (0, 1):
            b_re[h + r] = a_re[h + r] + a_re[h + r + 2]
            b_im[h + r] = a_im[h + r] + a_im[h + r + 2]
            b_re[h + r + 2], b_im[h + r + 2] = rotate(
                a_re[h + r] - a_re[h + r + 2], a_im[h + r] - a_im[h + r + 2], 2 * r)

    y_re = [None] * 8
    y_im = [None] * 8
    for i in (0, 2, 4, 6):
        y_re[i] = b_re[i] + b_re[i + 1]
        y_im[i] = b_im[i] + b_im[i + 1]
        y_re[i + 1] = b_re[i] - b_re[i + 1]
        y_im[i + 1] = b_im[i] - b_im[i + 1]
    return y_re, y_im


def delayed(column, frames):
    if frames == 0:
        return column
    out = np.zeros_like(column)
    out[frames:] = column[:-frames]
    return out


def branch_sums(frame_re, frame_im, coef):
    taps = len(coef[0])
    v_re = []
    v_im = []
    for r in range(BRANCHES):
        position = BRANCHES - 1 - r
        sum_re = np.zeros(len(frame_re), dtype=np.int64)
        sum_im = np.zeros(len(frame_re), dtype=np.int64)
        for p in range(taps):
            weight = -coef[r][p] if p & 1 else coef[r][p]
            sum_re += weight * delayed(frame_re[:, position], p)
            sum_im += weight * delayed(frame_im[:, position], p)
        v_re.append(sum_re >> 15)
        v_im.append(sum_im >> 15)
    return v_re, v_im


def bank_bins(frame_re, frame_im, coef, twiddle=TWIDDLE):
    frame_re = np.asarray(frame_re, dtype=np.int64)
    frame_im = np.asarray(frame_im, dtype=np.int64)
    v_re, v_im = branch_sums(frame_re, frame_im, coef)

    u_re = []
    u_im = []
    for r, (cosine, sine) in enumerate(twiddle):
        u_re.append((v_re[r] * cosine - v_im[r] * sine) >> 14)
        u_im.append((v_re[r] * sine + v_im[r] * cosine) >> 14)

    y_re, y_im = fft8(u_re, u_im)
    bin_re = np.stack([y_re[BIT_REVERSE[BIN_TO_INDEX[b]]] for b in range(BRANCHES)], axis=1)
    bin_im = np.stack([y_im[BIT_REVERSE[BIN_TO_INDEX[b]]] for b in range(BRANCHES)], axis=1)
    return bin_re, bin_im


def bin_power(bin_re, bin_im):
    return np.minimum((bin_re * bin_re + bin_im * bin_im) >> 4, FULL32)


# FRAMES AND BLANKING
def segment(count, marks):
    marks = sorted(set(marks))
    starts = []
    marked = []
    start = 0
    flag = 0 in marks
    following = bisect.bisect_right(marks, start)
    while start + BRANCHES <= count:
        if following < len(marks) and marks[following] < start + BRANCHES:
            start = marks[following]
            flag = True
            following += 1
            continue
        starts.append(start)
        marked.append(flag)
        start += BRANCHES
        flag = False
    return np.array(starts, dtype=np.int64), marked


# A period is taken as its whole-MHz grade, so 8.695 ns gives exactly 2.875
# cycles a sample. The bench clock at 8.695 ns runs 0.0075% faster, which moves
# a tx window by about 2 samples over a 29,000-sample case, well inside the
# margin the cases keep.
def cycles_per_sample(period_ns):
    return round(1000.0 / period_ns) / SAMPLE_RATE_MHZ


CYCLES_PER_SAMPLE = cycles_per_sample(PERIOD_NS)


def read_cycle(sample, cycles=CYCLES_PER_SAMPLE):
    return FIFO_LATENCY + sample * cycles


def decision_cycle(frame_start, cycles=CYCLES_PER_SAMPLE, reads=None):
    last = frame_start + BRANCHES - 1
    if reads is None:
        return read_cycle(last, cycles) + DECISION_LATENCY
    return np.asarray(reads, dtype=np.float64)[last] + DECISION_LATENCY


def tx_blank(starts, tx_windows, guard, cycles=CYCLES_PER_SAMPLE, reads=None):
    # taps 42 to 64 of the delay line, then the guard counter after tap 64
    decision = decision_cycle(starts.astype(np.float64) if reads is None else starts, cycles, reads)
    blank = np.zeros(len(starts), dtype=bool)
    for begin, end in tx_windows:
        blank |= (begin <= decision - TX_TAP_FIRST) & (end > decision - TX_TAP_LAST - guard)
    return blank


def own_frames(starts, tx_windows, cycles=CYCLES_PER_SAMPLE, reads=None):
    # A read is tagged while tx_active is high and for OWN_READS reads after it falls, and the
    # first OWN_READS reads after the core reset are tagged too. A frame is own when a read
    # since the previous frame's last read is tagged.
    count = int(starts[-1]) + BRANCHES if len(starts) else 0
    if reads is None:
        reads = read_cycle(np.arange(count, dtype=np.float64), cycles)
    reads = np.asarray(reads, dtype=np.float64)[:count]
    tagged = np.zeros(count, dtype=bool)
    tagged[:OWN_READS] = True
    for begin, end in tx_windows:
        tagged |= (begin <= reads) & (reads < end)
        after = int(np.searchsorted(reads, end, side="left"))
        tagged[after:after + OWN_READS] = True
    own = np.zeros(len(starts), dtype=bool)
    previous = 0
    for frame, start in enumerate(starts.tolist()):
        last = start + BRANCHES
        own[frame] = bool(tagged[previous:last].any())
        previous = last
    return own


# Frames blanked by tx_active: the cycle mask with its guard, and each own frame with the
# TAPS - 1 frames after it, whose filter span reaches back to it.
def transmit_blank(starts, tx_windows, config, cycles=CYCLES_PER_SAMPLE, reads=None):
    blank = tx_blank(starts, tx_windows, config.guard, cycles, reads)
    own = own_frames(starts, tx_windows, cycles, reads)
    for back in range(config.taps):
        blank[back:] |= own[:len(own) - back]
    return blank


# PULSE LOG RECORDS
class Record(namedtuple("Record", "timestamp brk adjacent peak start_bin end_bin width")):
    @property
    def chirped(self):
        return self.start_bin != self.end_bin

    @property
    def word0(self):
        return self.timestamp & FULL32

    @property
    def word1(self):
        return (self.brk << 31 | self.adjacent << 30 | (self.peak & 0x3FF) << 18
                | self.start_bin << 15 | self.end_bin << 12 | (self.width & 0xFFF))

    @classmethod
    def from_words(cls, word0, word1):
        return cls(word0, word1 >> 31, (word1 >> 30) & 1, (word1 >> 18) & 0x3FF,
                   (word1 >> 15) & 7, (word1 >> 12) & 7, word1 & 0xFFF)


# INTERVAL HISTOGRAM
class Histogram:
    def __init__(self, records):
        self.records = records
        self.clear(0)

    def clear(self, next_pulse):
        self.bins = [0] * HIST_BINS
        self.first = next_pulse
        self.next = next_pulse
        self.chirp_count = 0

    @property
    def window(self):
        return min(WINDOW_SIZE, self.next - self.first)

    def predecessors(self, pulse):
        found = []
        if self.records[pulse].brk:
            return found
        for earlier in range(pulse - 1, max(pulse - PREDECESSORS, self.first) - 1, -1):
            found.append(earlier)
            if self.records[earlier].brk:
                break
        return found

    def interval_bins(self, pulse):
        bins = []
        for earlier in self.predecessors(pulse):
            interval = (self.records[pulse].timestamp - self.records[earlier].timestamp) & FULL32
            if interval // BIN_SAMPLES < HIST_BINS:
                bins.append(interval // BIN_SAMPLES)
        return bins

    def handle(self, written=None):
        pulse = self.next
        if written is not None and written - (pulse - WINDOW_SIZE - PREDECESSORS) > LOG_ENTRIES:
            raise RuntimeError("log entry of pulse %d overwritten before its remove" % pulse)

        for index in self.interval_bins(pulse):
            self.bins[index] += 1
        self.chirp_count += self.records[pulse].chirped

        if pulse - self.first >= WINDOW_SIZE:
            leaving = pulse - WINDOW_SIZE
            for index in self.interval_bins(leaving):
                self.bins[index] -= 1
                if self.bins[index] < 0:
                    raise RuntimeError("bin %d below zero" % index)
            self.chirp_count -= self.records[leaving].chirped
        self.next += 1


def search(bins, chirp_count, words):
    prefix = [0]
    for count in bins:
        prefix.append(prefix[-1] + count)

    def window_sum(window):
        first, last = window
        return prefix[last + 1] - prefix[first] if first <= last else 0

    result = 0
    for number, type_word in enumerate(words):
        kind = decode_type(type_word)
        tests = []
        if kind["pri_enable"]:
            tests.append(window_sum(kind["pri_window"]) >= kind["pri_threshold"])
        if kind["stagger_enable"]:
            tests.append(window_sum(kind["stagger_window"]) >= kind["stagger_threshold"])
        if kind["chirp_enable"]:
            tests.append(chirp_count >= kind["chirp_threshold"])
        if tests and all(tests):
            result |= 1 << number
    return result


# ENGINE SCHEDULE
def schedule_engine(log_cycles, search_interval):
    # Pulse-granularity estimate with the worst-case update length. It decides
    # backlog restarts only; the RTL timing of updates and searches differs.
    operations = []
    time = 0.0
    next_search = search_interval if search_interval else math.inf
    after_search = False
    handled = 0
    max_backlog = 0
    while handled < len(log_cycles):
        start = max(time, log_cycles[handled])
        if next_search <= start and not after_search:
            begin = max(time, next_search)
            time = begin + SEARCH_CYCLES
            next_search = (math.floor(begin / search_interval) + 1) * search_interval
            after_search = True
            continue
        after_search = False

        written = bisect.bisect_right(log_cycles, start)
        backlog = written - handled
        max_backlog = max(max_backlog, backlog)
        if backlog >= RESTART_BACKLOG:
            time = start + CLEAR_CYCLES
            handled = bisect.bisect_right(log_cycles, time)
            operations.append(("restart", handled, written))
            continue

        operations.append(("update", handled, written))
        handled += 1
        time = start + UPDATE_CYCLES
    return operations, max_backlog


# DETECTOR
Result = namedtuple(
    "Result",
    "records histogram chirp_count window search_result restarts max_backlog "
    "starts power blanked inband adjacent floor_in floor_adj log_cycles")


# reads gives the clk cycle of each sample's FIFO read where the stream pauses, and is
# otherwise taken from the steady mapping.
def run(i, q, config, marks=(0,), tx_windows=(), twiddle=TWIDDLE, cycles=CYCLES_PER_SAMPLE,
        reads=None):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    starts, marked = segment(len(i), marks)
    take = starts[:, None] + np.arange(BRANCHES)
    bin_re, bin_im = bank_bins(i[take], q[take], config.coef, twiddle)
    power = bin_power(bin_re, bin_im)
    tx_blanked = transmit_blank(starts, tx_windows, config, cycles, reads)

    # floors with FLOOR_FRACTION fraction bits; decisions read the integer part of their sums
    fine_floors = [(1 << (32 + FLOOR_FRACTION)) - 1] * BRANCHES
    mark_left = 0
    overlong = False
    open_pulse = None
    break_pending = True
    last_start = None
    records = []
    log_cycles = []
    trace = {"blanked": [], "inband": [], "adjacent": [], "floor_in": [], "floor_adj": []}

    for frame, frame_power in enumerate(power.tolist()):
        start = int(starts[frame])
        if marked[frame]:
            mark_left = config.taps
        blanked = mark_left > 0 or bool(tx_blanked[frame])
        mark_left = max(0, mark_left - 1)

        # decisions on the floors before this frame
        sum_in = sum(frame_power[b] for b in IN_BAND)
        sum_adj = sum(frame_power[b] for b in ADJACENT)
        floor_in = sum(fine_floors[b] for b in IN_BAND) >> FLOOR_FRACTION
        floor_adj = sum(fine_floors[b] for b in ADJACENT) >> FLOOR_FRACTION
        level = lg(sum_in)
        inband = level >= lg(floor_in) + config.inband_offset
        adjacent = lg(sum_adj) >= lg(floor_adj) + config.adj_offset
        for key, value in (("blanked", blanked), ("inband", inband), ("adjacent", adjacent),
                           ("floor_in", floor_in), ("floor_adj", floor_adj)):
            trace[key].append(value)

        # floor update, overlong state as it stood before this frame
        if not blanked and (overlong or not inband):
            fine_floors = [floor_step(f, p, config.floor_shift) for f, p in zip(fine_floors, frame_power)]

        # pulse detector
        peak_bin = frame_power.index(max(frame_power))
        closing = None
        if marked[frame]:
            open_pulse = None
            overlong = False
            break_pending = True
        elif blanked or not inband:
            closing = open_pulse
            open_pulse = None
            overlong = False
        elif not overlong:
            if open_pulse is None:
                open_pulse = {"start": start, "width": 0, "peak": 0, "start_bin": peak_bin,
                              "adjacent": False}
            open_pulse["width"] += 1
            open_pulse["peak"] = max(open_pulse["peak"], level)
            open_pulse["end_bin"] = peak_bin
            open_pulse["adjacent"] |= adjacent
            if open_pulse["width"] >= config.max_width:
                open_pulse = None
                overlong = True

        # log write
        if closing is not None:
            far = last_start is not None and closing["start"] - last_start >= BREAK_DISTANCE
            records.append(Record(closing["start"] & FULL32, int(break_pending or far),
                                  int(closing["adjacent"]), closing["peak"],
                                  closing["start_bin"], closing["end_bin"], closing["width"]))
            log_cycles.append(decision_cycle(start, cycles, reads))
            break_pending = False
            last_start = closing["start"]

    # histogram engine
    histogram = Histogram(records)
    operations, max_backlog = schedule_engine(log_cycles, config.search_interval)
    restarts = 0
    for kind, pulse, written in operations:
        if kind == "restart":
            histogram.clear(pulse)
            restarts += 1
        else:
            histogram.handle(written)

    return Result(records, histogram.bins, histogram.chirp_count, histogram.window,
                  search(histogram.bins, histogram.chirp_count, config.type_words),
                  restarts, max_backlog, starts, power, np.array(trace["blanked"]),
                  np.array(trace["inband"]), np.array(trace["adjacent"]),
                  np.array(trace["floor_in"], dtype=object),
                  np.array(trace["floor_adj"], dtype=object), log_cycles)


# CASE FILES
def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def read_words(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def write_samples(path, i, q, zero_run=1024):
    # A long run of zero samples is written as a $readmemh address line.
    lines = []
    zero = (np.asarray(i) == 0) & (np.asarray(q) == 0)
    index = 0
    count = len(i)
    while index < count:
        end = index
        while end < count - 1 and zero[end]:
            end += 1
        if end - index >= zero_run:
            lines.append("@%08x" % end)
            index = end
        lines.append("%03x%03x" % (int(q[index]) & 0xFFF, int(i[index]) & 0xFFF))
        index += 1
    write_lines(path, lines)


def read_samples(path):
    samples = {}
    index = 0
    for (word,) in read_words(path):
        if word.startswith("@"):
            index = int(word[1:], 16)
            continue
        samples[index] = int(word, 16)
        index += 1
    values = np.zeros(index, dtype=np.int64)
    values[list(samples)] = list(samples.values())
    i = values & 0xFFF
    q = (values >> 12) & 0xFFF
    return np.where(i & 0x800, i - 0x1000, i), np.where(q & 0x800, q - 0x1000, q)


def write_case(prefix, i, q, writes, tx_windows, result):
    write_samples(prefix + ".samples.hex", i, q)
    write_lines(prefix + ".config", ["%03x %08x" % (address, value) for address, value in writes])
    write_lines(prefix + ".tx.hex", ["%08x" % len(tx_windows)]
                + ["%08x%08x" % (begin, end) for begin, end in tx_windows])
    write_lines(prefix + ".expect.hex", ["%08x" % len(result.records)]
                + ["%08x%08x" % (r.word1, r.word0) for r in result.records])
    nonzero = [(index, count) for index, count in enumerate(result.histogram) if count]
    write_lines(prefix + ".hist.hex", ["%08x" % len(nonzero)]
                + ["%04x%04x" % (index, count) for index, count in nonzero])
    write_lines(prefix + ".result.hex", ["%08x" % (result.search_result << 16 | result.chirp_count)])


def check_case(prefix, taps=4, cycles=CYCLES_PER_SAMPLE):
    i, q = read_samples(prefix + ".samples.hex")
    writes = [(int(address, 16), int(value, 16)) for address, value in read_words(prefix + ".config")]
    tx_lines = read_words(prefix + ".tx.hex")
    tx_windows = [(int(word[:8], 16), int(word[8:], 16)) for (word,) in tx_lines[1:]]
    if int(tx_lines[0][0], 16) != len(tx_windows):
        return ["tx window count does not match its lines"]
    result = run(i, q, Config.from_writes(writes, taps), tx_windows=tx_windows, cycles=cycles)

    failures = []
    expect = [word for (word,) in read_words(prefix + ".expect.hex")]
    records = ["%08x%08x" % (r.word1, r.word0) for r in result.records]
    if int(expect[0], 16) != len(expect) - 1 or expect[1:] != records:
        failures.append("records differ (%d expected, %d from the model)" % (len(expect) - 1, len(records)))
    hist = [word for (word,) in read_words(prefix + ".hist.hex")]
    bins = ["%04x%04x" % (index, count) for index, count in enumerate(result.histogram) if count]
    if int(hist[0], 16) != len(hist) - 1 or hist[1:] != bins:
        failures.append("histogram differs")
    (summary,), = read_words(prefix + ".result.hex")
    if int(summary, 16) != result.search_result << 16 | result.chirp_count:
        failures.append("search result or chirp count differs")
    return failures


# SELF-TEST
def float_bins(frame_re, frame_im, coef):
    frames = np.asarray(frame_re, dtype=np.float64) + 1j * np.asarray(frame_im, dtype=np.float64)
    taps = len(coef[0])
    branch = np.zeros((len(frames), BRANCHES), dtype=np.complex128)
    for r in range(BRANCHES):
        for p in range(taps):
            column = np.zeros(len(frames), dtype=np.complex128)
            column[p:] = frames[:len(frames) - p, BRANCHES - 1 - r]
            branch[:, r] += (-1) ** p * coef[r][p] * column
    branch = branch / 2 ** 15 * np.exp(-1j * np.pi * np.arange(BRANCHES) / BRANCHES)
    spectrum = np.fft.fft(branch, axis=1)
    return spectrum[:, list(BIN_TO_INDEX)]


def tone_frames(frequency, frames, amplitude=1000.0):
    n = np.arange(frames * BRANCHES)
    x = amplitude * np.exp(2j * np.pi * frequency / 40e6 * n)
    return (np.round(x.real).astype(np.int64).reshape(frames, BRANCHES),
            np.round(x.imag).astype(np.int64).reshape(frames, BRANCHES))


def check_lg():
    failures = []
    for value, expected in ((0, 0), (1, 0), (2, 16), (3, 24), (15, 62), (16, 64), (17, 65),
                            (31, 79), (FULL32, 16 * 31 + 15), (4 * FULL32, 16 * 33 + 15)):
        if lg(value) != expected:
            failures.append("lg(%d) = %d, expected %d" % (value, lg(value), expected))
    return failures


def check_arithmetic(twiddle):
    failures = []
    rng = np.random.default_rng(11)
    for name, coef in (("prototype", prototype_filter()),
                       ("random", rng.integers(-32768, 32768, (BRANCHES, 4)).tolist())):
        frame_re = rng.integers(-2048, 2048, (400, BRANCHES))
        frame_im = rng.integers(-2048, 2048, (400, BRANCHES))
        bin_re, bin_im = bank_bins(frame_re, frame_im, coef, twiddle)
        reference = float_bins(frame_re, frame_im, coef)
        error = np.abs(bin_re + 1j * bin_im - reference)
        scale = np.abs(reference).max()
        # floor roundings in the branch sum, the twiddle and W1/W3, summed over the FFT
        if error.max() > 16:
            failures.append("%s coefficients: fixed point is %.1f from numpy FFT (full scale %.0f)"
                            % (name, error.max(), scale))
        if max(np.abs(bin_re).max(), np.abs(bin_im).max()) >= 1 << 19:
            failures.append("%s coefficients: FFT output exceeds 20 bits" % name)
    return failures


def check_tones(twiddle):
    failures = []
    coef = prototype_filter()
    cases = [((b - 3.5) * 5e6, b) for b in range(BRANCHES)]
    cases += [(9e6, 5), (-9e6, 2), (11e6, 6), (-11e6, 1)]
    for frequency, expected in cases:
        frame_re, frame_im = tone_frames(frequency, 16)
        power = bin_power(*bank_bins(frame_re, frame_im, coef, twiddle))[4:]
        landed = set(np.argmax(power, axis=1).tolist())
        if landed != {expected}:
            failures.append("tone at %+.1f MHz lands in bins %s, expected %d"
                            % (frequency / 1e6, sorted(landed), expected))
    return failures


def check_histogram():
    failures = []
    rng = np.random.default_rng(5)
    timestamps = np.cumsum(rng.integers(16, 4000, 700))
    breaks = rng.random(700) < 0.02
    breaks[0] = True
    records = [Record(int(t) & FULL32, int(b), 0, 0, int(rng.integers(0, 8)), int(rng.integers(0, 8)), 1)
               for t, b in zip(timestamps, breaks)]
    histogram = Histogram(records)

    def expected_bins(engine):
        bins = [0] * HIST_BINS
        for pulse in range(engine.next - engine.window, engine.next):
            for index in engine.interval_bins(pulse):
                bins[index] += 1
        return bins

    for step in range(len(records)):
        if step == 500:
            histogram.clear(520)
        if histogram.next >= len(records):
            break
        histogram.handle()
        if histogram.bins != expected_bins(histogram):
            failures.append("histogram differs from its window after pulse %d" % (histogram.next - 1))
            break
        chirps = sum(records[p].chirped for p in range(histogram.next - histogram.window, histogram.next))
        if chirps != histogram.chirp_count:
            failures.append("chirp count differs after pulse %d" % (histogram.next - 1))
            break

    # remove every pulse of the window, leaving all zero
    for pulse in range(histogram.next - histogram.window, histogram.next):
        for index in histogram.interval_bins(pulse):
            histogram.bins[index] -= 1
    if any(histogram.bins):
        failures.append("add and remove are not symmetric")
    return failures


def check_engine():
    failures = []
    records = [Record(16 * n, int(n == 0), 0, 0, 0, 0, 1) for n in range(600)]
    log_cycles = [46.0 * n for n in range(600)]
    operations, max_backlog = schedule_engine(log_cycles, 115000)
    histogram = Histogram(records)
    for kind, pulse, written in operations:
        if kind == "restart":
            histogram.clear(pulse)
        else:
            histogram.handle(written)

    # one pulse every 46 cycles outruns the engine and must restart it
    restart = [number for number, (kind, _, _) in enumerate(operations) if kind == "restart"]
    if not restart or max_backlog != RESTART_BACKLOG:
        return ["a pulse every 46 cycles gives no backlog restart"]
    _, resumed, before = operations[restart[0]]
    kind, pulse, _ = operations[restart[0] + 1]
    if kind != "update" or pulse != resumed or not 0 < resumed - before <= 12:
        failures.append("engine does not resume at the write pointer after a restart")
    if histogram.next != len(records) or histogram.window != len(records) - operations[restart[-1]][1]:
        failures.append("window after the restart holds %d pulses" % histogram.window)
    return failures


def check_search():
    failures = []
    bins = [0] * HIST_BINS
    bins[10] = 5
    bins[20] = 3
    words = [
        type_words(pri=(10, 10), pri_threshold=5),
        type_words(pri=(10, 10), pri_threshold=6),
        type_words(pri=(10, 10), stagger=(15, 25), pri_threshold=5, stagger_threshold=3),
        type_words(pri=(11, 10), pri_threshold=1),
        type_words(),
        type_words(chirp=True, chirp_threshold=2),
        type_words(chirp=True, chirp_threshold=3),
        type_words(pri=(0, 4095), pri_threshold=8),
    ]
    result = search(bins, 2, words)
    if result != 0b10100101:
        failures.append("search result 0x%02x, expected 0xa5" % result)
    return failures


def floor_step(fine, power, shift):
    return fine + (((power << FLOOR_FRACTION) - fine) >> shift)


def check_floors():
    # Each floor must settle at its bin's mean power, within 1/16 unit and 5%, at every
    # FLOOR_SHIFT, under noise too weak for an integer or a 15-bit fraction to follow.
    failures = []
    rng = np.random.default_rng(5)
    for shift, frames in ((1, 20000), (8, 100000), (15, 250000)):
        for level in (0.4, 0.9, 1.7, 25.0):
            power = np.floor(rng.exponential(level + 0.5, frames)).astype(np.int64)
            mean = float(power.mean())
            fine = int(mean * (1 << FLOOR_FRACTION))
            total = 0
            for k, value in enumerate(power.tolist()):
                fine = floor_step(fine, value, shift)
                if 2 * k >= frames:
                    total += fine
            settled = total / (frames - (frames + 1) // 2) / (1 << FLOOR_FRACTION)
            if abs(settled - mean) > 1 / 16 + 0.05 * mean:
                failures.append("FLOOR_SHIFT %d: floor %.3f against a mean power of %.3f" % (shift, settled, mean))
    return failures


def check_detector():
    failures = []
    config = Config()
    config.coef = prototype_filter()
    config.floor_shift = 4
    config.max_width = 64
    rng = np.random.default_rng(3)
    count = 12000
    x = rng.normal(0, 20, count) + 1j * rng.normal(0, 20, count)
    n = np.arange(count)
    x[4000:4080] += 300 * np.exp(2j * np.pi * 2.5e6 / 40e6 * n[4000:4080])
    x[6000:9000] += 300 * np.exp(2j * np.pi * 2.5e6 / 40e6 * n[6000:9000])
    x[11000:11040] += 300 * np.exp(-2j * np.pi * 7.5e6 / 40e6 * n[11000:11040])
    result = run(np.round(x.real), np.round(x.imag), config, marks=(0, 7003))
    found = [(r.timestamp, r.brk, r.start_bin) for r in result.records]
    if len(found) != 2 or not 3990 <= found[0][0] <= 4010 or found[0][2] != 4:
        failures.append("records %s, expected a pulse at 4000 and one at 11000 only" % found)
    elif not 10990 <= found[1][0] <= 11020 or found[1][1] != 1 or found[1][2] != 2:
        failures.append("second record %s, expected bin 2 at 11000 with the break flag" % (found[1],))
    # the first mark blanks frames 0 to 3, the reads tagged after reset frames 0 to 6
    if not result.blanked[:7].all() or result.blanked[7:10].any():
        failures.append("blanking after the reset is wrong")
    return failures


def check_transmit_mask():
    # tx_active falls at cycle 3000 and the stream pauses for 40 samples, after which the 16
    # samples still held by the ADC are read. The cycle mask with its guard misses some of
    # their frames, and the tags must blank them all and stop within their allowance.
    failures = []
    config = Config(taps=3)
    count = 3000
    reads = read_cycle(np.arange(count, dtype=np.float64))
    first = int(np.searchsorted(reads, 3000))
    reads[first:] += 40 * CYCLES_PER_SAMPLE
    starts = np.arange(0, count - BRANCHES + 1, BRANCHES, dtype=np.int64)
    windows = [(1000, 3000)]
    blank = transmit_blank(starts, windows, config, reads=reads)
    cycle_mask = tx_blank(starts, windows, config.guard, reads=reads)
    held = np.arange(first + 16) // BRANCHES
    frames = np.unique(held[reads[:first + 16] >= 1000])
    reach = np.unique(np.concatenate([frames + back for back in range(config.taps)]))
    if not blank[reach].all():
        failures.append("frames %s hold or reach own samples and are not blanked"
                        % reach[~blank[reach]].tolist())
    if cycle_mask[reach].all():
        failures.append("the cycle mask alone blanks every own frame, so the case tests nothing")
    last = (first + OWN_READS - 1) // BRANCHES + config.taps
    if blank[last + 1:].any():
        failures.append("frames after %d are blanked" % last)
    return failures


def self_test(twiddle):
    checks = (("lg", check_lg), ("arithmetic", lambda: check_arithmetic(twiddle)),
              ("tones", lambda: check_tones(twiddle)), ("histogram", check_histogram),
              ("engine", check_engine), ("search", check_search), ("floors", check_floors),
              ("detector", check_detector), ("mask", check_transmit_mask))
    failed = 0
    for name, check in checks:
        failures = check()
        print("%-10s %s" % (name, "FAIL" if failures else "pass"))
        for line in failures:
            print("    " + line)
        failed += bool(failures)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="dfs_detector reference model")
    parser.add_argument("--self-test", action="store_true", help="check the model and exit")
    parser.add_argument("--check", nargs="+", metavar="PREFIX",
                        help="rerun cases from their files and compare, e.g. tests/cases/workload")
    parser.add_argument("--period-ns", type=float, default=PERIOD_NS,
                        help="clk period the cases were written for (default %(default)s)")
    parser.add_argument("--flip-twiddle", type=int, metavar="R",
                        help="negate S of branch twiddle R (to see the self-test fail)")
    parser.add_argument("--floor-fraction", type=int, metavar="N",
                        help="keep N fraction bits in the floors (to see the self-test fail)")
    parser.add_argument("--own-reads", type=int, metavar="N",
                        help="tag N reads after tx_active falls (to see the self-test fail)")
    arguments = parser.parse_args()

    if arguments.floor_fraction is not None:
        global FLOOR_FRACTION
        FLOOR_FRACTION = arguments.floor_fraction
    if arguments.own_reads is not None:
        global OWN_READS
        OWN_READS = arguments.own_reads

    twiddle = list(TWIDDLE)
    if arguments.flip_twiddle is not None:
        cosine, sine = twiddle[arguments.flip_twiddle]
        twiddle[arguments.flip_twiddle] = (cosine, -sine)

    if arguments.self_test:
        return 0 if self_test(twiddle) else 1
    if arguments.check:
        failed = 0
        for prefix in arguments.check:
            failures = check_case(prefix, cycles=cycles_per_sample(arguments.period_ns))
            print("%-24s %s" % (prefix, "FAIL" if failures else "pass"))
            for line in failures:
                print("    " + line)
            failed += bool(failures)
        print("%d passed, %d failed" % (len(arguments.check) - failed, failed))
        return 1 if failed else 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
