#!/usr/bin/env python3
import argparse
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import uplink_model as model
import uplink_signal as signal

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
US = model.CPRI_CYCLES_PER_US
SYMBOL_CYCLES = 1096 * 8
CHECK_HOLD = int(3.5 * US)
REQUEST_HOLD = int(3.0 * US)
TRAILING = 320  # cycles into the next symbol's cyclic prefix, more than a basic frame for the pipeline to empty
REPEAT_MARGIN = 4 * 32  # four basic frames, more than the slips and the ingress pipeline

DEFAULT_UES = [
    {"prbs": range(0, 10), "amplitude": 95.0, "modulation": "qpsk", "delay": 0.3},
    {"prbs": range(12, 24), "amplitude": 110.0, "modulation": "16qam", "delay": -0.6},
    {"prbs": range(24, 40), "amplitude": 85.0, "modulation": "64qam", "delay": 1.1},
    {"prbs": range(42, 50), "amplitude": 120.0, "modulation": "16qam", "delay": 0.0},
]


# REQUEST PACKETS
def write_packet(cycle, writes, tag=0, kind=1, keep_fault=None):
    beats = [(cycle, 0, 0xFF, (kind << 56) | (len(writes) << 48) | (tag << 32))]
    for address, value in writes:
        beats.append((cycle, 0, 0xFF, (address << 48) | (value & 0xFFFFFFFF)))
    if keep_fault is not None:
        beat = beats[keep_fault]
        beats[keep_fault] = (beat[0], beat[1], 0x7F, beat[3])
    last = beats[-1]
    beats[-1] = (last[0], 1, last[2], last[3])
    return beats


def configuration(mask, prb=(0, 50), stream_id=0, kp=0x4000, kf=0x0800, threshold=0x1000, slopes=None, cp=(80, 72)):
    registers = [
        (0x01, cp[0] | (cp[1] << 8)),
        (0x02, sum(1 << position for position in mask)),
        (0x03, prb[0] | (prb[1] << 8)),
        (0x04, stream_id),
        (0x05, kp | (kf << 16)),
        (0x06, threshold),
    ]
    slopes = slopes or {}
    slope_registers = [(0x10 + position, slopes.get(position, 0) & 0xFFFF) for position in range(14)]
    return registers, slope_registers


def slopes_table(slopes):
    return {position: slopes.get(position, 0) for position in range(14)}


def window_center(index):
    return signal.symbol_useful_start(index) + 512


def window_last(index):
    return signal.symbol_useful_start(index) + 1023


def first_symbol_after(hyperframe):
    """Radio symbol index of the first symbol start after the lock in a stream that begins at `hyperframe`."""
    lock = hyperframe * 1024 + 12
    index = int(signal.symbol_index(np.array([lock + 16]))[0])
    while signal.symbol_useful_start(index) - (80 if index % 7 == 0 else 72) <= lock + 16:
        index += 1
    return index


# CASE DESCRIPTION
class Case:
    def __init__(self, name, seed, hyperframe, lane=0, lead_words=8):
        self.name = name
        self.seed = seed
        self.hyperframe = hyperframe
        self.lane = lane
        self.lead_words = lead_words
        self.ues = DEFAULT_UES
        self.noise = 30.0
        self.drift = [(0, 0.0)]
        self.mask = [3, 10]
        self.slopes = {}
        self.prb = (0, 50)
        self.prb_schedule = None
        self.overrides = {}
        self.registers = None
        self.timed = []
        self.stalls = []
        self.checks = []
        self.gaps = []
        self.lane_changes = []
        self.missing = []
        self.followers = []
        self.length = None
        self.end = None
        self.symbols_needed = 4
        self.tune = None
        self.repeat = None

    def first_symbol(self):
        return first_symbol_after(self.hyperframe)

    def symbol(self, k):
        """Radio symbol index of the k-th symbol start after the first lock."""
        return self.first_symbol() + k

    def build_signal(self):
        schedule = self.prb_schedule or [(0, self.prb[0], self.prb[1])]
        return signal.RadioSignal(self.seed, self.ues, self.noise, self.drift, self.mask,
                                  slopes_table(self.slopes), schedule, self.overrides)

    def build_stream(self):
        stream = signal.CpriStream(self.build_signal(), self.hyperframe, self.lead_words, self.lane, self.seed)
        stream.gaps = list(self.gaps)
        stream.lanes += list(self.lane_changes)
        stream.missing_k28_5 = set(self.missing)
        for cycle, hyperframe in self.followers:
            stream.follow(cycle, hyperframe)
        return stream

    def follow(self, cycle, hyperframe):
        """Adds a new stream at input cycle `cycle` and returns a copy of it for its timing."""
        self.followers.append((cycle, hyperframe))
        stream = signal.CpriStream(None, hyperframe, 0, 0, 0)
        stream.idle = cycle
        return stream

    def loss(self, cycle, k):
        """cpri_rx_sync low for two words, k words after the word that follows input cycle `cycle`."""
        start = cycle + 2 + k
        self.gaps.append((start, start + 2))
        return start


