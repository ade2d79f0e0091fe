#!/usr/bin/env python3
import argparse
import math
import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

# RADIO AND CPRI TIMING
SAMPLES_PER_FRAME = 153600
SAMPLES_PER_SUBFRAME = 15360
SAMPLES_PER_SLOT = 7680
HYPERFRAMES_PER_FRAME = 150
BASIC_FRAMES_PER_HYPERFRAME = 256
BYTES_PER_BASIC_FRAME = 128
HYPERFRAME_WORDS = BASIC_FRAMES_PER_HYPERFRAME * BYTES_PER_BASIC_FRAME // 4
CPRI_CYCLES_PER_US = 122.88
FFT_SIZE = 1024
CARRIERS = 8
K28_5 = 0xBC

# DATA PATH
SCALE_THRESHOLD = 5786
EXPONENT_OFFSET = 1
SLOPE_DENOMINATOR = 286
LOOP_BITS = 28

# REGISTERS
REGISTER_RESET = {
    0x01: 0x00004850,
    0x02: 0x00000408,
    0x03: 0x00003200,
    0x04: 0x00000000,
    0x05: 0x08004000,
    0x06: 0x00001000,
}
REGISTER_RESET.update({0x10 + position: 0 for position in range(14)})
REGISTER_MASK = {0x01: 0xFFFF, 0x02: 0x3FFF, 0x03: 0x3F3F, 0x04: 0xFFFF, 0x05: 0xFFFFFFFF, 0x06: 0xFFFFFF}
REGISTER_MASK.update({0x10 + position: 0xFFFF for position in range(14)})
REGISTER_NAMES = {
    0x00: "ID", 0x01: "CP_LENGTHS", 0x02: "REFERENCE_MASK", 0x03: "PRB_RANGE", 0x04: "STREAM_ID",
    0x05: "LOOP_GAINS", 0x06: "THRESHOLD", 0x20: "STATUS", 0x21: "TRANSFORM_CYCLES",
    0x22: "DROPPED_SYMBOLS", 0x23: "SLIPS", 0x24: "LOOP_TAU", 0x25: "LOOP_FREQUENCY",
    0x26: "DISCARDED_PACKETS", 0x27: "ESTIMATES",
}
REGISTER_NAMES.update({0x10 + position: "SEQUENCE_SLOPE_%d" % position for position in range(14)})
ID_VALUE = 0x55430001

# Deliberate faults, switched on only by check_model.py to show that its checks can fail.
PERTURBATIONS = set()


# NUMBER FORMATS
def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


COSINE = np.array([round_half_away(32767 * math.cos(2 * math.pi * p / 2048)) for p in range(2048)], dtype=np.int64)
SINE = np.array([round_half_away(32767 * math.sin(2 * math.pi * p / 2048)) for p in range(2048)], dtype=np.int64)
ATAN = [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(14)]
BIT_REVERSE = np.array([int("{:010b}".format(k)[::-1], 2) for k in range(FFT_SIZE)], dtype=np.int64)


def rotate(xi, xq, p, shift):
    cosine = COSINE[p]
    sine = SINE[p]
    half = 1 << (shift - 1)
    return (xi * cosine - xq * sine + half) >> shift, (xi * sine + xq * cosine + half) >> shift


def cordic_angle(x, y):
    x = np.array(x, dtype=np.int64)
    y = np.array(y, dtype=np.int64)
    limit = 1 << 29
    assert np.all(np.abs(x) < limit) and np.all(np.abs(y) < limit), "CORDIC input beyond 30 bits"
    table = list(ATAN)
    if "cordic_table" in PERTURBATIONS:
        table[1] += 40
    negative = x < 0
    angle = np.where(negative, 0x8000, 0).astype(np.int64)
    x = np.where(negative, -x, x)
    y = np.where(negative, -y, y)
    for i in range(14):
        up = y >= 0
        dx = y >> i
        dy = x >> i
        x, y = np.where(up, x + dx, x - dx), np.where(up, y - dy, y + dy)
        angle = np.where(up, angle + table[i], angle - table[i])
        assert np.all(np.abs(x) < limit) and np.all(np.abs(y) < limit), "CORDIC overflow"
    return angle & 0xFFFF


# CPRI FRAMING
def pack_iq_block(samples):
    values = np.asarray(samples, dtype=np.int64).reshape(CARRIERS * 4 * 2) & 0x7FFF
    bits = ((values[:, None] >> np.arange(14, -1, -1)) & 1).astype(np.uint8).reshape(960)
    return np.packbits(bits)


def unpack_iq_block(block):
    bits = np.unpackbits(np.asarray(block, dtype=np.uint8)).reshape(CARRIERS * 4 * 2, 15).astype(np.int64)
    values = bits @ (1 << np.arange(14, -1, -1))
    values = np.where(values >= 1 << 14, values - (1 << 15), values)
    return values.reshape(CARRIERS, 4, 2)


def basic_frame_bytes(hfn, x, bfn, samples, filler):
    """Bytes of one basic frame and their K flags; filler gives the seven ignored control bytes."""
    data = np.zeros(BYTES_PER_BASIC_FRAME, dtype=np.uint8)
    k_flags = np.zeros(BYTES_PER_BASIC_FRAME, dtype=np.uint8)
    if x == 0:
        data[0] = K28_5
        k_flags[0] = 1
    elif x == 1:
        data[0] = hfn
    elif x == 2:
        data[0] = bfn & 0xFF
    elif x == 3:
        data[0] = (bfn >> 8) & 0x0F
    else:
        data[0] = filler[0]
    data[1:8] = filler[1:8]
    data[8:] = pack_iq_block(samples)
    return data, k_flags


