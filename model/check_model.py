#!/usr/bin/env python3
import argparse
import os
import sys
from decimal import Decimal, getcontext
from fractions import Fraction

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import make_cases
import uplink_model as model
import uplink_signal as signal

RESULTS = []
TWIDDLE_ERROR = 6.5e-5  # |(C + jS) / 32768 - exp(j theta)|, at most 1.5 sqrt(2) / 32768


def record(name, measured, bound, passed):
    RESULTS.append((name, measured, bound, bool(passed)))
    print("%-4s %-58s %-22s %s" % ("ok" if passed else "FAIL", name, measured, bound))


# EXACT REFERENCES
def decimal_pi():
    getcontext().prec = 50
    return 16 * decimal_atan(Decimal(1) / 5) - 4 * decimal_atan(Decimal(1) / 239)


def decimal_atan(x):
    term = x
    total = Decimal(0)
    k = 0
    while abs(term) > Decimal(10) ** -48:
        total += term / (2 * k + 1) * (-1 if k % 2 else 1)
        term *= x * x
        k += 1
    return total


def decimal_cos(angle):
    total = Decimal(0)
    term = Decimal(1)
    k = 0
    while abs(term) > Decimal(10) ** -48:
        total += term
        k += 2
        term *= -angle * angle / (k * (k - 1))
    return total


def exact_round(value):
    sign = -1 if value < 0 else 1
    return sign * int((abs(value) + Decimal("0.5")).to_integral_value(rounding="ROUND_FLOOR"))


def check_tables():
    pi = decimal_pi()
    wrong = 0
    for p in range(2048):
        angle = 2 * pi * p / 2048
        if angle > pi:
            angle -= 2 * pi
        cosine = exact_round(32767 * decimal_cos(angle))
        sine = exact_round(32767 * decimal_cos(angle - pi / 2))
        wrong += (cosine != model.COSINE[p]) + (sine != model.SINE[p])
    record("sine table against 50-digit cos and sin", "%d wrong" % wrong, "0 wrong", wrong == 0)
    wrong = 0
    for i in range(14):
        arctangent = pi / 4 if i == 0 else decimal_atan(Decimal(2) ** -i)
        exact = arctangent * 65536 / (2 * pi)
        wrong += exact_round(exact) != model.ATAN[i]
    record("CORDIC ATAN(i) against 50-digit atan", "%d wrong" % wrong, "0 wrong", wrong == 0)