# BUILD
def anchor_cycle(tags, anchor):
    k, event, offset_us = anchor
    if event == "input":
        return int(round(k + offset_us * US))
    tag = tags[k]
    base = {"start": tag["cycle"], "end": tag.get("last_cycle")}[event]
    return int(round(base + offset_us * US))


def request_beats(case, tags):
    beats = []
    registers, slopes = case.registers
    if registers:
        beats += write_packet(0, registers, tag=1)
    if slopes:
        beats += write_packet(0, slopes, tag=2)
    for anchor, builder in case.timed:
        cycle = anchor_cycle(tags, anchor) if tags is not None else 10 ** 9
        beats += builder(cycle)
    return sorted(beats, key=lambda beat: beat[0])


def repeat_span(case, stream):
    """First input cycle and extra plays of the hyperframe that fills the gap between two symbols' windows."""
    after, before = case.repeat
    hyperframe_cycle = stream.byte_cycle(case.hyperframe * model.BASIC_FRAMES_PER_HYPERFRAME *
                                         model.BYTES_PER_BASIC_FRAME)
    earliest = stream.instant_cycle(window_last(case.symbol(after))) + REPEAT_MARGIN
    latest = stream.instant_cycle(signal.symbol_useful_start(case.symbol(before)) - 80) - REPEAT_MARGIN
    first = hyperframe_cycle + -(-(earliest - hyperframe_cycle) // model.HYPERFRAME_WORDS) * model.HYPERFRAME_WORDS
    count = (latest - first) // model.HYPERFRAME_WORDS - 1
    assert count > 0, "%s: no hyperframe to repeat" % case.name
    return first, count


def run_model(words, beats, stalls, dump=None, keep_values=False):
    sync, k_flags, data = words
    return model.UplinkModel(dump_directory=dump, keep_values=keep_values).run(sync, k_flags, data, beats, stalls)


def build(case, dump=None, keep_values=False):
    stream = case.build_stream()
    long_cycles = stream.idle + case.lead_words + (case.symbols_needed + 2) * SYMBOL_CYCLES + \
        2 * 1024 * 8 + sum(end - start for start, end in case.gaps)
    if case.length is not None:
        long_cycles = case.length
    words = stream.words(long_cycles)

    first = run_model(words, request_beats(case, None), [])
    tags = first.tags
    beats = request_beats(case, tags)
    stalls = []
    for anchor, end in case.stalls:
        start = anchor_cycle(tags, anchor)
        length = int(round(end * US)) if isinstance(end, (int, float)) else anchor_cycle(tags, end) - start
        stalls.append((start, length))
    if case.tune is not None:
        case.tune(case, first)
        beats = request_beats(case, tags)

    # The stall anchors come from the stream as generated. The later runs see the repeated hyperframe, whose words
    # differ from the generated ones only in windows that the stall drops.
    repeat = None
    if case.repeat is not None:
        repeat = repeat_span(case, stream)
        start, count = repeat
        end = start + model.HYPERFRAME_WORDS
        after = end + count * model.HYPERFRAME_WORDS
        words = tuple(np.concatenate([array[:end]] + [array[start:end]] * count + [array[after:]]) for array in words)
    second = run_model(words, beats, stalls)
    kind = case.end[0]
    if kind == "window":
        end_cycle = second.tags[case.end[1]]["last_cycle"] + 2
    elif kind == "input":
        end_cycle = case.end[1]
    else:
        end_cycle = second.tags[case.end[1]]["cycle"] + case.end[2]
    truncated = tuple(array[:end_cycle + 1] for array in words)
    final = run_model(truncated, beats, stalls, dump=dump, keep_values=keep_values)

    for a, b in zip(final.tags, second.tags):
        assert a["cycle"] == b["cycle"] and a["tau"] == b["tau"], "truncation changed the run"
    if repeat is not None:
        changed = (repeat[0] + model.HYPERFRAME_WORDS, repeat[0] + (repeat[1] + 1) * model.HYPERFRAME_WORDS)
        assert changed[1] < end_cycle, "%s: the repeated hyperframe runs past the stream end" % case.name
        for tag in final.tags:
            last = tag.get("last_cycle", end_cycle)
            assert not (tag["captured"] and tag["cycle"] < changed[1] and last >= changed[0]), \
                "%s: the window of symbol start %d holds repeated words" % (case.name, tag["number"])
    checks = []
    for anchor, address in case.checks:
        cycle = anchor_cycle(final.tags, anchor)
        assert cycle + CHECK_HOLD < end_cycle, "%s: check at %d runs past the stream end" % (case.name, cycle)
        assert final.register_stable(address, cycle, CHECK_HOLD), \
            "%s: %s changes within 3.5 us of cycle %d" % (case.name, model.REGISTER_NAMES[address], cycle)
        for start, length in stalls:
            assert not (start - CHECK_HOLD <= cycle <= start + length), "%s: check inside a stall" % case.name
        checks.append((cycle, address, final.register_at(address, cycle)))
    for cycle in sorted({beat[0] for beat in beats if beat[0] > 0}):
        for start in final.starts:
            assert not (cycle - 16 <= start <= cycle + REQUEST_HOLD), \
                "%s: request at %d is too near the symbol start at %d" % (case.name, cycle, start)
    run_cycles = end_cycle + 1 + int(70 * US)
    if final.symbols:
        run_cycles = max(run_cycles, final.symbols[-1][0] + int(70 * US))
    for start, length in stalls:
        run_cycles = max(run_cycles, start + length + int(70 * US))
    return {"case": case, "stream": stream, "model": final, "words": truncated, "beats": beats, "stalls": stalls,
            "checks": checks, "end_cycle": end_cycle, "run_cycles": run_cycles, "repeat": repeat}


# FILE OUTPUT
def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(result, directory):
    os.makedirs(directory, exist_ok=True)
    for stale in ("stalls.hex", "checks.hex"):
        if os.path.exists(os.path.join(directory, stale)):
            os.remove(os.path.join(directory, stale))
    final = result["model"]
    sync, k_flags, data = result["words"]
    lines = range(len(data))
    if result["repeat"] is not None:
        start, count = result["repeat"]
        lines = list(range(start + model.HYPERFRAME_WORDS)) + \
            list(range(start + (count + 1) * model.HYPERFRAME_WORDS, len(data)))
    write_lines(os.path.join(directory, "cpri.hex"), [
        "%010x" % ((int(sync[i]) << 36) | (int(k_flags[i]) << 32) | int(data[i])) for i in lines])
    write_lines(os.path.join(directory, "requests.hex"), [
        "%027x" % ((cycle << 73) | (last << 72) | (keep << 64) | value) for cycle, last, keep, value in result["beats"]])
    write_lines(os.path.join(directory, "expected.hex"), [
        "%019x" % ((last << 72) | (keep << 64) | value) for last, keep, value in final.beats])
    write_lines(os.path.join(directory, "symbols.hex"), ["%016x" % ((cycle << 32) | beat) for cycle, beat, _ in final.symbols])
    if result["stalls"]:
        write_lines(os.path.join(directory, "stalls.hex"), ["%016x" % ((start << 32) | length)
                                                            for start, length in result["stalls"]])
    if result["checks"]:
        write_lines(os.path.join(directory, "checks.hex"), ["%024x" % ((cycle << 64) | (address << 48) | value)
                                                            for cycle, address, value in result["checks"]])
    params = [len(lines), len(result["beats"]), len(final.beats), len(final.symbols), final.dropped, final.slips_late,
              final.slips_early, final.estimates_applied, len(result["stalls"]), len(result["checks"]),
              result["run_cycles"], final.discarded, len(final.tags)]
    if result["repeat"] is not None:
        params += list(result["repeat"])
    write_lines(os.path.join(directory, "params.hex"), ["%08x" % value for value in params])


# CASES
CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


def checks_at(k, offset_us, addresses):
    return [((k, "start", offset_us), address) for address in addresses]


LOOP_REGISTERS = [0x23, 0x24, 0x25, 0x27]


def linear_drift(first, rate, start=0.0):
    """Timing offset growing by `rate` samples a symbol, `start` at the first window's centre."""
    centre = window_center(first)
    return [(centre - 40000, start - rate * 40000 / 1096), (centre + 40000, start + rate * 40000 / 1096)]


def ramped_drift(first, symbols, start_rate, end_rate, step=8):
    """Timing offset whose rate moves linearly from `start_rate` to `end_rate` over `symbols` symbols."""
    points = []
    for k in range(-step, symbols + 2 * step, step):
        offset = start_rate * k + (end_rate - start_rate) * k * k / (2.0 * symbols)
        points.append((window_center(first + k), offset))
    return points


def stepped_drift(first, offsets):
    """Timing offset constant over each window, changing inside the cyclic prefixes."""
    points = []
    for k, value in enumerate(offsets):
        useful = signal.symbol_useful_start(first + k)
        points += [(useful - 60, value), (useful + 1030, value)]
    return points


def strongest_tone(subcarrier):
    """Amplitude and phase of a tone whose transform output comes nearest the guard bit."""
    n = np.arange(model.FFT_SIZE)
    candidates = [(amplitude, phase) for amplitude in range(3000, 16384, 200) for phase in np.arange(32) / 32]
    best = (0, None)
    for offset in range(0, len(candidates), model.CARRIERS):
        group = candidates[offset:offset + model.CARRIERS]
        group += [group[-1]] * (model.CARRIERS - len(group))
        window = np.zeros((model.CARRIERS, model.FFT_SIZE, 2), dtype=np.int64)
        for carrier, (amplitude, phase) in enumerate(group):
            tone = amplitude * np.exp(2j * np.pi * ((subcarrier + 0.5) * n / model.FFT_SIZE + phase))
            window[carrier, :, 0] = np.clip(np.round(tone.real), -16384, 16383)
            window[carrier, :, 1] = np.clip(np.round(tone.imag), -16384, 16383)
        xi, xq, flags = model.capture_window(window)
        bins_i, bins_q, shifts, _ = model.transform(xi, xq, flags)
        location = subcarrier % model.FFT_SIZE
        for carrier, candidate in enumerate(group):
            magnitude = int(bins_i[carrier, location]) ** 2 + int(bins_q[carrier, location]) ** 2
            if magnitude > best[0]:
                best = (magnitude, candidate)
    return best[1]


@case
def resets():
    c = Case("resets", seed=11, hyperframe=517 * 150 + 1)
    c.registers = ([], [])
    c.noise = 30.0
    c.drift = [(0, 0.12)]
    c.end = ("trailing", 3, TRAILING)
    c.symbols_needed = 4
    return c


@case
def workload():
    c = Case("workload", seed=21, hyperframe=1203 * 150 + 31)
    c.mask = [1, 2, 3, 5]
    c.slopes = {1: 0x0040, 2: 0x0123, 3: -0x0123, 5: 0x0207}
    c.registers = configuration(c.mask, prb=(0, 50), stream_id=0x1200, kp=0x8000, kf=0xFFFF, threshold=0x4000,
                                slopes=c.slopes)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.14)
    c.checks = checks_at(3, 0.3, LOOP_REGISTERS) + checks_at(4, 0.3, LOOP_REGISTERS) + \
        checks_at(6, 0.3, LOOP_REGISTERS + [0x20, 0x22])
    c.end = ("trailing", 6, 600)
    c.symbols_needed = 7
    return c


