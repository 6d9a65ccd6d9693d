import math
from collections import deque
from dataclasses import dataclass

import numpy as np

from model.codec import SYMBOLS

MARKER = (11, 12, 12, 6, 9, 15, 9, 13, 13, 14, 4, 7, 2, 6, 0, 14, 3, 14, 6, 3, 5, 5, 8, 6)
MARKER_SYMBOLS = len(MARKER)
CHANNEL_SYMBOLS = MARKER_SYMBOLS + SYMBOLS

BRANCHES = 8
BRANCH_STEP = 144
DELAY = (BRANCHES - 1) * BRANCHES * BRANCH_STEP

SLOTS_PER_SYMBOL = 20
DATA_SLOTS = 16
TAG_UNITS_PER_CYCLE = 8192
TAG_WRAP = 1 << 32
FULL_RATE_CYCLES = 60000
FULL_RATE_SLOT_WIDTH = FULL_RATE_CYCLES * TAG_UNITS_PER_CYCLE / (CHANNEL_SYMBOLS * SLOTS_PER_SYMBOL)


def marker(index):
    if index % 2:
        return [(value + 8) % 16 for value in MARKER]
    return list(MARKER)


class BranchDelay:

    def __init__(self, lengths, fill):
        self.branches = [deque([fill] * length) for length in lengths]
        self.position = 0

    def push(self, items):
        out = []
        for item in items:
            branch = self.branches[self.position % BRANCHES]
            branch.append(item)
            out.append(branch.popleft())
            self.position += 1
        return out


def channel_interleaver():
    return BranchDelay([branch * BRANCH_STEP for branch in range(BRANCHES)], 0)


def channel_deinterleaver(fill=0):
    return BranchDelay([(BRANCHES - 1 - branch) * BRANCH_STEP for branch in range(BRANCHES)], fill)


def channel_codewords(codewords, interleaver=None, first_index=0):
    if interleaver is None:
        interleaver = channel_interleaver()
    sent = []
    for offset, symbols in enumerate(codewords):
        index = first_index + offset

        # the marker's form must agree with the branch phase
        if interleaver.position % BRANCHES != (SYMBOLS * index) % BRANCHES:
            raise ValueError("codeword %d does not start on its branch" % index)

        sent.append(marker(index) + interleaver.push([int(symbol) for symbol in symbols]))
    return sent


def split_channel(items):
    if len(items) % CHANNEL_SYMBOLS:
        raise ValueError("not a whole number of channel codewords")
    markers = []
    payloads = []
    for start in range(0, len(items), CHANNEL_SYMBOLS):
        markers.append(list(items[start:start + MARKER_SYMBOLS]))
        payloads.append(list(items[start + MARKER_SYMBOLS:start + CHANNEL_SYMBOLS]))
    return markers, payloads


def deinterleave_codewords(payloads, fill=0):
    deinterleaver = channel_deinterleaver(fill)
    out = []
    for payload in payloads:
        out.extend(deinterleaver.push(payload))

    # codeword k leaves the deinterleaver DELAY positions after it entered the interleaver
    codewords = []
    start = DELAY
    while start + SYMBOLS <= len(out):
        codewords.append(out[start:start + SYMBOLS])
        start += SYMBOLS
    return codewords


@dataclass
class SlotTiming:
    start: float
    width: float

    def slot_start(self, slot):
        return self.start + slot * self.width


@dataclass
class Detections:
    tags: np.ndarray
    times: np.ndarray
    slots: np.ndarray
    signal_slots: np.ndarray
    signal_detected: np.ndarray