def instant_bit_byte(s):
    """Byte of a basic frame holding the last bit of carrier 7's sample s."""
    return 8 + (840 + 30 * s + 29) // 8


class CpriIngress:
    """Byte and basic-frame alignment, HFN and BFN counting and I/Q extraction."""

    def __init__(self):
        self.basic_frames = []
        self.alignment_events = []

    def run(self, sync, k_flags, data):
        aligned = False
        frame_bytes = []
        frame_cycles = []
        pending = []
        x = 0
        known = False
        hfn = bfn = 0
        received = {}
        restart = False
        for cycle in range(len(data)):
            dropped = False
            if not sync[cycle]:
                dropped = aligned
                aligned = False
            else:
                word = int(data[cycle])
                k_word = int(k_flags[cycle])
                for lane in range(4):
                    value = (word >> (8 * lane)) & 0xFF
                    k_flag = (k_word >> lane) & 1
                    if not aligned:
                        if not (k_flag and value == K28_5):
                            continue
                        aligned = True
                        self.alignment_events.append((cycle, True))
                        frame_bytes = []
                        frame_cycles = []
                        x = 0
                        known = False
                        received = {}
                        restart = True
                    if not frame_bytes and x == 0 and not (k_flag and value == K28_5):
                        aligned = False
                        dropped = True
                        break
                    frame_bytes.append(value)
                    frame_cycles.append(cycle)
                    if len(frame_bytes) == 1 and 1 <= x <= 3:
                        received[x] = value
                        if x == 3 and not known and len(received) == 3:
                            known = True
                            hfn = received[1]
                            bfn = received[2] | ((received[3] & 0x0F) << 8)
                    if len(frame_bytes) == BYTES_PER_BASIC_FRAME:
                        pending.append({
                            "cycle": frame_cycles[-1],
                            "sent": frame_cycles[124] + 1,
                            "instant_cycles": [frame_cycles[instant_bit_byte(s)] for s in range(4)],
                            "restart": restart,
                            "known": known,
                            "hfn": hfn,
                            "x": x,
                            "bfn": bfn,
                            "samples": unpack_iq_block(frame_bytes[8:]),
                        })
                        restart = False
                        frame_bytes = []
                        frame_cycles = []
                        x += 1
                        if x == BASIC_FRAMES_PER_HYPERFRAME:
                            x = 0
                            received = {}
                            if known:
                                hfn += 1
                                if hfn == HYPERFRAMES_PER_FRAME:
                                    hfn = 0
                                    bfn = (bfn + 1) % 4096

            # An aligned word is sent one input word after its first byte, and only if alignment still holds then.
            if dropped:
                self.alignment_events.append((cycle, False))
                for frame in pending:
                    if frame["restart"]:
                        restart = True
                pending = []
            for frame in [frame for frame in pending if frame["sent"] <= cycle]:
                self.basic_frames.append(frame)
                pending.remove(frame)
        return self.basic_frames


# CAPTURE AND TRANSFORM
def capture_window(samples):
    """Half-subcarrier shift of window samples (carriers, 1024, 2); returns stored I and Q and the stage-0 flags."""
    n = np.arange(FFT_SIZE)
    p = (2048 - n) % 2048
    if "half_shift" in PERTURBATIONS:
        p = n % 2048
    xi, xq = rotate(samples[:, :, 0].astype(np.int64), samples[:, :, 1].astype(np.int64), p, 16)
    largest = np.maximum(np.abs(xi), np.abs(xq)).max(axis=1)
    return xi, xq, largest > SCALE_THRESHOLD


