import numpy as np

import uplink_model as model

SUBCARRIERS = np.arange(-300, 300)
SLOT_STARTS = [0, 1104, 2200, 3296, 4392, 5488, 6584]


def symbol_index(time):
    """Radio symbol (absolute count since BFN 0) that holds network time `time`, in samples."""
    slot = np.floor_divide(time, model.SAMPLES_PER_SLOT)
    offset = time - slot * model.SAMPLES_PER_SLOT
    symbol = np.searchsorted(np.array(SLOT_STARTS), offset, side="right") - 1
    return (slot * 7 + symbol).astype(np.int64)


def symbol_useful_start(index):
    slot, symbol = divmod(int(index), 7)
    cp = 80 if symbol == 0 else 72
    return slot * model.SAMPLES_PER_SLOT + SLOT_STARTS[symbol] + cp


def symbol_position(index):
    """Reference position (7 slot + symbol, 0 to 13) of a radio symbol."""
    slot, symbol = divmod(int(index), 7)
    return 7 * (slot % 2) + symbol


class Ue:
    def __init__(self, prbs, amplitude, modulation, delay, rng):
        self.prbs = list(prbs)
        self.amplitude = amplitude
        self.modulation = modulation
        self.delay = delay
        self.phases = rng.uniform(0, 1, model.CARRIERS)
        self.gains = rng.uniform(0.7, 1.0, model.CARRIERS)
        self.root = int(rng.integers(1, 600))

    def subcarrier_indices(self):
        return np.concatenate([np.arange(12 * prb, 12 * prb + 12) for prb in self.prbs])

    def channel(self, carrier, indices):
        subcarrier = SUBCARRIERS[indices]
        phase = self.phases[carrier] - (subcarrier + 0.5) * self.delay / model.FFT_SIZE
        return self.amplitude * self.gains[carrier] * np.exp(2j * np.pi * phase)


def qam(count, modulation, rng):
    levels = {"qpsk": 2, "16qam": 4, "64qam": 8}[modulation]
    points = 2 * np.arange(levels) - (levels - 1)
    values = rng.choice(points, count) + 1j * rng.choice(points, count)
    return values / np.sqrt(np.mean(np.abs(points) ** 2) * 2)


class RadioSignal:
    """Uplink seen by the radio: UEs in SC-FDMA on PRBs, sampled with a drifting timing offset."""

    def __init__(self, seed, ues, noise, drift, reference_positions, slopes, prb_schedule, overrides=None):
        self.rng = np.random.default_rng(seed)
        self.ues = [Ue(rng=self.rng, **ue) for ue in ues]
        self.noise = np.broadcast_to(np.asarray(noise, dtype=float), (model.CARRIERS,))
        self.drift = sorted(drift)
        self.reference_positions = set(reference_positions)
        self.slopes = slopes
        self.prb_schedule = sorted(prb_schedule)
        self.overrides = overrides or {}
        self.content = {}
        self.sequence_ramp = {}

    def delta(self, instant):
        points = np.array([point for point, _ in self.drift], dtype=float)
        values = np.array([value for _, value in self.drift], dtype=float)
        return np.interp(instant, points, values)

    def prb_range(self, index):
        current = self.prb_schedule[0][1:]
        for first_symbol, first, count in self.prb_schedule:
            if index >= first_symbol:
                current = (first, count)
        return current

    def is_reference(self, index):
        return symbol_position(index) in self.reference_positions

    def _ramp(self, index):
        """Sequence phase slope of a reference symbol, accumulated from the configured slopes."""
        if index in self.sequence_ramp:
            return self.sequence_ramp[index]
        previous = [i for i in self.sequence_ramp if i < index]
        value = 0
        if previous:
            last = max(previous)
            value = self.sequence_ramp[last]
            for between in range(last + 1, index + 1):
                if self.is_reference(between):
                    value = (value + self.slopes[symbol_position(between)]) % 65536
        self.sequence_ramp[index] = value
        return value

    def _symbol_content(self, index):
        if index in self.content:
            return self.content[index]
        content = np.zeros((model.CARRIERS, len(SUBCARRIERS)), dtype=complex)
        reference = self.is_reference(index)
        first, count = self.prb_range(index)
        ramp = self._ramp(index) if reference else 0
        for ue in self.ues:
            indices = ue.subcarrier_indices()
            if reference:
                m = indices - 12 * first
                base = np.exp(1j * np.pi * ue.root * indices * (indices + 1) / 599)
                values = base * np.exp(2j * np.pi * ramp * m / 65536)
            else:
                symbols = qam(len(indices), ue.modulation, self.rng)
                values = np.fft.fft(symbols) / np.sqrt(len(indices))
            for carrier in range(model.CARRIERS):
                content[carrier, indices] += values * ue.channel(carrier, indices)
        for carrier, spec in self.overrides.get(index, {}).items():
            kind = spec[0]
            if kind == "tones":
                content[carrier] = 0
                for subcarrier, amplitude, phase in spec[1]:
                    content[carrier, subcarrier + 300] = amplitude * np.exp(2j * np.pi * phase)
            elif kind == "scale":
                content[carrier] *= spec[1]
        self.content[index] = content
        return content

    def samples(self, first_instant, count):
        """15-bit I and Q of `count` instants from global instant `first_instant`, shape (count, carriers, 2)."""
        instants = first_instant + np.arange(count)
        time = instants + self.delta(instants)
        symbols = symbol_index(time)
        values = np.zeros((count, model.CARRIERS), dtype=complex)
        for index in np.unique(symbols):
            select = symbols == index
            local = time[select] - symbol_useful_start(index)
            basis = np.exp(2j * np.pi * np.outer(local, SUBCARRIERS + 0.5) / model.FFT_SIZE)
            values[select] = basis @ self._symbol_content(int(index)).T
        noise = self.rng.normal(size=(count, model.CARRIERS, 2)) * self.noise[None, :, None]
        result = np.stack([values.real, values.imag], axis=2) + noise
        return np.clip(np.round(result), -16384, 16383).astype(np.int64)