@case
def tone_full_scale():
    c = Case("tone_full_scale", seed=31, hyperframe=77 * 150 + 76, lane=2)
    c.mask = [1, 2]
    c.slopes = {2: 0x0100}
    c.registers = configuration(c.mask, stream_id=0x0040, kp=0xFFFF, kf=0, threshold=0x4000, slopes=c.slopes)
    step = 0.5
    first = c.symbol(0)
    c.drift = stepped_drift(first, [0.0] + [step] * 6)
    c.noise = [20.0, 0.0, 0.5, 20.0, 20.0, 20.0, 20.0, 20.0]
    amplitude, phase = strongest_tone(299)
    phase -= 299.5 * step / model.FFT_SIZE
    c.overrides = {first + 3: {
        0: ("tones", [(-300, 16383.0, 0.1)]),
        1: ("tones", [(299, float(amplitude), phase)]),
        2: ("scale", 0.003),
        3: ("tones", [(-1, 6000.0, 0.3), (17, 6000.0, 0.7)]),
    }}
    c.checks = checks_at(3, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 4, TRAILING)
    c.symbols_needed = 5
    return c


@case
def misaligned():
    c = Case("misaligned", seed=41, hyperframe=2222 * 150 + 91, lane=1)
    c.mask = [1, 4]
    c.slopes = {4: 0x0055}
    c.registers = configuration(c.mask, stream_id=0x0300, kp=0x4000, kf=0x1000, threshold=0x4000, slopes=c.slopes)
    c.noise = 40.0
    c.drift = linear_drift(c.symbol(0), 0.01)
    stream = c.build_stream()
    first = c.symbol(0)
    gap_start = stream.instant_cycle(signal.symbol_useful_start(first + 1) - 72 + 952)
    c.gaps = [(gap_start, gap_start + 1500)]
    c.lane_changes = [(gap_start + 1500, 3)]
    c.missing = [c.hyperframe + 6]
    c.checks = checks_at(4, 0.3, LOOP_REGISTERS + [0x20, 0x22])
    c.end = ("trailing", 4, 8768 + 64)
    c.symbols_needed = 6
    return c