# CAPTURE AND TRANSFORM
def test_windows(rng):
    n = np.arange(model.FFT_SIZE)
    windows = []
    for amplitude in (16383, 8000, 1000, 100, 3):
        windows.append(rng.integers(-amplitude, amplitude + 1, (model.CARRIERS, model.FFT_SIZE, 2)))
    tones = np.zeros((model.CARRIERS, model.FFT_SIZE, 2), dtype=np.int64)
    for carrier in range(model.CARRIERS):
        k = int(rng.integers(-512, 512))
        amplitude = [16383, 16383, 12000, 9000, 5000, 2000, 300, 20][carrier]
        tone = amplitude * np.exp(2j * np.pi * ((k + 0.5) * n / model.FFT_SIZE + rng.uniform()))
        tones[carrier, :, 0] = np.clip(np.round(tone.real), -16384, 16383)
        tones[carrier, :, 1] = np.clip(np.round(tone.imag), -16384, 16383)
    windows.append(tones)
    corners = np.zeros((model.CARRIERS, model.FFT_SIZE, 2), dtype=np.int64)
    corners[0, 0, :] = (-16384, -16384)
    corners[1, :, :] = 16383
    corners[2, :, 0] = np.where(n % 2, 16383, -16384)
    corners[3, :, :] = -16384
    corners[4, :, 0] = np.where(n < 512, 16383, -16384)
    corners[5, :, 1] = np.where((n // 3) % 2, 16383, -16384)
    corners[6, :, :] = rng.choice([-16384, 16383], (model.FFT_SIZE, 2))
    corners[7, :, :] = rng.choice([-16384, 16383], (model.FFT_SIZE, 2))
    windows.append(corners)
    for _ in range(6):
        windows.append(rng.choice([-16384, 16383], (model.CARRIERS, model.FFT_SIZE, 2)))
    return windows


def transform_bounds(stage_flags):
    """Worst-case and RMS error of one transform against the exact DFT of the stored window, in output LSB."""
    worst = 0.0
    variance = 0.0
    for scaled in stage_flags:
        divisor = 2.0 if scaled else 1.0
        difference = 2 * 16384 * np.sqrt(2) if scaled else 2 * 5786 * np.sqrt(2)
        worst = (2 / divisor) * (1 + TWIDDLE_ERROR) * worst + np.sqrt(0.5) + difference / divisor * TWIDDLE_ERROR
        variance = (2 / divisor ** 2) * variance + 0.3 + (difference / divisor * 4e-5) ** 2
    return worst, np.sqrt(variance)


def check_transform(rng):
    n = np.arange(model.FFT_SIZE)
    shift = np.exp(-1j * np.pi * n / model.FFT_SIZE) / 2
    capture_worst = 0.0
    worst_ratio = 0.0
    rms_ratio = 0.0
    guard = 0
    count = 0
    for window in test_windows(rng):
        xi, xq, flags = model.capture_window(window)
        exact_capture = (window[:, :, 0] + 1j * window[:, :, 1]) * shift
        capture_worst = max(capture_worst, np.abs(xi + 1j * xq - exact_capture).max())
        bins_i, bins_q, shifts, stage_flags = model.transform(xi, xq, flags)
        guard += int((np.maximum(np.abs(bins_i), np.abs(bins_q)) >= 16384).sum())
        reference = np.fft.fft(xi + 1j * xq, axis=1)
        for carrier in range(model.CARRIERS):
            error = bins_i[carrier] + 1j * bins_q[carrier] - reference[carrier] / 2.0 ** shifts[carrier]
            worst, rms = transform_bounds(stage_flags[carrier])
            worst_ratio = max(worst_ratio, np.abs(error).max() / worst)
            rms_ratio = max(rms_ratio, np.sqrt(np.mean(np.abs(error) ** 2)) / rms)
            count += 1
    capture_bound = np.sqrt(0.5) + 16384 * np.sqrt(2) * TWIDDLE_ERROR / 2
    record("capture shift against exp(-j pi n/1024)/2", "%.3f LSB" % capture_worst, "<= %.2f LSB" % capture_bound,
           capture_worst <= capture_bound)
    record("transform worst error / derived worst-case bound (%d)" % count, "%.3f" % worst_ratio, "<= 1",
           worst_ratio <= 1)
    record("transform RMS error / predicted RMS", "%.3f" % rms_ratio, "<= 1.5", rms_ratio <= 1.5)
    record("transform outputs with a component of 16,384 or more", "%d" % guard, "0", guard == 0)


def check_scaling_rule():
    """A window just under the stage-0 threshold is left unscaled and one just over it is scaled."""
    window = np.zeros((model.CARRIERS, model.FFT_SIZE, 2), dtype=np.int64)
    window[0, 0, 0] = 2 * 5786
    window[1, 0, 0] = 2 * 5787
    xi, xq, flags = model.capture_window(window)
    passed = (not flags[0]) and flags[1] and xi[0, 0] == 5786 and xi[1, 0] == 5787
    record("stage-0 flag at components 5,786 and 5,787", "%s" % flags[:2].tolist(), "[False, True]", passed)


# CORRECTION
def check_correction(rng):
    wrong = 0
    worst = 0.0
    for trial in range(40):
        tau = int(rng.integers(-(1 << 27), 1 << 27))
        first = int(rng.integers(0, 50))
        count = int(rng.integers(1, 51 - first))
        bins_i = rng.integers(-16383, 16384, (model.CARRIERS, model.FFT_SIZE))
        bins_q = rng.integers(-16383, 16384, (model.CARRIERS, model.FFT_SIZE))
        yi, yq, p = model.correct(bins_i, bins_q, first, count, tau)
        subcarriers = model.range_subcarriers(first, count)
        for m, j in enumerate(subcarriers):
            turns = Fraction(-(2 * int(j) + 1) * tau, 1 << 35) % 1
            expected = int(turns * 2048 + Fraction(1, 2)) % 2048
            wrong += expected != p[m]
        locations = subcarriers % model.FFT_SIZE
        exact = (bins_i[:, locations] + 1j * bins_q[:, locations]) * np.exp(2j * np.pi * p / 2048)
        worst = max(worst, np.abs(yi + 1j * yq - exact).max())
    bound = np.sqrt(0.5) + 16384 * np.sqrt(2) * TWIDDLE_ERROR
    record("ramp index against -(j+1/2) tau/1024 turn, rounded", "%d wrong" % wrong, "0 wrong", wrong == 0)
    record("correction rotation against exact rotation", "%.3f LSB" % worst, "<= %.2f LSB" % bound, worst <= bound)


# CORDIC
def check_cordic(rng):
    rounding = float(sum(abs(float(model.ATAN[i]) - np.arctan(2.0 ** -i) * 65536 / (2 * np.pi)) for i in range(14)))
    residual = np.arctan(2.0 ** -13) * 65536 / (2 * np.pi)
    for low, high in ((2 ** 16, 2 ** 26), (2 ** 10, 2 ** 16), (2 ** 6, 2 ** 10)):
        magnitude = np.exp(rng.uniform(np.log(low), np.log(high), 20000))
        angle = rng.uniform(-np.pi, np.pi, 20000)
        x = np.round(magnitude * np.cos(angle)).astype(np.int64)
        y = np.round(magnitude * np.sin(angle)).astype(np.int64)
        measured = model.cordic_angle(x, y)
        exact = np.arctan2(y, x) * 65536 / (2 * np.pi)
        error = (measured - exact + 32768) % 65536 - 32768
        truncation = 14 * np.sqrt(2) * 65536 / (2 * np.pi * low)
        bound = residual + rounding + truncation
        record("CORDIC angle error, |v| from 2^%d (2^-16 turn)" % int(np.log2(low)), "%.2f" % np.abs(error).max(),
               "<= %.2f" % bound, np.abs(error).max() <= bound)


# ESTIMATOR
def synthetic_pair(rng, delta, slope, prbs, snr, amplitude=6000.0, gains=None, occupied=None):
    """Corrected bins of two reference symbols whose residual delays differ by `delta` samples."""
    bins = 12 * prbs
    j = np.arange(bins) - 300
    m = np.arange(bins)
    phase = rng.uniform(0, 1, (model.CARRIERS, bins))
    gains = np.ones(model.CARRIERS) if gains is None else gains
    stored = amplitude * gains[:, None] * np.exp(2j * np.pi * phase)
    if occupied is not None:
        stored *= np.repeat(occupied, 12)[None, :]
    current = stored * np.exp(2j * np.pi * ((j + 0.5) * delta / model.FFT_SIZE + slope * m / 65536))
    if snr is not None:
        sigma = amplitude / np.sqrt(snr)
        for values in (stored, current):
            values += sigma / np.sqrt(2) * (rng.normal(size=values.shape) + 1j * rng.normal(size=values.shape))
    quantize = lambda values: (np.round(values.real).astype(np.int64), np.round(values.imag).astype(np.int64))
    return quantize(current), quantize(stored)


def check_estimator(rng):
    worst = 0.0
    for delta in (-0.45, -0.2, -0.013, 0.0, 0.05, 0.3, 0.45):
        for slope in (0, 0x0123, -0x0321, 0x2000):
            (ci, cq), (si, sq) = synthetic_pair(rng, delta, slope, 50, None)
            numerator, count, _ = model.estimate_sums(ci, cq, si, sq, slope, 0x1000)
            estimate = model.slope_estimate(numerator, count) / 2.0 ** 24
            worst = max(worst, abs(estimate - delta))
    record("noise-free estimate against the applied delay", "%.4f samples" % worst, "<= 0.005 samples", worst <= 0.005)

    # low SNR with most PRBs empty, as in drift_low_snr: 3 dB per bin at unit channel gain
    errors = []
    occupied = np.zeros(50, dtype=bool)
    occupied[5:10] = True
    occupied[30:35] = True
    for trial in range(200):
        gains = rng.uniform(0.7, 1.0, model.CARRIERS)
        (ci, cq), (si, sq) = synthetic_pair(rng, 0.02, 0x0011, 50, 2.0, 2000.0, gains, occupied)
        numerator, count, detail = model.estimate_sums(ci, cq, si, sq, 0x0011, 0)
        magnitude = np.abs(detail["sum_i"]) + np.abs(detail["sum_q"])
        threshold = int(np.sqrt(np.median(magnitude[:, occupied]) * np.percentile(magnitude[:, ~occupied], 99)))
        numerator, count, _ = model.estimate_sums(ci, cq, si, sq, 0x0011, threshold)
        estimate = model.slope_estimate(numerator, count)
        errors.append(estimate / 2.0 ** 24 - 0.02)
    errors = np.array(errors)
    rms = float(np.sqrt(np.mean(errors ** 2)))
    inverse_snr = (1 / 0.7 - 1) / 0.3 / 2.0  # mean of 1 / (2 g^2) for g uniform in 0.7 to 1
    predicted = np.sqrt(inverse_snr / 143.0 / (10 * model.CARRIERS)) * model.FFT_SIZE / (2 * np.pi)
    record("estimate RMS error at 3 dB, 10 of 50 PRBs, 200 pairs", "%.3f samples" % rms,
           "<= 1.3 x %.3f samples" % predicted, rms <= 1.3 * predicted)
    record("estimate mean error at 3 dB (bias)", "%.3f samples" % float(np.mean(errors)), "<= %.3f samples" % (
        4 * rms / np.sqrt(len(errors))), abs(np.mean(errors)) <= 4 * rms / np.sqrt(len(errors)))
    record("estimate worst error at 3 dB in 200 pairs", "%.3f samples" % float(np.abs(errors).max()),
           "<= %.3f samples" % (5 * rms), np.abs(errors).max() <= 5 * rms)
    return rms


# LOOP
def check_loop():
    def step(tau, frequency, estimate, gains=0x08004000):
        m = model.UplinkModel()
        m.registers = dict(model.REGISTER_RESET)
        m.registers[0x05] = gains
        m.tau, m.frequency, m.pending = tau, frequency, [] if estimate is None else [(1, estimate, None)]
        m.estimates_applied = m.slips_late = m.slips_early = 0
        slip, applied = m._loop_step(1)
        return m.tau, m.frequency, slip
    cases = [
        ((1 << 23) - 1, 0, None, ((1 << 23) - 1, 0, 0)),
        (1 << 23, 0, None, (-(1 << 23), 0, -1)),
        (-(1 << 23), 0, None, (-(1 << 23), 0, 0)),
        (-(1 << 23) - 1, 0, None, ((1 << 23) - 1, 0, 1)),
        (0, 1000, 1 << 20, (1000 + ((0x0800 * (1 << 20)) >> 16) + ((0x4000 * (1 << 20)) >> 16),
                            1000 + ((0x0800 * (1 << 20)) >> 16), 0)),
        (0, 0, -(1 << 27), ((-(0x4000 << 11)) - (0x0800 << 11) + (1 << 24), -(0x0800 << 11), 1)),
        ((1 << 27) - 1, (1 << 27) - 1, (1 << 27) - 1, ((1 << 27) - 1, (1 << 27) - 1, -1)),
    ]
    wrong = 0
    for tau, frequency, estimate, expected in cases:
        gains = 0xFFFFFFFF if tau == (1 << 27) - 1 else 0x08004000
        wrong += step(tau, frequency, estimate, gains) != expected
    record("loop step: slip boundaries, gains, saturation", "%d wrong" % wrong, "0 wrong", wrong == 0)


# COMPRESSION
def check_compression(rng):
    worst = 0.0
    wrong = 0
    for trial in range(300):
        shift_count = int(rng.integers(0, 11))
        scale = int(rng.choice([3, 100, 255, 256, 1000, 16383]))
        values_i = rng.integers(-scale, scale + 1, 600)
        values_q = rng.integers(-scale, scale + 1, 600)
        exponents, mantissas, shifts = model.compress(values_i, values_q, shift_count)
        components = np.stack([values_i.reshape(50, 12), values_q.reshape(50, 12)], axis=2).reshape(50, 24)
        target = components * 2.0 ** (shift_count - 1)
        rebuilt = mantissas * 2.0 ** exponents[:, None]
        allowance = 2.0 ** np.maximum(shifts + shift_count - 1, 0)
        error = (target - rebuilt) / allowance[:, None]
        worst = max(worst, float(error.max()))
        wrong += int((error < 0).sum()) + int((exponents > 15).sum())
        wrong += int(((mantissas < -256) | (mantissas > 255)).sum())
    record("BFP rebuild error / 2^max(exponent, 0)", "%.3f" % worst, "< 1, never negative", worst < 1 and wrong == 0)


# CPRI FRAMING
BASIC_FRAMES_PER_BFN_CYCLE = 4096 * 150 * 256


def unwrap_frame(frame, reference):
    """Basic-frame count continued past the BFN wrap, taken near `reference`."""
    return frame + BASIC_FRAMES_PER_BFN_CYCLE * round((reference - frame) / BASIC_FRAMES_PER_BFN_CYCLE)


class RandomSource:
    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.values = {}

    def samples(self, first, count):
        out = np.zeros((count, model.CARRIERS, 2), dtype=np.int64)
        for i in range(count):
            if first + i not in self.values:
                self.values[first + i] = self.rng.integers(-16384, 16384, (model.CARRIERS, 2))
            out[i] = self.values[first + i]
        return out


def check_framing():
    failures = 0
    for lane in range(4):
        source = RandomSource(lane)
        hyperframe = 4095 * 150 + 148
        stream = signal.CpriStream(source, hyperframe, 8, lane, lane)
        gap = stream.instant_cycle(hyperframe * 1024 + 1500)
        stream.gaps = [(gap, gap + 700)]
        stream.lanes.append((gap + 700, (lane + 2) % 4))
        stream.missing_k28_5 = {hyperframe + 3}
        cycles = stream.idle + 8 + 5 * 256 * 32
        sync, k_flags, data = stream.words(cycles)
        ingress = model.CpriIngress()
        frames = ingress.run(sync, k_flags, data)
        restarts = 0
        positions = []
        for frame in frames:
            restarts += frame["restart"]
            if not frame["known"]:
                continue
            position = unwrap_frame((frame["bfn"] * 150 + frame["hfn"]) * 256 + frame["x"], hyperframe * 256)
            positions.append(position)
            failures += not np.array_equal(frame["samples"], source.samples(4 * position, 4).transpose(1, 0, 2))
        new_lane = (lane + 2) % 4
        first = hyperframe * 256
        expected_frames = []
        for f in range(first + 3, first + 5 * 256):
            before_gap = f < first + 2 * 256 and stream.byte_cycle(f * 128 + 124) + 1 < gap
            relocked = first + 2 * 256 + 3 <= f < first + 3 * 256 - 1
            after_missing = f >= first + 4 * 256 + 3 and stream.byte_cycle(f * 128 + 124, new_lane) + 1 < cycles
            if before_gap or relocked or after_missing:
                expected_frames.append(f)
        failures += positions != expected_frames
        failures += restarts != 3
    record("CPRI framing and ingress: lanes 0-3, gap, missing K28.5, wraps", "%d failures" % failures, "0",
           failures == 0)


# CASES
def decode_packets(beats):
    packets = []
    current = bytearray()
    for line in beats:
        last, keep, data = line >> 72, (line >> 64) & 0xFF, line & ((1 << 64) - 1)
        count = bin(keep).count("1")
        assert keep == (0xFF << (8 - count)) & 0xFF, "keep is not a prefix"
        current += data.to_bytes(8, "big")[:count]
        if last:
            packets.append(bytes(current))
            current = bytearray()
    return packets


def unpack_payload(packet, count):
    exponents = np.zeros(count, dtype=np.int64)
    mantissas = np.zeros((count, 24), dtype=np.int64)
    for prb in range(count):
        offset = 18 + 28 * prb
        exponents[prb] = packet[offset] & 0x0F
        bits = np.unpackbits(np.frombuffer(packet[offset + 1:offset + 28], dtype=np.uint8)).reshape(24, 9)
        values = bits.astype(np.int64) @ (1 << np.arange(8, -1, -1))
        mantissas[prb] = np.where(values >= 256, values - 512, values)
    return exponents, mantissas


def check_packets(name, result):
    final = result["model"]
    produced = [(last << 72) | (keep << 64) | data for last, keep, data in final.beats]
    packets = decode_packets(produced)
    captured = [tag for tag in final.tags if tag["captured"] and "last_cycle" in tag]
    wrong = 0
    sequence = 0
    index = 0
    for tag in captured:
        for carrier in range(model.CARRIERS):
            packet = packets[index]
            index += 1
            count = tag["prb_count"]
            header = list(packet[:18])
            expected = [0x10, 0x00, (14 + 28 * count) >> 8, (14 + 28 * count) & 0xFF,
                        ((tag["stream_id"] + carrier) >> 8) & 0xFF, (tag["stream_id"] + carrier) & 0xFF,
                        sequence & 0xFF, 0x80, 0x10, tag["frame"] & 0xFF, tag["subframe"] << 4,
                        7 * tag["slot"] + tag["symbol"], 0, carrier << 4, tag["prb_first"], count, 0x91, 0]
            wrong += header != expected or len(packet) != 18 + 28 * count
            exponents, mantissas = unpack_payload(packet, count)
            model_exponents, model_mantissas = tag["values"]["compressed"][carrier]
            wrong += not (np.array_equal(exponents, model_exponents) and np.array_equal(mantissas, model_mantissas))
        sequence += 1
    wrong += index != len(packets)
    record("%s: packets decoded independently" % name, "%d packets, %d wrong" % (len(packets), wrong), "0 wrong",
           wrong == 0)
    return packets


def window_truth(stream, tag):
    """Radio symbol of a window, its mean timing offset in samples, and the drift across it per symbol."""
    first = 4 * unwrap_frame(tag["window_instant"] // 4, stream.first_hyperframe * 256) + tag["window_instant"] % 4
    instants = first + np.arange(model.FFT_SIZE)
    index = int(signal.symbol_index(np.array([first + 512]))[0])
    delta = stream.signal.delta(instants)
    offset = first - signal.symbol_useful_start(index) + float(np.mean(delta))
    tag["window_drift"] = abs(float(delta[-1] - delta[0])) * 1096 / 1023
    return index, offset


def check_case_physics(name, result, packets):
    stream = result["stream"]
    final = result["model"]
    captured = [tag for tag in final.tags if tag["captured"] and "last_cycle" in tag]
    worst_slope = 0.0
    worst_evm = -99.0
    checked = 0
    tone_symbols = set(stream.signal.overrides)
    index = 0
    for tag in captured:
        symbol, offset = window_truth(stream, tag)
        tag["truth_offset"] = offset
        residual = offset - tag["tau"] / 2.0 ** 24
        content = stream.signal.content[symbol]
        subcarriers = model.range_subcarriers(tag["prb_first"], tag["prb_count"])
        for carrier in range(model.CARRIERS):
            packet = packets[index]
            index += 1
            if symbol in tone_symbols or stream.signal.noise[carrier] > 50:
                continue
            exponents, mantissas = unpack_payload(packet, tag["prb_count"])
            rebuilt = (mantissas[:, 0::2] + 1j * mantissas[:, 1::2]) * 2.0 ** exponents[:, None]
            rebuilt = rebuilt.reshape(-1)
            ideal = 256 * content[carrier, subcarriers + 300]
            used = np.abs(ideal) > 0
            ratio = rebuilt[used] / ideal[used]
            phase = np.unwrap(np.angle(ratio))
            slope = np.polyfit(subcarriers[used] + 0.5, phase, 1)[0] * model.FFT_SIZE / (2 * np.pi)
            worst_slope = max(worst_slope, abs(slope - residual))
            ramp = np.exp(2j * np.pi * (subcarriers[used] + 0.5) * residual / model.FFT_SIZE)
            evm = np.sqrt(np.mean(np.abs(rebuilt[used] - ideal[used] * ramp) ** 2) / np.mean(np.abs(ideal[used]) ** 2))
            worst_evm = max(worst_evm, 20 * np.log10(evm))
            checked += 1
    if checked:
        record("%s: residual delay after correction, %d packets" % (name, checked),
               "%.4f samples" % worst_slope, "<= 0.03 samples", worst_slope <= 0.03)
        record("%s: EVM of rebuilt bins against sent symbols" % name, "%.1f dB" % worst_evm, "<= -20 dB",
               worst_evm <= -20)


def estimate_truths(final):
    truths = []
    by_number = {tag["number"]: tag for tag in final.tags}
    for tag in final.tags:
        estimator = tag.get("estimator")
        if estimator and estimator["estimate"] is not None:
            stored = by_number[estimator["paired_with"]]
            truth = (tag["truth_offset"] - tag["tau"] / 2.0 ** 24) - (stored["truth_offset"] - stored["tau"] / 2.0 ** 24)
            drift = max(tag["window_drift"], stored["window_drift"])
            truths.append((tag["number"], estimator["estimate"] / 2.0 ** 24, truth, estimator["count"], drift))
    return truths


def predicted_spread(case, count):
    """Standard deviation of an estimate from the noise of the case, in samples (high-SNR approximation)."""
    sigma = np.asarray(np.broadcast_to(case.noise, (model.CARRIERS,)), dtype=float)
    inverse = []
    gain = 0.7  # lowest channel gain of a UE, so that the spread is not underestimated
    for ue in case.ues:
        prbs = len(list(ue["prbs"]))
        for carrier in range(model.CARRIERS):
            snr = 512 * (ue["amplitude"] * gain) ** 2 / (sigma[carrier] ** 2 + 1 / 12.0)
            inverse += [1 / snr / 143.0] * prbs
    variance = np.mean(inverse) / count
    return float(np.sqrt(variance) * model.FFT_SIZE / (2 * np.pi))


def check_case_estimates(name, result, noise_free, low_snr_rms):
    case = result["case"]
    truths = estimate_truths(result["model"])
    clean = {entry[0]: entry[1:3] for entry in estimate_truths(noise_free["model"])}
    for number, estimate, truth, count, drift in truths:
        if name == "drift_low_snr":
            spread = low_snr_rms
        else:
            spread = predicted_spread(case, count)
        # Inter-carrier interference from the tests' large drift across a window biases the phase slope.
        deterministic_bound = 0.005 + 0.25 * drift
        if number in clean:
            clean_estimate, clean_truth = clean[number]
            deterministic = abs(clean_estimate - clean_truth)
            record("%s: noise-free estimate %d against true delay change" % (name, number),
                   "%.4f samples" % deterministic, "<= %.4f samples" % deterministic_bound,
                   deterministic <= deterministic_bound)
        error = abs(estimate - truth)
        bound = 4 * spread + deterministic_bound
        record("%s: estimate %d (%.4f) against true change (%.4f)" % (name, number, estimate, truth),
               "%.4f samples" % error, "<= %.4f samples" % bound, error <= bound)


def check_case_files(name, result):
    directory = os.path.join(make_cases.ROOT, "tests", "cases", name)
    if not os.path.isdir(directory):
        record("%s: case files present" % name, "missing", "present", False)
        return
    scratch = os.path.join(make_cases.ROOT, "build", "model", "check", name)
    make_cases.write_case(result, scratch)
    differing = [file for file in sorted(os.listdir(scratch))
                 if not os.path.exists(os.path.join(directory, file))
                 or open(os.path.join(scratch, file)).read() != open(os.path.join(directory, file)).read()]
    record("%s: tests/cases files equal a fresh build" % name, ", ".join(differing) or "equal", "equal",
           not differing)
    sync, k_flags, data, requests, stalls = model.load_case(directory)
    rerun = model.UplinkModel().run(sync, k_flags, data, requests, stalls)
    problems = model.compare_case(rerun, directory)
    record("%s: model run from the files reproduces them" % name, "%d problems" % len(problems), "0",
           not problems)


def link_status(result):
    """STATUS bits 1:0 against the input cycle, from a fresh ingress run: aligned, and locked from frame 3 on."""
    ingress = model.CpriIngress()
    frames = ingress.run(*result["words"])
    events = ingress.alignment_events

    def status(cycle):
        before = [event for event in events if event[0] <= cycle]
        if not before or not before[-1][1]:
            return 0
        gained = before[-1][0]
        locked = any(frame["known"] and gained <= frame["instant_cycles"][0] <= cycle for frame in frames)
        return 0x1 | (0x2 if locked else 0)
    return status


def check_case_registers(name, result):
    """Each timed register check recomputed from the tags and request packets, not from the register history."""
    final = result["model"]
    status = link_status(result)
    wrong = 0
    for cycle, address, value in result["checks"]:
        started = [tag for tag in final.tags if tag["cycle"] <= cycle]
        last = started[-1] if started else None
        expected = {
            0x22: sum(1 for tag in started if tag["captured"] is False),
            0x23: sum(tag["slip"] == 1 for tag in started) | (sum(tag["slip"] == -1 for tag in started) << 16),
            0x24: (last["tau"] if last else 0) & 0xFFFFFFFF,
            0x25: (last["frequency"] if last else 0) & 0xFFFFFFFF,
            0x26: sum(1 for packet in final.requests_all if packet["cycle"] <= cycle and not packet["valid"]),
            0x27: sum(tag["applied"] is not None for tag in started),
        }
        if address == 0x20:
            epochs = sum(1 for packet in final.requests_all if packet["cycle"] <= cycle and packet["valid"]
                         and packet["kind"] == 1 and any(a == 0x03 or 0x10 <= a <= 0x1D for a, _ in packet["registers"]))
            expected[0x20] = status(cycle) | ((epochs % 16) << 4)
        if address in expected:
            wrong += expected[address] != value
    record("%s: %d register checks recomputed from tags" % (name, len(result["checks"])), "%d wrong" % wrong,
           "0 wrong", wrong == 0)


def check_case_pairing(name, result):
    """Which reference symbols pair, recomputed from the tags, the request packets and the restarts."""
    final = result["model"]
    restarts = [cycle for cycle, kind, _ in final.history if kind == "restart"]
    changes = [packet["cycle"] for packet in final.requests_all if packet["valid"] and packet["kind"] == 1
               and any(address == 0x03 or 0x10 <= address <= 0x1D for address, _ in packet["registers"])]
    wrong = 0
    pairs = 0
    previous = None
    for tag in final.tags:
        if not tag["reference"]:
            continue
        if "estimator" in tag:
            expected = (previous is not None and "estimator" in previous
                        and not any(previous["cycle"] < cycle <= tag["cycle"] for cycle in restarts + changes))
            wrong += expected != (tag["estimator"] is not None)
            pairs += tag["estimator"] is not None
        previous = tag
    record("%s: reference pairs recomputed from changes and restarts" % name, "%d pairs, %d wrong" % (pairs, wrong),
           "0 wrong", wrong == 0)


def check_known_drift():
    """A long run at a constant known drift: the loop must lock its frequency and slip the right way."""
    c = make_cases.Case("known_drift", seed=5, hyperframe=900 * 150 + 1)
    c.mask = list(range(14))
    c.registers = make_cases.configuration(c.mask, kp=0x4000, kf=0x2000, threshold=0x4000)
    c.noise = 30.0
    rate = 0.06
    c.drift = make_cases.linear_drift(c.symbol(0), rate)
    c.end = ("window", 17)
    c.symbols_needed = 18
    result = make_cases.build(c, keep_values=True)
    final = result["model"]
    tags = [tag for tag in final.tags if "last_cycle" in tag]
    for tag in tags:
        tag["truth_offset"] = window_truth(result["stream"], tag)[1]
    frequency = final.tags[-1]["frequency"] / 2.0 ** 24
    residuals = [tag["truth_offset"] - tag["tau"] / 2.0 ** 24 for tag in tags]
    wander = max(residuals[-5:]) - min(residuals[-5:])
    record("known drift %.2f/symbol: loop frequency after 18 symbols" % rate, "%.4f" % frequency,
           "%.2f +- 0.02" % rate, abs(frequency - rate) <= 0.02)
    record("known drift: residual offset change over the last 5 symbols", "%.3f samples" % wander,
           "<= 0.1 samples (one symbol of drift: %.2f)" % rate, wander <= 0.1)
    slips = final.slips_early - final.slips_late
    expected = int(np.floor(rate * (len(final.tags) - 1) + 0.5))
    record("known drift: slips of -1 (none of +1)", "-%d +%d" % (final.slips_early, final.slips_late),
           "-%d+-1 +0" % expected, final.slips_late == 0 and abs(slips - expected) <= 1)


def main():
    parser = argparse.ArgumentParser(description="Checks the uplink model against exact arithmetic, a floating-point "
                                                 "DFT and known drifts.")
    parser.add_argument("--perturb", choices=["correction_sign", "twiddle_sign", "cordic_table", "half_shift"],
                        help="switch on a deliberate model fault; the checks must then fail")
    parser.add_argument("--quick", action="store_true", help="unit checks only, without the cases")
    arguments = parser.parse_args()
    if arguments.perturb:
        model.PERTURBATIONS.add(arguments.perturb)
        print("model perturbed: %s" % arguments.perturb)
    rng = np.random.default_rng(2024)
    check_tables()
    check_scaling_rule()
    check_transform(rng)
    check_correction(rng)
    check_cordic(rng)
    low_snr_rms = check_estimator(rng)
    check_loop()
    check_compression(rng)
    check_framing()
    if not arguments.quick:
        for name, builder in make_cases.CASES.items():
            try:
                result = make_cases.build(builder(), keep_values=True)
                quiet = builder()
                quiet.noise = 0.0
                noise_free = make_cases.build(quiet, keep_values=True)
                for tag in noise_free["model"].tags:
                    if "window_instant" in tag:
                        tag["truth_offset"] = window_truth(noise_free["stream"], tag)[1]
            except (AssertionError, ValueError) as error:
                record("%s: case builds" % name, str(error)[:40], "builds", False)
                continue
            packets = check_packets(name, result)
            check_case_physics(name, result, packets)
            check_case_estimates(name, result, noise_free, low_snr_rms)
            check_case_registers(name, result)
            check_case_pairing(name, result)
            check_case_files(name, result)
        check_known_drift()
    failed = [entry for entry in RESULTS if not entry[3]]
    print("%d checks, %d failed" % (len(RESULTS), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