def transform(xi, xq, stage0_flags):
    """Radix-2 DIF FFT with block-floating scaling; returns bins in frequency order, E and the stage flags."""
    xi = xi.astype(np.int64).copy()
    xq = xq.astype(np.int64).copy()
    scaled = np.asarray(stage0_flags, dtype=bool).copy()
    stage_flags = []
    butterfly = np.arange(FFT_SIZE // 2)
    for stage in range(10):
        span = 512 >> stage
        low = butterfly & (span - 1)
        top = ((butterfly >> (9 - stage)) << (10 - stage)) + low
        bottom = top + span
        p = (2048 - 2 * (low << stage)) % 2048
        if "twiddle_sign" in PERTURBATIONS:
            p = (2 * (low << stage)) % 2048
        ai, aq = xi[:, top], xq[:, top]
        bi, bq = xi[:, bottom], xq[:, bottom]
        column = scaled[:, None]
        sum_i = np.where(column, (ai + bi + 1) >> 1, ai + bi)
        sum_q = np.where(column, (aq + bq + 1) >> 1, aq + bq)
        r15 = rotate(ai - bi, aq - bq, p, 15)
        r16 = rotate(ai - bi, aq - bq, p, 16)
        xi[:, top] = sum_i
        xq[:, top] = sum_q
        xi[:, bottom] = np.where(column, r16[0], r15[0])
        xq[:, bottom] = np.where(column, r16[1], r15[1])
        stage_flags.append(scaled.copy())
        scaled = np.maximum(np.abs(xi), np.abs(xq)).max(axis=1) > SCALE_THRESHOLD
    shifts = np.sum(stage_flags, axis=0).astype(np.int64)
    return xi[:, BIT_REVERSE], xq[:, BIT_REVERSE], shifts, np.array(stage_flags).T


# CORRECTION
def range_subcarriers(first_prb, count):
    return np.arange(12 * first_prb - 300, 12 * (first_prb + count) - 300)


def correct(bins_i, bins_q, first_prb, count, tau):
    """Phase ramp across the bins of the PRB range; returns corrected I, Q and the rotation indices."""
    subcarriers = range_subcarriers(first_prb, count)
    tau_q = -tau if "correction_sign" in PERTURBATIONS else tau
    start = (-(2 * int(subcarriers[0]) + 1) * tau_q) % (1 << 35)
    step = (-2 * tau_q) % (1 << 35)
    accumulator = (start + step * np.arange(len(subcarriers), dtype=object)) % (1 << 35)
    p = np.array([((int(a) + (1 << 23)) >> 24) % 2048 for a in accumulator], dtype=np.int64)
    locations = subcarriers % FFT_SIZE
    yi, yq = rotate(bins_i[:, locations], bins_q[:, locations], p, 15)
    return yi, yq, p


# ESTIMATOR
def estimate_sums(current_i, current_q, stored_i, stored_q, slope, threshold):
    """Least-squares sums N and U of one reference pair, with per-PRB detail for the dump."""
    bins = current_i.shape[1]
    zi = (current_i * stored_i + current_q * stored_q) >> 8
    zq = (current_q * stored_i - current_i * stored_q) >> 8
    m = np.arange(bins, dtype=np.int64)
    p = (((-slope * m) + 16) % 65536) >> 5
    zi, zq = rotate(zi, zq, p, 15)
    prbs = bins // 12
    zi = zi.reshape(CARRIERS, prbs, 12)
    zq = zq.reshape(CARRIERS, prbs, 12)
    sum_i = zi.sum(axis=2)
    sum_q = zq.sum(axis=2)
    angle_z = cordic_angle(zi, zq)
    angle_sum = cordic_angle(sum_i, sum_q)
    relative = (angle_z - angle_sum[:, :, None]) & 0xFFFF
    relative = np.where(relative >= 32768, relative - 65536, relative)
    weights = 2 * np.arange(12) - 11
    numerators = (relative * weights).sum(axis=2)
    used = (np.abs(sum_i) + np.abs(sum_q)) >= threshold
    numerator = int(numerators[used].sum())
    count = int(used.sum())
    return numerator, count, {
        "sum_i": sum_i, "sum_q": sum_q, "angle_sum": angle_sum, "numerators": numerators, "used": used,
    }


def slope_estimate(numerator, count):
    if count == 0:
        return None
    magnitude = (abs(numerator) << 18) // (SLOPE_DENOMINATOR * count)
    return saturate(magnitude if numerator >= 0 else -magnitude, LOOP_BITS)


# COMPRESSION
def compress(values_i, values_q, shift_count):
    """Block floating point of one carrier: returns exponents (prbs,) and mantissas (prbs, 24)."""
    prbs = values_i.shape[0] // 12
    components = np.stack([values_i.reshape(prbs, 12), values_q.reshape(prbs, 12)], axis=2).reshape(prbs, 24)
    exponents = np.zeros(prbs, dtype=np.int64)
    mantissas = np.zeros((prbs, 24), dtype=np.int64)
    prb_shifts = np.zeros(prbs, dtype=np.int64)
    for prb in range(prbs):
        row = components[prb]
        for shift in range(8):
            shifted = row >> shift
            if shifted.min() >= -256 and shifted.max() <= 255:
                break
        prb_shifts[prb] = shift
        total = shift + shift_count - EXPONENT_OFFSET
        if total >= 0:
            exponents[prb] = min(total, 15)
            mantissas[prb] = row >> shift
        else:
            mantissas[prb] = row >> (shift + 1)
    return exponents, mantissas, prb_shifts


def pack_mantissas(mantissas):
    bits = ((mantissas[:, None] & 0x1FF) >> np.arange(8, -1, -1)) & 1
    return np.packbits(bits.astype(np.uint8).reshape(-1))


# PACKETIZER
def uplane_packet(tag, carrier, sequence, exponents, mantissas):
    count = tag["prb_count"]
    start = tag["prb_first"]
    length = 18 + 28 * count
    header = [
        0x10, 0x00, ((length - 4) >> 8) & 0xFF, (length - 4) & 0xFF,
        ((tag["stream_id"] + carrier) >> 8) & 0xFF, (tag["stream_id"] + carrier) & 0xFF,
        sequence & 0xFF, 0x80, 0x10, tag["frame"] & 0xFF,
        (tag["subframe"] << 4) & 0xF0, tag["position"] & 0x3F,
        (carrier >> 4) & 0xFF, ((carrier & 0x0F) << 4) | ((start >> 8) & 3), start & 0xFF, count,
        0x91, 0x00,
    ]
    body = bytearray(header)
    for prb in range(count):
        body.append(int(exponents[prb]) & 0x0F)
        body.extend(pack_mantissas(mantissas[prb]).tobytes())
    assert len(body) == length
    return bytes(body)


def packet_beats(packet):
    beats = []
    for offset in range(0, len(packet), 8):
        chunk = packet[offset:offset + 8]
        data = int.from_bytes(chunk + bytes(8 - len(chunk)), "big")
        keep = (0xFF << (8 - len(chunk))) & 0xFF
        beats.append((1 if offset + 8 >= len(packet) else 0, keep, data))
    return beats


# REQUEST PACKETS
def parse_requests(beats):
    """Group request beats (cycle, last, keep, data) into packets and decide whether each is taken."""
    packets = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1]:
            packets.append(current)
            current = []
    assert not current, "request stream ends inside a packet"
    parsed = []
    for packet in packets:
        header = packet[0][3]
        kind = header >> 56
        count = (header >> 48) & 0xFF
        tag = (header >> 32) & 0xFFFF
        valid = (kind in (1, 2) and 1 <= count <= 16 and len(packet) == count + 1
                 and all(beat[2] == 0xFF for beat in packet))
        registers = [((beat[3] >> 48) & 0xFFFF, beat[3] & 0xFFFFFFFF) for beat in packet[1:]]
        parsed.append({"cycle": packet[0][0], "kind": kind, "tag": tag, "valid": valid, "registers": registers})
    return parsed