@case
def drift_low_snr():
    c = Case("drift_low_snr", seed=51, hyperframe=3001 * 150 + 16, lane=3)
    c.mask = [1, 2]
    c.slopes = {1: 0x0011, 2: -0x0011}
    c.ues = [
        {"prbs": range(5, 10), "amplitude": 100.0, "modulation": "qpsk", "delay": 0.2},
        {"prbs": range(30, 35), "amplitude": 100.0, "modulation": "qpsk", "delay": -0.4},
    ]
    c.noise = 100.0 * np.sqrt(512 / 2)
    c.registers = configuration(c.mask, stream_id=0x0500, kp=0x4000, kf=0x0800, threshold=0x1000, slopes=c.slopes)
    c.drift = linear_drift(c.symbol(0), 0.02)
    c.checks = checks_at(3, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 3, 600)
    c.symbols_needed = 4

    def tune(case, first_run):
        estimator = [tag["estimator"] for tag in first_run.tags if tag.get("estimator")][0]
        magnitude = np.abs(estimator["detail"]["sum_i"]) + np.abs(estimator["detail"]["sum_q"])
        occupied = np.zeros(50, dtype=bool)
        for ue in case.ues:
            occupied[list(ue["prbs"])] = True
        threshold = int(np.sqrt(np.median(magnitude[:, occupied]) * np.percentile(magnitude[:, ~occupied], 99)))
        case.registers = configuration(case.mask, stream_id=0x0500, kp=0x4000, kf=0x0800, threshold=threshold,
                                       slopes=case.slopes)
    c.tune = tune
    return c