@dataclass
class PhotonChannel:
    slot_width: float = FULL_RATE_SLOT_WIDTH
    p_signal: float = None
    mean_signal: float = None
    p_background: float = None
    mean_background: float = None
    offset_ppm: float = 0.0
    dead_time: float = 1.0
    jitter: float = 0.05
    fades: tuple = ()
    start: float = 0.0
    seed: int = 1

    @property
    def timing(self):
        return SlotTiming(self.start, self.slot_width / (1.0 + self.offset_ppm * 1e-6))

    def detection_probabilities(self):
        if self.p_signal is not None and self.mean_signal is not None:
            raise ValueError("give p_signal or mean_signal, not both")
        if self.p_background is not None and self.mean_background is not None:
            raise ValueError("give p_background or mean_background, not both")
        signal = 1.0 if self.p_signal is None else self.p_signal
        if self.mean_signal is not None:
            signal = -math.expm1(-self.mean_signal)
        background = 0.0 if self.p_background is None else self.p_background
        if self.mean_background is not None:
            background = -math.expm1(-self.mean_background)
        return signal, background

    def detect(self, symbols):
        if self.dead_time < 1.0:
            raise ValueError("dead time must be at least one slot")
        p_signal, p_background = self.detection_probabilities()
        rng = np.random.default_rng(self.seed)
        timing = self.timing
        symbols = np.asarray(symbols, dtype=np.int64)
        slot_count = len(symbols) * SLOTS_PER_SYMBOL

        # signal pulses, centred in their slot
        signal_slots = np.arange(len(symbols), dtype=np.int64) * SLOTS_PER_SYMBOL + symbols
        signal = rng.random(len(symbols)) < p_signal
        for first, length in self.fades:
            signal &= (signal_slots < first) | (signal_slots >= first + length)
        signal_phase = 0.5 + self.jitter * rng.standard_normal(len(symbols))
        signal_phase = np.clip(signal_phase, 0.0, np.nextafter(1.0, 0.0))

        # background, uniform in every slot
        background = rng.random(slot_count) < p_background
        background_phase = rng.random(slot_count)

        # first arrival in each slot
        phase = np.full(slot_count, np.inf)
        phase[background] = background_phase[background]
        pulsed = signal_slots[signal]
        phase[pulsed] = np.minimum(phase[pulsed], signal_phase[signal])
        slots = np.flatnonzero(np.isfinite(phase))

        # round down, but keep the tag inside its slot
        starts = timing.slot_start(slots)
        times = np.floor(starts + phase[slots] * timing.width)
        times = np.clip(times, np.ceil(starts), np.ceil(timing.slot_start(slots + 1)) - 1).astype(np.int64)

        # dead time
        dead = self.dead_time * timing.width
        keep = np.zeros(len(times), dtype=bool)
        ready = -math.inf
        for position, time in enumerate(times.tolist()):
            if time >= ready:
                keep[position] = True
                ready = time + dead
        times = times[keep]
        slots = slots[keep]

        detected = np.zeros(slot_count, dtype=bool)
        detected[slots] = True
        return Detections(
            tags=times % TAG_WRAP,
            times=times,
            slots=slots,
            signal_slots=signal_slots,
            signal_detected=detected[signal_slots] & signal,
        )


def unwrap_tags(tags, timing):
    tags = np.asarray(tags, dtype=np.int64) % TAG_WRAP
    if len(tags) == 0:
        return tags
    earliest = math.ceil(timing.start)
    first = int(tags[0]) + TAG_WRAP * -((int(tags[0]) - earliest) // TAG_WRAP)
    steps = np.diff(tags) % TAG_WRAP
    return first + np.concatenate(([0], np.cumsum(steps)))


def bin_tags(tags, timing, slot_count):
    times = unwrap_tags(tags, timing)
    slots = np.floor((times - timing.start) / timing.width).astype(np.int64)

    # settle rounding at the slot edges with the same edges the channel used
    slots -= times < timing.slot_start(slots)
    slots += times >= timing.slot_start(slots + 1)

    flags = np.zeros(slot_count, dtype=bool)
    inside = (slots >= 0) & (slots < slot_count)
    flags[slots[inside]] = True
    return flags


def symbol_flags(slot_flags):
    slots = np.asarray(slot_flags, dtype=np.int64).reshape(-1, SLOTS_PER_SYMBOL)[:, :DATA_SLOTS]
    return (slots << np.arange(DATA_SLOTS, dtype=np.int64)).sum(axis=1)