# PROCESSING TIME BOUNDS
class ProcessingSchedule:
    """Bounds on when capture halves are released and estimates complete, for drop and timing decisions.

    The fast bound takes two butterflies, quick drains and four carriers buffered behind a stalled port;
    the slow bound takes the 42,000-cycle budget, slow drains and nothing buffered.
    """

    BOUNDS = {
        "fast": {"transform": 2.6, "drain": 0.3, "paced_drain": 0.3, "buffered": 4, "finish": 0.2},
        "slow": {"transform": 5.25, "drain": 1.0, "paced_drain": 2.5, "buffered": 0, "finish": 1.5},
    }
    MARGIN_US = 20.0

    def __init__(self, stalls):
        self.stalls = [(start / CPRI_CYCLES_PER_US, (start + length) / CPRI_CYCLES_PER_US) for start, length in stalls]
        self.state = {name: {"halves": [-1e9, -1e9], "transform_end": -1e9, "drain_end": -1e9,
                             "set_free": [-1e9, -1e9]} for name in self.BOUNDS}
        self.claimed = {}

    def _drain(self, bound, start, length):
        for stall_start, stall_end in self.stalls:
            if start < stall_end and start + length > stall_start:
                if bound["buffered"] > self._buffered_now:
                    self._buffered_now += 1
                    return start + length
                return max(start, stall_end) + length
        return start + length

    def window_start(self, cycle, guaranteed):
        time = cycle / CPRI_CYCLES_PER_US
        free = {}
        for name, state in self.state.items():
            margin = self.MARGIN_US if name == "slow" else -self.MARGIN_US
            free[name] = min(state["halves"]) + margin <= time
        if guaranteed:
            if not free["fast"]:
                raise ValueError("a stall of at most 30 us would drop the window at cycle %d" % cycle)
        elif free["fast"] != free["slow"]:
            raise ValueError("capture decision at cycle %d is within the timing margin" % cycle)
        elif not free["slow"]:
            return False
        for name, state in self.state.items():
            half = int(np.argmin(state["halves"]))
            state["halves"][half] = 1e18
            self.claimed[name] = half
        return True

    def window_end(self, cycle, reference):
        time = cycle / CPRI_CYCLES_PER_US
        result = {}
        for name, state in self.state.items():
            bound = self.BOUNDS[name]
            self._buffered_now = 0
            release = done = None
            for carrier in range(CARRIERS):
                start = max(time, state["transform_end"], state["set_free"][carrier % 2])
                end = start + bound["transform"]
                if carrier == CARRIERS - 1:
                    release = start + bound["transform"] / 10
                drain = bound["paced_drain"] if reference else bound["drain"]
                drain_end = self._drain(bound, max(end, state["drain_end"]), drain)
                state["set_free"][carrier % 2] = drain_end
                state["transform_end"] = end
                state["drain_end"] = drain_end
                done = drain_end + bound["finish"]
            state["halves"][self.claimed[name]] = release
            result[name] = (release, done)
        return result

    def abandon(self):
        for name, state in self.state.items():
            if name in self.claimed:
                state["halves"][self.claimed[name]] = -1e9