@case
def config_change():
    c = Case("config_change", seed=61, hyperframe=1500 * 150 + 46)
    c.mask = [1, 2, 3]
    slope = 0x0123
    c.slopes = {1: -slope, 2: slope, 3: -slope}
    c.registers = configuration(c.mask, stream_id=0x0100, kp=0x4000, kf=0x2000, threshold=0x4000, slopes=c.slopes)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.03)
    c.prb_schedule = [(0, 0, 50), (c.symbol(5), 10, 20)]
    c.stalls = [((3, "end", 5.3), 30.0)]
    c.timed = [
        ((3, "end", 15.0), lambda cycle: write_packet(cycle, [(0x03, 10 | (20 << 8)), (0x04, 0x0A00)], tag=7)),
        ((3, "end", 20.0), lambda cycle: write_packet(cycle, [(0x03, 5 | (5 << 8))], tag=8, kind=3)),
        ((3, "end", 25.0), lambda cycle: write_packet(cycle, [(0x04, 0x7777), (0x06, 0x10)], tag=9, keep_fault=2)),
    ]
    c.checks = [((3, "end", 45.0), address) for address in (0x03, 0x04, 0x20, 0x26)] + \
        checks_at(5, 0.3, LOOP_REGISTERS + [0x20])
    c.end = ("trailing", 6, TRAILING)
    c.symbols_needed = 7
    return c


