import argparse
import math
import sys

import numpy as np

from model.channel import (
    CHANNEL_SYMBOLS,
    SLOTS_PER_SYMBOL,
    TAG_UNITS_PER_CYCLE,
    TAG_WRAP,
    PhotonChannel,
    bin_tags,
    channel_codewords,
    deinterleave_codewords,
    marker,
    split_channel,
    symbol_flags,
    unwrap_tags,
)
from model.codec import USER_BITS, crc32, encode
from model.gen_cases import user_blocks

ITERATIONS = 6
SLOT_WEIGHT = 24
GOOD = dict(p_signal=0.9, p_background=0.0005)
WEAK = dict(p_signal=0.4, p_background=0.0005)

# start close to the tag wrap, so every run crosses it
START = TAG_WRAP - 20_000_000.5


class Chain:

    def __init__(self):
        self.failures = []

    def expect(self, name, passed, detail=""):
        print("%-4s %s%s" % ("ok" if passed else "FAIL", name, (": " + detail) if detail else ""))
        if not passed:
            self.failures.append(name)


def received_flags(chain, name, channel, stream):
    detections = channel.detect(stream)
    slot_count = len(stream) * SLOTS_PER_SYMBOL
    timing = channel.timing

    # port rules: time order and at most two tags a cycle
    times = unwrap_tags(detections.tags, timing)
    chain.expect(name + " tags unwrap", np.array_equal(times, detections.times))
    chain.expect(name + " tags in time order", bool(np.all(np.diff(times) > 0)))
    _, per_cycle = np.unique(times // TAG_UNITS_PER_CYCLE, return_counts=True)
    chain.expect(name + " tags a cycle", int(per_cycle.max()) <= 2, "at most %d" % per_cycle.max())

    # ideal binning against the detections
    flags = bin_tags(detections.tags, timing, slot_count)
    truth = np.zeros(slot_count, dtype=bool)
    truth[detections.slots] = True
    chain.expect(name + " binning", np.array_equal(flags, truth), "%d tags" % len(detections.tags))
    return detections, flags


def check_statistics(chain, name, channel, detections, stream, counted=None):
    p_signal, p_background = channel.detection_probabilities()
    if counted is None:
        counted = np.ones(len(detections.signal_detected), dtype=bool)
    pulses = int(counted.sum())
    hits = int(detections.signal_detected[counted].sum())
    sigma = math.sqrt(pulses * p_signal * (1 - p_signal)) or 1.0
    chain.expect(name + " signal detections", abs(hits - pulses * p_signal) < 5 * sigma,
                 "%d of %d pulses" % (hits, pulses))

    # guard slots carry background alone
    guard = np.zeros(len(stream) * SLOTS_PER_SYMBOL, dtype=bool)
    guard[detections.slots] = True
    guard = guard.reshape(-1, SLOTS_PER_SYMBOL)[:, 16:]
    sigma = math.sqrt(guard.size * p_background * (1 - p_background)) or 1.0
    chain.expect(name + " background detections", abs(int(guard.sum()) - guard.size * p_background) < 5 * sigma,
                 "%d in %d guard slots" % (guard.sum(), guard.size))


def deinterleaved(flags):
    markers, payloads = split_channel(list(symbol_flags(flags)))
    return markers, deinterleave_codewords(payloads)


def check_symbols(chain, codewords, stream):
    channel = PhotonChannel(p_signal=1.0, p_background=0.0, offset_ppm=250.0, start=START, seed=11)
    _, flags = received_flags(chain, "noiseless", channel, stream)

    markers, received = deinterleaved(flags)
    expected = [[1 << value for value in marker(index)] for index in range(len(markers))]
    chain.expect("noiseless markers", markers == expected)

    chain.expect("noiseless codewords complete", len(received) == len(codewords) - 3,
                 "%d of %d" % (len(received), len(codewords)))
    for index, flags_in in enumerate(received):
        sent = [1 << int(value) for value in codewords[index]]
        chain.expect("noiseless codeword %d symbols" % index, flags_in == sent)


def check_fade(chain, stream):
    first = 30_000
    length = 40_000
    channel = PhotonChannel(mean_signal=3.0, mean_background=0.002, fades=((first, length),), start=START, seed=13)
    detections, _ = received_flags(chain, "fade", channel, stream)

    inside = (detections.signal_slots >= first) & (detections.signal_slots < first + length)
    chain.expect("fade signal inside", not detections.signal_detected[inside].any(),
                 "%d pulses" % inside.sum())
    check_statistics(chain, "fade", channel, detections, stream, ~inside)


def crc_passes(bits):
    return list(crc32(bits[:USER_BITS])) == [int(bit) for bit in bits[USER_BITS:USER_BITS + 32]]


def check_decoding(chain, name, parameters, users, stream, seed, expect_frames):
    channel = PhotonChannel(offset_ppm=-120.0, start=START, seed=seed, **parameters)
    detections, flags = received_flags(chain, name, channel, stream)
    check_statistics(chain, name, channel, detections, stream)

    try:
        from model.decoder import decode
    except ImportError as error:
        chain.expect(name + " decoder", False, "cannot run: %s" % error)
        return

    _, received = deinterleaved(flags)
    good_frames = 0
    for index, symbol_flags_in in enumerate(received):
        decisions, _ = decode(symbol_flags_in, slot_weight=SLOT_WEIGHT, iterations=ITERATIONS)
        bits = [int(bit) for bit in decisions]
        crc_ok = crc_passes(bits)
        data_ok = bits[:USER_BITS] == users[index]
        good_frames += crc_ok and data_ok
        print("     %s codeword %d: crc %s, user bits %s" % (
            name, index, "pass" if crc_ok else "fail", "equal" if data_ok else "differ"))

    detail = "%d of %d correct" % (good_frames, len(received))
    if expect_frames:
        chain.expect(name + " frames", good_frames == len(received), detail)
    else:
        chain.expect(name + " frames lost", good_frames == 0, detail)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.run_chain")
    parser.add_argument("--codewords", type=int, default=6, help="channel codewords sent (default 6)")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--symbols-only", action="store_true", help="stop at the deinterleaved symbols")
    arguments = parser.parse_args()
    if arguments.codewords < 4:
        parser.error("at least 4 channel codewords are needed to complete one codeword")

    users = user_blocks(arguments.seed, arguments.codewords)
    codewords = [encode(bits) for bits in users]
    stream = [symbol for sent in channel_codewords(codewords) for symbol in sent]
    chain = Chain()
    chain.expect("channel stream length", len(stream) == arguments.codewords * CHANNEL_SYMBOLS)

    check_symbols(chain, codewords, stream)
    check_fade(chain, stream)
    if not arguments.symbols_only:
        check_decoding(chain, "good", GOOD, users, stream, arguments.seed + 1, True)
        check_decoding(chain, "weak", WEAK, users, stream, arguments.seed + 2, False)

    if chain.failures:
        print("FAIL: %d checks failed" % len(chain.failures))
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