# THE BLOCK
class UplinkModel:
    def __init__(self, dump_directory=None, keep_values=False):
        self.dump_directory = dump_directory
        self.keep_values = keep_values

    # configuration
    def _apply_packet(self, packet):
        if not packet["valid"]:
            self.discarded += 1
            self._note("discarded packet", packet["cycle"])
            return
        if packet["kind"] == 2:
            return
        writes_epoch = False
        staged = dict(self.registers)
        for address, value in packet["registers"]:
            if address not in REGISTER_MASK:
                continue
            value &= REGISTER_MASK[address]
            if address == 0x03:
                writes_epoch = True
                first, count = value & 0x3F, (value >> 8) & 0x3F
                if count < 1 or first + count > 50:
                    continue
            if 0x10 <= address <= 0x1D:
                writes_epoch = True
            staged[address] = value
        self.registers = staged
        if writes_epoch:
            self.epoch = (self.epoch + 1) % 16
            self.changes += 1
        self._note("configuration", packet["cycle"])

    def register_value(self, address):
        if address in REGISTER_MASK:
            return self.registers[address]
        if address == 0x00:
            return ID_VALUE
        if address == 0x20:
            return int(self.aligned) | (int(self.locked) << 1) | (self.epoch << 4)
        if address == 0x22:
            return self.dropped & 0xFFFFFFFF
        if address == 0x23:
            return (self.slips_late & 0xFFFF) | ((self.slips_early & 0xFFFF) << 16)
        if address == 0x24:
            return self.tau & 0xFFFFFFFF
        if address == 0x25:
            return self.frequency & 0xFFFFFFFF
        if address == 0x26:
            return self.discarded & 0xFFFFFFFF
        if address == 0x27:
            return self.estimates_applied & 0xFFFFFFFF
        return 0

    def _note(self, kind, cycle):
        snapshot = {address: self.register_value(address)
                    for address in list(REGISTER_NAMES) if address != 0x21}
        self.history.append((cycle, kind, snapshot))

    # loop
    def _restart(self, cycle):
        now = cycle / CPRI_CYCLES_PER_US
        for tag in self.tags:
            if tag["reference"] and tag.get("done") and tag["done"][1] > now and cycle < self.end_cycle:
                raise ValueError("restart at cycle %d while a reference symbol may be in processing" % cycle)
        if self.in_progress is not None and self.in_progress["captured"]:
            self.schedule.abandon()
        self.in_progress = None
        self.locked = False
        self.tau = 0
        self.frequency = 0
        self.pending = []
        self.store = None
        self.alignment_count = (self.alignment_count + 1) % 16
        self.changes += 1
        self._note("restart", cycle)

    def _loop_step(self, start_number):
        kp = self.registers[0x05] & 0xFFFF
        kf = self.registers[0x05] >> 16
        applied = None
        waiting = [item for item in self.pending if item[0] == start_number]
        self.pending = [item for item in self.pending if item[0] > start_number]
        tau, frequency = self.tau, self.frequency
        if waiting:
            applied = waiting[0][1]
            frequency += (kf * applied) >> 16
            tau += (kp * applied) >> 16
            self.estimates_applied += 1
        tau += frequency
        slip = 0
        if tau >= 1 << 23:
            tau -= 1 << 24
            slip = -1
        elif tau < -(1 << 23):
            tau += 1 << 24
            slip = 1
        self.frequency = saturate(frequency, LOOP_BITS)
        self.tau = saturate(tau, LOOP_BITS)
        if slip == 1:
            self.slips_late += 1
        elif slip == -1:
            self.slips_early += 1
        return slip, applied

    def _symbol_start(self, cycle, counter):
        self.start_number += 1
        offset = counter % SAMPLES_PER_SLOT
        symbol = self.slot_starts.index(offset)
        cp = self.slot_cp[0] if symbol == 0 else self.slot_cp[1]
        slot = (counter % SAMPLES_PER_SUBFRAME) // SAMPLES_PER_SLOT
        position = 7 * slot + symbol
        now = cycle / CPRI_CYCLES_PER_US
        for start_number, estimate, done in self.pending:
            if start_number == self.start_number and done[1] > now:
                raise ValueError("estimate may complete after the symbol start at cycle %d" % cycle)
            if start_number == self.start_number + 1 and done[0] <= now:
                raise ValueError("estimate may complete before the symbol start at cycle %d" % cycle)
        slip, applied = self._loop_step(self.start_number)
        reference = bool((self.registers[0x02] >> position) & 1)
        sequence = self.reference_sequence
        if reference:
            self.reference_sequence = (self.reference_sequence + 1) % 256
        prb = self.registers[0x03]
        tag = {
            "number": self.start_number, "cycle": cycle, "counter": counter, "tau": self.tau,
            "frequency": self.frequency, "slip": slip, "applied": applied, "frame": self.frame,
            "subframe": counter // SAMPLES_PER_SUBFRAME, "slot": slot, "symbol": symbol, "position": position,
            "cp": cp, "reference": reference, "slope": signed(self.registers[0x10 + position], 16),
            "sequence": sequence, "prb_first": prb & 0x3F, "prb_count": (prb >> 8) & 0x3F,
            "stream_id": self.registers[0x04], "epoch": self.epoch, "threshold": self.registers[0x06],
            "alignment": self.alignment_count, "changes": self.changes,
            "window_start": counter + cp, "captured": None,
        }
        self.tags.append(tag)
        self.starts.append(cycle)
        self._note("symbol start", cycle)
        return tag, slip

    # per-symbol data path
    def _process_symbol(self, tag, window):
        xi, xq, flags = capture_window(window)
        bins_i, bins_q, shifts, stage_flags = transform(xi, xq, flags)
        yi, yq, ramp = correct(bins_i, bins_q, tag["prb_first"], tag["prb_count"], tag["tau"])
        assert np.abs(bins_i).max() < 1 << 15 and np.abs(bins_q).max() < 1 << 15
        assert np.abs(yi).max() < 1 << 15 and np.abs(yq).max() < 1 << 15
        tag["guard_violations"] = int((np.maximum(np.abs(bins_i), np.abs(bins_q)) >= 1 << 14).sum())
        tag["shift_counts"] = shifts.tolist()
        estimator = None
        if tag["reference"]:
            # Epoch changes, restarts and dropped reference windows are counted without wrapping, so any number
            # of them between two reference symbols breaks the pair, where the 4-bit epoch, the alignment count
            # and the 8-bit sequence number would match again.
            store = self.store
            if (store is not None and store["sequence"] == (tag["sequence"] - 1) % 256
                    and store["changes"] == tag["changes"]):
                numerator, count, detail = estimate_sums(yi, yq, store["i"], store["q"], tag["slope"], tag["threshold"])
                estimate = slope_estimate(numerator, count)
                estimator = {"numerator": numerator, "count": count, "estimate": estimate, "detail": detail,
                             "paired_with": store["number"]}
                if estimate is not None:
                    self.pending.append((tag["number"] + 2, estimate, tag["done"]))
            self.store = {"i": yi, "q": yq, "sequence": tag["sequence"], "changes": tag["changes"],
                          "number": tag["number"]}
        tag["estimator"] = estimator
        if self.keep_values:
            tag["values"] = {"capture": (xi, xq), "flags": flags, "bins": (bins_i, bins_q), "corrected": (yi, yq)}
        packets = []
        compressed = []
        for carrier in range(CARRIERS):
            exponents, mantissas, prb_shifts = compress(yi[carrier], yq[carrier], int(shifts[carrier]))
            compressed.append((exponents, mantissas, prb_shifts))
            packets.append(uplane_packet(tag, carrier, self.sequence_ids[carrier], exponents, mantissas))
            if self.keep_values:
                tag["values"].setdefault("compressed", []).append((exponents, mantissas))
            self.sequence_ids[carrier] = (self.sequence_ids[carrier] + 1) % 256
        if self.dump_directory:
            self._dump_symbol(tag, xi, xq, flags, bins_i, bins_q, shifts, stage_flags, yi, yq, ramp, compressed)
        return packets

    # main loop
    def run(self, sync, k_flags, data, request_beats, stalls=()):
        self.registers = dict(REGISTER_RESET)
        self.epoch = 0
        self.discarded = 0
        self.dropped = 0
        self.slips_late = 0
        self.slips_early = 0
        self.estimates_applied = 0
        self.tau = 0
        self.frequency = 0
        self.pending = []
        self.store = None
        self.locked = False
        self.aligned = False
        self.reference_sequence = 0
        self.alignment_count = 0
        self.changes = 0
        self.sequence_ids = [0] * CARRIERS
        self.start_number = 0
        self.in_progress = None
        self.tags = []
        self.starts = []
        self.history = []
        self.symbols = []
        self.beats = []
        self.schedule = ProcessingSchedule(stalls)
        self.stalls = list(stalls)
        self._note("reset", 0)

        self.end_cycle = len(data)
        ingress = CpriIngress()
        basic_frames = ingress.run(sync, k_flags, data)
        alignment = list(ingress.alignment_events)
        packets = parse_requests(request_beats)
        self.requests_all = list(packets)
        counter = frame = 0
        step = 1
        repeat = False
        self.slot_cp = (80, 72)
        self.slot_starts = self._slot_starts()
        window = None

        for record in basic_frames:
            for s in range(4):
                cycle = record["instant_cycles"][s]
                while alignment and alignment[0][0] <= cycle:
                    self._alignment_event(*alignment.pop(0))
                while packets and packets[0]["cycle"] <= cycle:
                    self._apply_packet(packets.pop(0))
                if record["restart"] and s == 0:
                    self._restart(cycle)
                if not self.locked:
                    if not record["known"]:
                        continue
                    self.locked = True
                    counter = (BASIC_FRAMES_PER_HYPERFRAME * record["hfn"] + record["x"]) * 4 + s
                    frame = record["bfn"]
                    step = 1
                    repeat = False
                    self.slot_cp = self._cp_lengths()
                    self.slot_starts = self._slot_starts()
                    self._note("frame lock", cycle)
                else:
                    counter += step
                    repeat = step == 0
                    step = 1
                    if counter >= SAMPLES_PER_FRAME:
                        counter -= SAMPLES_PER_FRAME
                        frame = (frame + 1) % 4096
                    if counter % SAMPLES_PER_SLOT == 0 and not repeat:
                        self.slot_cp = self._cp_lengths()
                        self.slot_starts = self._slot_starts()
                self.frame = frame

                if not repeat and counter % SAMPLES_PER_SLOT in self.slot_starts:
                    if self.in_progress is not None:
                        raise ValueError("symbol start while a window is open")
                    tag, slip = self._symbol_start(cycle, counter)
                    if slip == 1:
                        step = 0
                    elif slip == -1:
                        step = 2
                    self.in_progress = tag
                    window = None

                tag = self.in_progress
                if tag is None:
                    continue
                n = counter - tag["window_start"]
                if n == 0 and window is None:
                    hyperframe = record["bfn"] * HYPERFRAMES_PER_FRAME + record["hfn"]
                    tag["window_instant"] = (hyperframe * BASIC_FRAMES_PER_HYPERFRAME + record["x"]) * 4 + s
                    guaranteed = self._stall_guaranteed(cycle)
                    tag["captured"] = self.schedule.window_start(cycle, guaranteed)
                    if not tag["captured"]:
                        self.dropped += 1
                        if tag["reference"]:
                            self.changes += 1
                        self._note("drop", cycle)
                    window = np.zeros((CARRIERS, FFT_SIZE, 2), dtype=np.int64)
                if window is None or n < 0:
                    continue
                window[:, n, :] = record["samples"][:, s, :]
                if n == FFT_SIZE - 1:
                    tag["last_cycle"] = cycle
                    self.in_progress = None
                    if tag["captured"]:
                        timing = self.schedule.window_end(cycle, tag["reference"])
                        tag["release"] = (timing["fast"][0], timing["slow"][0])
                        tag["done"] = (timing["fast"][1], timing["slow"][1])
                        symbol_packets = self._process_symbol(tag, window)
                        for packet in symbol_packets:
                            self.beats.extend(packet_beats(packet))
                        self.symbols.append((cycle, len(self.beats) - 1, tag["number"]))
                    window = None

        while packets:
            self._apply_packet(packets.pop(0))
        while alignment:
            self._alignment_event(*alignment.pop(0))
        # the testbench holds cpri_rx_sync low after the last word
        if self.aligned:
            self._alignment_event(len(data), False)
        self.stream_cycles = len(data)
        self.history.sort(key=lambda entry: entry[0])
        if self.dump_directory:
            self._dump_loop()
        return self

    def _alignment_event(self, cycle, aligned):
        self.aligned = aligned
        self._note("alignment", cycle)
        if not aligned:
            self._restart(cycle)

    def _stall_guaranteed(self, cycle):
        """True when every stall so far is within the 30 us that the specification says loses nothing."""
        limit = 30 * CPRI_CYCLES_PER_US + 1
        return all(length <= limit for start, length in self.stalls if start < cycle)

    def _cp_lengths(self):
        value = self.registers[0x01]
        return value & 0xFF, (value >> 8) & 0xFF

    def _slot_starts(self):
        first, other = self._cp_lengths() if self.slot_cp is None else self.slot_cp
        return [0] + [j * (1024 + other) + (first - other) for j in range(1, 7)]

    def register_at(self, address, cycle):
        value = None
        for event_cycle, kind, snapshot in self.history:
            if event_cycle > cycle:
                break
            value = snapshot[address]
        return value

    def register_stable(self, address, cycle, length):
        value = self.register_at(address, cycle)
        for event_cycle, kind, snapshot in self.history:
            if cycle - 16 <= event_cycle <= cycle + length and snapshot[address] != value:
                return False
        return True

    # debug output
    def _dump_symbol(self, tag, xi, xq, flags, bins_i, bins_q, shifts, stage_flags, yi, yq, ramp, compressed):
        directory = os.path.join(self.dump_directory, "symbol_%03d" % tag["number"])
        os.makedirs(directory, exist_ok=True)
        with open(os.path.join(directory, "tag.txt"), "w") as handle:
            for key in ("number", "cycle", "last_cycle", "counter", "frame", "subframe", "slot", "symbol", "position",
                        "cp", "reference", "slope", "sequence", "prb_first", "prb_count", "stream_id", "epoch", "alignment",
                        "tau", "frequency", "slip", "applied", "threshold", "shift_counts", "guard_violations"):
                handle.write("%s %s\n" % (key, tag.get(key)))
            handle.write("stage0_flags %s\n" % [int(flag) for flag in flags])
        with open(os.path.join(directory, "capture.hex"), "w") as handle:
            for n in range(FFT_SIZE):
                word = 0
                for carrier in range(CARRIERS):
                    word |= (((int(xi[carrier, n]) & 0xFFFF) << 16) | (int(xq[carrier, n]) & 0xFFFF)) << (32 * carrier)
                handle.write("%064x\n" % word)
        with open(os.path.join(directory, "transform.txt"), "w") as handle:
            for carrier in range(CARRIERS):
                handle.write("carrier %d E %d stage_flags %s\n" % (
                    carrier, shifts[carrier], "".join(str(int(flag)) for flag in stage_flags[carrier])))
                for k in range(FFT_SIZE):
                    handle.write("%d %d %d %d\n" % (carrier, k, bins_i[carrier, k], bins_q[carrier, k]))
        subcarriers = range_subcarriers(tag["prb_first"], tag["prb_count"])
        with open(os.path.join(directory, "corrected.txt"), "w") as handle:
            handle.write("carrier m subcarrier bin p i q\n")
            for carrier in range(CARRIERS):
                for m, j in enumerate(subcarriers):
                    handle.write("%d %d %d %d %d %d %d\n" % (
                        carrier, m, j, j % FFT_SIZE, ramp[m], yi[carrier, m], yq[carrier, m]))
        with open(os.path.join(directory, "compressed.txt"), "w") as handle:
            handle.write("carrier prb prb_shift exponent mantissas\n")
            for carrier, (exponents, mantissas, prb_shifts) in enumerate(compressed):
                for prb in range(len(exponents)):
                    handle.write("%d %d %d %d %s\n" % (carrier, prb, prb_shifts[prb], exponents[prb],
                                                      " ".join(str(v) for v in mantissas[prb])))
        estimator = tag.get("estimator")
        if estimator is not None:
            detail = estimator["detail"]
            with open(os.path.join(directory, "estimator.txt"), "w") as handle:
                handle.write("paired_with %d N %d U %d e %s\n" % (
                    estimator["paired_with"], estimator["numerator"], estimator["count"], estimator["estimate"]))
                handle.write("carrier prb sum_i sum_q angle magnitude used numerator\n")
                for carrier in range(CARRIERS):
                    for prb in range(detail["sum_i"].shape[1]):
                        handle.write("%d %d %d %d %d %d %d %d\n" % (
                            carrier, prb, detail["sum_i"][carrier, prb], detail["sum_q"][carrier, prb],
                            detail["angle_sum"][carrier, prb],
                            abs(detail["sum_i"][carrier, prb]) + abs(detail["sum_q"][carrier, prb]),
                            detail["used"][carrier, prb], detail["numerators"][carrier, prb]))

    def _dump_loop(self):
        os.makedirs(self.dump_directory, exist_ok=True)
        with open(os.path.join(self.dump_directory, "loop.txt"), "w") as handle:
            handle.write("number cycle counter frame subframe slot symbol reference sequence epoch applied "
                         "frequency tau slip captured\n")
            for tag in self.tags:
                handle.write("%d %d %d %d %d %d %d %d %d %d %s %d %d %d %s\n" % (
                    tag["number"], tag["cycle"], tag["counter"], tag["frame"], tag["subframe"], tag["slot"],
                    tag["symbol"], tag["reference"], tag["sequence"], tag["epoch"], tag["applied"],
                    tag["frequency"], tag["tau"], tag["slip"], tag["captured"]))
        with open(os.path.join(self.dump_directory, "registers.txt"), "w") as handle:
            for cycle, kind, snapshot in self.history:
                handle.write("%d %s %s\n" % (cycle, kind, " ".join(
                    "%s=%08x" % (REGISTER_NAMES[address], value) for address, value in sorted(snapshot.items()))))