@case
def dropped_reference():
    c = Case("dropped_reference", seed=71, hyperframe=640 * 150 + 61)
    c.mask = [1, 2, 6, 7]
    c.slopes = {2: 0x0031, 6: 0x0100, 7: -0x0080}
    c.registers = configuration(c.mask, stream_id=0x0200, kp=0x4000, kf=0x4000, threshold=0x4000, slopes=c.slopes)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.05)
    c.stalls = [((2, "end", 5.3), 30.0), ((3, "end", 5.3), (5, "start", 72 / 15.36 + 20.7))]
    c.checks = checks_at(3, 0.3, LOOP_REGISTERS) + [((5, "start", 30.0), 0x22)] + \
        checks_at(8, 0.3, LOOP_REGISTERS + [0x22])
    c.end = ("trailing", 8, 600)
    c.symbols_needed = 9
    return c


@case
def slips_both():
    c = Case("slips_both", seed=81, hyperframe=4095 * 150 + 145, lane=1)
    c.mask = [10, 11, 12]
    c.slopes = {11: 0x0200, 12: -0x0200}
    c.registers = configuration(c.mask, stream_id=0xFFFC, kp=0xFFFF, kf=0xFFFF, threshold=0x4000, slopes=c.slopes)
    c.noise = 30.0
    c.drift = stepped_drift(c.symbol(0), [0.0, 0.3, 0.0, 0.0, 0.0, 0.0])
    c.checks = checks_at(3, 0.3, LOOP_REGISTERS) + checks_at(4, 0.3, LOOP_REGISTERS) + checks_at(5, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 6, TRAILING)
    c.symbols_needed = 7
    return c


@case
def reference_restart():
    c = Case("reference_restart", seed=91, hyperframe=2900 * 150 + 46)
    c.mask = [1, 2]
    c.slopes = {1: 0x0031, 2: -0x0031}
    c.registers = configuration(c.mask, stream_id=0x0700, kp=0x4000, kf=0x0800, threshold=0x4000, slopes=c.slopes)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.05)
    c.checks = checks_at(1, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 2, TRAILING)
    c.symbols_needed = 3
    return c