class CpriStream:
    """CPRI option 5 words of a radio stream, with byte-lane offsets, sync gaps and missing K28.5 bytes."""

    def __init__(self, signal, first_hyperframe, lead_words, lane, seed):
        self.signal = signal
        self.rng = np.random.default_rng(seed + 1)
        self.first_hyperframe = first_hyperframe
        self.first_byte = first_hyperframe * model.BASIC_FRAMES_PER_HYPERFRAME * model.BYTES_PER_BASIC_FRAME \
            - 4 * lead_words
        self.idle = 8
        self.lanes = [(0, lane)]
        self.gaps = []
        self.missing_k28_5 = set()
        self.frames = {}
        self.seed = seed
        self.followers = []

    def follow(self, cycle, hyperframe):
        """A new stream of the same radio that takes over the input at `cycle`, starting with K28.5 in lane 0."""
        stream = CpriStream(self.signal, hyperframe, 0, 0, self.seed + 2 + len(self.followers))
        stream.idle = cycle
        self.followers.append(stream)
        return stream

    def source_at(self, cycle):
        source = self
        for stream in self.followers:
            if cycle >= stream.idle:
                source = stream
        return source

    def lane_at(self, cycle):
        lane = self.lanes[0][1]
        for start, value in self.lanes:
            if cycle >= start:
                lane = value
        return lane

    def _basic_frame(self, global_frame):
        if global_frame not in self.frames:
            hyperframe = global_frame // model.BASIC_FRAMES_PER_HYPERFRAME
            x = global_frame % model.BASIC_FRAMES_PER_HYPERFRAME
            hfn = hyperframe % model.HYPERFRAMES_PER_FRAME
            bfn = (hyperframe // model.HYPERFRAMES_PER_FRAME) % 4096
            samples = self.signal.samples(4 * global_frame, 4).transpose(1, 0, 2)
            filler = self.rng.integers(0, 256, 8)
            data, k_flags = model.basic_frame_bytes(hfn, x, bfn, samples, filler)
            if x == 0 and hyperframe in self.missing_k28_5:
                k_flags[0] = 0
            self.frames[global_frame] = (data, k_flags)
        return self.frames[global_frame]

    def radio_byte(self, index):
        frame, offset = divmod(index, model.BYTES_PER_BASIC_FRAME)
        data, k_flags = self._basic_frame(frame)
        return int(data[offset]), int(k_flags[offset])

    def byte_cycle(self, index, lane=None):
        """Input cycle that carries global radio byte `index` (before any lane change)."""
        lane = self.lanes[0][1] if lane is None else lane
        return self.idle + (index - self.first_byte + lane) // 4

    def instant_cycle(self, instant, lane=None):
        frame, s = divmod(instant, 4)
        return self.byte_cycle(frame * model.BYTES_PER_BASIC_FRAME + model.instant_bit_byte(s), lane)

    def words(self, cycles):
        sync = np.zeros(cycles, dtype=np.int64)
        k_flags = np.zeros(cycles, dtype=np.int64)
        data = np.zeros(cycles, dtype=np.int64)
        for cycle in range(self.idle, cycles):
            if any(start <= cycle < end for start, end in self.gaps):
                continue
            sync[cycle] = 1
            source = self.source_at(cycle)
            lane = source.lane_at(cycle)
            word = 0
            k_word = 0
            for position in range(4):
                index = source.first_byte + 4 * (cycle - source.idle) + position - lane
                if index < source.first_byte:
                    value, k_flag = int(source.rng.integers(0, 256)), 0
                else:
                    value, k_flag = source.radio_byte(index)
                word |= value << (8 * position)
                k_word |= k_flag << position
            data[cycle] = word
            k_flags[cycle] = k_word
        return sync, k_flags, data