# CASE FILES
def read_hex(path):
    if not os.path.exists(path):
        return []
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def repeat_hyperframe(words, first, count):
    """Input words with the hyperframe at line `first` played `count` more times after itself."""
    end = first + HYPERFRAME_WORDS
    return words[:end] + words[first:end] * count + words[end:]


def load_case(directory):
    words = read_hex(os.path.join(directory, "cpri.hex"))
    params = read_hex(os.path.join(directory, "params.hex"))
    if len(params) > 14 and params[14] > 0:
        words = repeat_hyperframe(words, params[13], params[14])
    sync = np.array([(word >> 36) & 1 for word in words], dtype=np.int64)
    k_flags = np.array([(word >> 32) & 0xF for word in words], dtype=np.int64)
    data = np.array([word & 0xFFFFFFFF for word in words], dtype=np.int64)
    requests = [(word >> 73, (word >> 72) & 1, (word >> 64) & 0xFF, word & ((1 << 64) - 1))
                for word in read_hex(os.path.join(directory, "requests.hex"))]
    stalls = [(word >> 32, word & 0xFFFFFFFF) for word in read_hex(os.path.join(directory, "stalls.hex"))]
    return sync, k_flags, data, requests, stalls


def compare_case(model, directory):
    problems = []
    expected = read_hex(os.path.join(directory, "expected.hex"))
    produced = [(last << 72) | (keep << 64) | data for last, keep, data in model.beats]
    if expected != produced:
        mismatch = next((i for i, (a, b) in enumerate(zip(expected, produced)) if a != b), min(len(expected), len(produced)))
        problems.append("expected.hex differs from the model at beat %d (%d against %d beats)" % (
            mismatch, len(expected), len(produced)))
    symbols = read_hex(os.path.join(directory, "symbols.hex"))
    if symbols != [(cycle << 32) | beat for cycle, beat, _ in model.symbols]:
        problems.append("symbols.hex differs from the model")
    params = read_hex(os.path.join(directory, "params.hex"))
    final = [model.dropped, model.slips_late, model.slips_early, model.estimates_applied]
    if params[4:8] != final:
        problems.append("params.hex lines 4 to 7 are %s, the model gives %s" % (params[4:8], final))
    for line in read_hex(os.path.join(directory, "checks.hex")):
        cycle, address, value = line >> 64, (line >> 48) & 0xFFFF, line & 0xFFFFFFFF
        if model.register_at(address, cycle) != value:
            problems.append("check of %s at cycle %d expects %08x, the model gives %08x" % (
                REGISTER_NAMES[address], cycle, value, model.register_at(address, cycle)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Bit-accurate model of the uplink converter run on a test case.")
    parser.add_argument("--dump", metavar="NAME", required=True, help="case under tests/cases to run")
    parser.add_argument("--cases", default=None, help="folder of the cases")
    parser.add_argument("--out", default=None, help="folder for the intermediate values")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    cases = arguments.cases or os.path.join(root, "tests", "cases")
    directory = os.path.join(cases, arguments.dump)
    out = arguments.out or os.path.join(root, "build", "model", arguments.dump)
    sync, k_flags, data, requests, stalls = load_case(directory)
    model = UplinkModel(dump_directory=out).run(sync, k_flags, data, requests, stalls)
    problems = compare_case(model, directory)
    print("%s: %d symbol starts, %d produced, %d beats, intermediate values in %s" % (
        arguments.dump, len(model.tags), len(model.symbols), len(model.beats), out))
    for problem in problems:
        print("MISMATCH " + problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