@case
def uplane_header():
    c = Case("uplane_header", seed=121, hyperframe=2500 * 150 + 21)
    c.registers = configuration(c.mask, prb=(13, 37), stream_id=0x0A00, kp=0x4000, kf=0x0800, threshold=0x4000)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.02)
    c.end = ("trailing", 2, TRAILING)
    c.symbols_needed = 3
    return c


def range_writes(cycle, values, first_tag):
    beats = []
    for offset, value in enumerate(values):
        beats += write_packet(cycle, [(0x03, value)], tag=first_tag + offset)
    return beats


@case
def epoch_wrap():
    c = Case("epoch_wrap", seed=101, hyperframe=1777 * 150 + 27)
    c.mask = [0, 3, 6, 9, 12]
    c.registers = configuration(c.mask, prb=(0, 25), stream_id=0x0800, kp=0xFFFF, kf=0x4000, threshold=0x100)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.01)
    c.prb_schedule = [(0, 0, 25), (c.symbol(2), 25, 25)]
    c.timed = [((0, "end", 15.0), lambda cycle: range_writes(cycle, [0x1900] * 15 + [0x1919], 0x10))]
    c.checks = [((0, "end", 45.0), address) for address in (0x03, 0x20)] + \
        checks_at(4, 0.3, LOOP_REGISTERS) + checks_at(7, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 7, 600)
    return c


QUIET = int(12 * US)  # sync high after a loss with no K28.5, before the next stream starts


def next_comma_cycle(stream, cycle):
    """Input cycle of the first K28.5 of `stream` after input cycle `cycle`."""
    frame_bytes = model.BASIC_FRAMES_PER_HYPERFRAME * model.BYTES_PER_BASIC_FRAME
    hyperframe = stream.first_byte // frame_bytes
    while stream.byte_cycle(hyperframe * frame_bytes) <= cycle:
        hyperframe += 1
    return stream.byte_cycle(hyperframe * frame_bytes)


@case
def alignment_loss():
    c = Case("alignment_loss", seed=101, hyperframe=700 * 150 + 1)
    c.registers = ([], [])
    stream = c.build_stream()
    hyperframe = c.hyperframe
    for number, k in enumerate((0, 10, 30)):
        last = stream.instant_cycle(window_last(first_symbol_after(hyperframe)))
        resume = c.loss(last, k) + 2
        assert next_comma_cycle(stream, last) > resume + QUIET
        if number < 2:
            hyperframe += 150
            stream = c.follow(resume + QUIET, hyperframe)
    c.end = ("input", resume + QUIET)
    c.length = resume + QUIET + 64
    return c


@case
def loss_unlock():
    c = Case("loss_unlock", seed=111, hyperframe=1800 * 150 + 1)
    c.registers = ([], [])
    stream = c.build_stream()
    last = stream.instant_cycle(window_center(c.symbol(1)) + 3)
    loss = c.loss(last, 0)
    c.checks = [((loss, "input", 10.0), address) for address in (0x20, 0x24, 0x22)]
    c.end = ("input", loss + 2 + int(16 * US))
    c.length = c.end[1] + 64
    assert next_comma_cycle(stream, loss) > c.end[1]
    return c


@case
def tag_stall():
    c = Case("tag_stall", seed=121, hyperframe=900 * 150 + 1)
    c.registers = ([(0x05, 0)], [])
    # Shortest stall that the drop margins allow. A start later than 5.5 us after the window lets the four carriers
    # that the fast bound buffers free symbol 2's half before symbol 4, and the end must lie 25 to 28 us after
    # symbol 6 starts, so that symbol 6 is dropped and symbol 7 captured in both bounds.
    c.stalls = [((1, "end", 5.3), (5, "start", 25.0))]
    c.end = ("trailing", 7, TRAILING)
    c.symbols_needed = 8
    return c


@case
def restart_wrap():
    c = Case("restart_wrap", seed=111, hyperframe=3333 * 150 + 47)
    c.mask = [0, 2, 4, 6, 8, 10, 12]
    c.ues = [dict(ue, prbs=prbs) for ue, prbs in zip(DEFAULT_UES, (range(0, 12), range(12, 24), range(24, 42),
                                                                    range(42, 50)))]
    c.registers = configuration(c.mask, stream_id=0x0900, kp=0xFFFF, kf=0x4000, threshold=0)
    c.noise = 30.0
    c.drift = linear_drift(c.symbol(0), 0.02)
    c.checks = checks_at(2, 0.3, LOOP_REGISTERS)
    c.end = ("trailing", 3, 96)
    c.symbols_needed = 4
    return c


@case
def tag_restarts():
    c = Case("tag_restarts", seed=131, hyperframe=1100 * 150 + 1)
    c.prb = (5, 32)
    c.registers = ([(0x03, 5 | (32 << 8)), (0x04, 0x4000)], [])
    stream = c.build_stream()
    start = stream.instant_cycle(signal.symbol_useful_start(c.symbol(1)) - 72)
    hyperframe = c.hyperframe
    for number in range(5):
        loss = c.loss(start + int(2.0 * US), 0)
        hyperframe += 150
        stream = c.follow(loss + 2, hyperframe)
        start = stream.instant_cycle(signal.symbol_useful_start(first_symbol_after(hyperframe)) - 72)
        if number == 1:
            c.timed = [((start, "input", 1.0),
                        lambda cycle: write_packet(cycle, [(0x03, 0 | (10 << 8)), (0x04, 0x7000)], tag=5))]
    c.end = ("trailing", 7, TRAILING)
    c.length = start + 2 * SYMBOL_CYCLES
    return c


@case
def drop_wrap():
    c = Case("drop_wrap", seed=141, hyperframe=1234 * 150 + 7)
    c.mask = list(range(2, 14))
    c.registers = ([(0x02, 0x3FFC), (0x05, 0x2000C000), (0x06, 0x100)], [])
    c.noise = 30.0
    c.drift = ramped_drift(c.symbol(0), 311, -0.01, -0.03)
    # Symbol 7 is position 0. The stall holds it and symbol 8 (position 1, in the other half) until 25 us after the
    # start of symbol 306, so the 298 windows in between are dropped, 256 of them at reference positions. Symbol 307
    # (position 6) is the first reference captured after it, 257 reference positions after symbol 6. An end 10 us
    # into the window of symbol 306 puts its drop inside the 20 us margin. The drift is negative, so that the
    # offset the loop misses during the stall moves the window into its own cyclic prefix, not into the next symbol.
    # Between the windows of symbols 8 and 307 the input repeats one hyperframe, which keeps cpri.hex small.
    c.stalls = [((7, "end", 5.0), (306, "start", 25.0))]
    c.checks = checks_at(7, 0.3, LOOP_REGISTERS + [0x22]) + checks_at(307, 0.3, [0x22, 0x27]) + \
        checks_at(309, 0.3, LOOP_REGISTERS + [0x22]) + checks_at(310, 0.3, LOOP_REGISTERS)
    c.repeat = (8, 307)
    c.end = ("trailing", 311, TRAILING)
    c.symbols_needed = 312
    return c


def main():
    parser = argparse.ArgumentParser(description="Writes the test cases of tests/cases from the model.")
    parser.add_argument("names", nargs="*", help="cases to write (all when none)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--dump", action="store_true", help="also write intermediate values under build/model")
    arguments = parser.parse_args()
    names = arguments.names or list(CASES)
    for name in names:
        result = build(CASES[name](), dump=os.path.join(ROOT, "build", "model", name) if arguments.dump else None)
        write_case(result, os.path.join(arguments.out, name))
        final = result["model"]
        print("%-18s %7d cpri cycles (%6.1f us), %2d symbol starts, %2d produced, %5d beats, dropped %d, "
              "slips +%d -%d, estimates %d" % (
                  name, len(result["words"][0]), len(result["words"][0]) / US, len(final.tags), len(final.symbols),
                  len(final.beats), final.dropped, final.slips_late, final.slips_early, final.estimates_applied))
    return 0


if __name__ == "__main__":
    sys.exit(main())
