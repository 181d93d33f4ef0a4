"""Stimulus and expected outputs for the transform path and normalizer unit testbenches."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", ".."))

from model.frc_arith import fft32_positions, bitrev5, normalize, pack_bin, wrap16  # noqa: E402

FFT_LATENCY = 45
NORMALIZER_LATENCY = 8
TAG_MASK = 0xFF

# scale masks of the four passes
PASS_MASKS = [0b00000, 0b11111, 0b00001, 0b11111]


class Schedule:
    """Cycle list for one unit: every cycle drives rst, en and a sample or None."""

    def __init__(self, rng, garbage):
        self.rng = rng
        self.garbage = garbage
        self.stall_rate = 0.0
        self.cycles = []
        self.en_index = 0

    def step(self, sample):
        """Drive one enabled cycle after random stalls and return its enable index."""
        while self.rng.random() < self.stall_rate:
            self.cycles.append((0, 0, self.garbage()))
        self.cycles.append((0, 1, sample))
        self.en_index += 1
        return self.en_index - 1

    def reset(self, cycles):
        for _ in range(cycles):
            self.cycles.append((1, self.rng.randint(0, 1), self.garbage()))


def complex_tone(k, amplitude, phase):
    return [(round(amplitude * math.cos(2 * math.pi * k * n / 32 + phase)),
             round(amplitude * math.sin(2 * math.pi * k * n / 32 + phase))) for n in range(32)]


def fft_frames(rng):
    """Frames as (samples, inverse, scale mask)."""
    frames = []

    # directed inputs at every pass mask, both directions
    directed = [
        [(0, 0)] * 32,
        [(511, 0)] * 32,
        [(-512, 0)] * 32,
        [(32767, 32767)] * 32,
        [(-32768, -32768)] * 32,
        [(32767, -32768)] * 32,
        [(32767, -32768) if n % 2 else (-32768, 32767) for n in range(32)],
        [((-1) ** n * 511, 0) for n in range(32)],
        [(16384 if n % 2 else -16384, -16384 if n % 4 < 2 else 16384) for n in range(32)],
    ]
    for position in range(32):
        directed.append([(32767 if n == position else 0, -32768 if n == position else 0)
                         for n in range(32)])
        directed.append([(511 if n == position else -512, 0) for n in range(32)])
    for k in range(32):
        directed.append(complex_tone(k, 16000, rng.uniform(0, 2 * math.pi)))
        directed.append(complex_tone(k, 32767, 0.0))
    for samples in directed:
        for inverse in (0, 1):
            for mask in sorted(set(PASS_MASKS)):
                frames.append((samples, inverse, mask))

    # random luma rows of the forward row pass
    for _ in range(200):
        frames.append(([(rng.randint(-512, 511), 0) for _ in range(32)], 0, 0b00000))

    # forward column pass on bounded row bins
    for _ in range(200):
        frames.append(([(rng.randint(-16384, 16384), rng.randint(-16384, 16384))
                        for _ in range(32)], 0, 0b11111))

    # inverse column pass on 12-bit cross-power values
    for _ in range(200):
        frames.append(([(rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                        for _ in range(32)], 1, 0b00001))

    # inverse row pass on a conjugate-symmetric row
    for _ in range(200):
        half = [(rng.randint(-18100, 18100), rng.randint(-18100, 18100)) for _ in range(17)]
        row = half + [(half[32 - k][0], wrap16(-half[32 - k][1])) for k in range(17, 32)]
        frames.append((row, 1, 0b11111))

    # full-range values at every mask, wrapping included
    for mask in range(32):
        for inverse in (0, 1):
            for _ in range(12):
                frames.append(([(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
                                for _ in range(32)], inverse, mask))

    rng.shuffle(frames)
    return frames


def build_fft(rng):
    """Return the stimulus words and the expected output words of the path testbench."""
    frames = fft_frames(rng)
    expected = []
    stimulus_cycles = []

    # segments: back-to-back at full rate, random stalls and gaps, resets inside traffic
    segments = [
        (frames[0:400], 0.0, 0.0, False),
        (frames[400:900], 0.3, 0.2, False),
        (frames[900:1300], 0.05, 0.5, True),
        (frames[1300:], 0.6, 0.1, False),
    ]

    def garbage():
        return (rng.randint(0, 1), rng.randint(0, 1), rng.randint(0, 31), rng.randint(0, TAG_MASK),
                rng.randint(0, 65535), rng.randint(0, 65535))

    schedule = Schedule(rng, garbage)
    pending = []

    def drop_after_reset():
        cut = schedule.en_index
        pending[:] = [entry for entry in pending if entry[0] < cut]

    for frame_list, stall_rate, gap_rate, with_reset in segments:
        schedule.stall_rate = stall_rate
        for number, (samples, inverse, mask) in enumerate(frame_list):
            while rng.random() < gap_rate:
                schedule.step((0,) + garbage()[1:])
            tag = rng.randint(0, TAG_MASK)
            outputs = fft32_positions(samples, inverse, mask)
            cut_at = rng.randint(1, 31) if with_reset and number % 37 == 36 else None
            start = None
            for n, (re, im) in enumerate(samples):
                if cut_at is not None and n == cut_at:
                    break
                # the tag and direction are read with the first sample only
                sample_tag = tag if n == 0 else rng.randint(0, TAG_MASK)
                sample_inverse = inverse if n == 0 else rng.randint(0, 1)
                sample_mask = mask if n == 0 else rng.randint(0, 31)
                index = schedule.step((1, sample_inverse, sample_mask, sample_tag,
                                       re & 0xFFFF, im & 0xFFFF))
                if n == 0:
                    start = index
            if cut_at is not None:
                # frames still in flight lose the outputs not yet taken
                schedule.reset(rng.randint(1, 3))
                drop_after_reset()
                continue
            for p, (re, im) in enumerate(outputs):
                pending.append((start + FFT_LATENCY + p, bitrev5(p), tag, re, im))
            if with_reset and number % 53 == 52:
                for _ in range(rng.randint(0, 60)):
                    schedule.step(None)
                schedule.reset(rng.randint(1, 3))
                drop_after_reset()

    for _ in range(FFT_LATENCY + 40):
        schedule.step(None)

    for rst, en, sample in schedule.cycles:
        if sample is None:
            valid, inverse, mask, tag, re, im = 0, 0, 0, 0, 0, 0
        else:
            valid, inverse, mask, tag, re, im = sample
        word = (rst << 63) | (en << 62) | (valid << 61) | (inverse << 60) | (mask << 55)
        word |= (tag << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        stimulus_cycles.append(word)

    for when, index, tag, re, im in pending:
        word = (when << 48) | (index << 40) | (tag << 32) | ((im & 0xFFFF) << 16) | (re & 0xFFFF)
        expected.append(word)

    return stimulus_cycles, expected, len(frames)


def normalizer_pairs(rng):
    """Bin pairs (a, b) covering zeros, extremes and every exponent."""
    pairs = []
    extremes = [-2048, -2047, -1, 0, 1, 2047]
    for are in extremes:
        for aim in extremes:
            for bre in extremes:
                for bim in extremes:
                    pairs.append(((are, aim), (bre, bim)))

    # every exponent e, and mantissas at both ends of the table
    for bits in range(0, 12):
        for value in (1 << bits, (1 << bits) + 1, (2 << bits) - 1):
            value = min(value, 2047)
            for other in (1, 3, 5, 2047, -2047, min(1 << bits, 2047)):
                pairs.append(((value, 0), (other, 0)))
                pairs.append(((value, -value), (0, other)))
                pairs.append(((-value, value), (other, -other)))

    # a bin against itself
    for _ in range(500):
        a = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        pairs.append((a, a))

    # small values, where the rounding shift is short
    for _ in range(2000):
        pairs.append(((rng.randint(-4, 4), rng.randint(-4, 4)),
                      (rng.randint(-4, 4), rng.randint(-4, 4))))

    for _ in range(50000):
        scale_a = rng.choice([3, 15, 127, 2047])
        scale_b = rng.choice([3, 15, 127, 2047])
        pairs.append(((rng.randint(-scale_a - 1, scale_a), rng.randint(-scale_a - 1, scale_a)),
                      (rng.randint(-scale_b - 1, scale_b), rng.randint(-scale_b - 1, scale_b))))

    for a, b in pairs:
        assert all(-2048 <= part <= 2047 for part in a + b), (a, b)
    rng.shuffle(pairs)
    return pairs


def exponent_of(a, b):
    pr = a[0] * b[0] + a[1] * b[1]
    pi = a[1] * b[0] - a[0] * b[1]
    mx = max(abs(pr), abs(pi))
    mn = min(abs(pr), abs(pi))
    return (mx + (mn >> 2) + (mn >> 3)).bit_length()


def build_normalizer(rng):
    pairs = normalizer_pairs(rng)
    if len(pairs) % 2:
        pairs.append(pairs[0])
    exponents = sorted({exponent_of(a, b) for a, b in pairs})

    def garbage():
        return (rng.randint(0, 1), [rng.randint(0, (1 << 24) - 1) for _ in range(4)],
                rng.randint(0, TAG_MASK))

    schedule = Schedule(rng, garbage)
    pending = []
    quarter = len(pairs) // 8
    stall_rates = [0.0, 0.3, 0.7, 0.1]
    for number in range(0, len(pairs), 2):
        schedule.stall_rate = stall_rates[min(3, number // (2 * quarter))]
        if rng.random() < 0.1:
            schedule.step((0,) + garbage()[1:])
        (a0, b0), (a1, b1) = pairs[number], pairs[number + 1]
        tag = rng.randint(0, TAG_MASK)
        words = [pack_bin(a0), pack_bin(b0), pack_bin(a1), pack_bin(b1)]
        index = schedule.step((1, words, tag))
        pending.append((index + NORMALIZER_LATENCY, pack_bin(normalize(a0, b0)),
                        pack_bin(normalize(a1, b1)), tag))
        if number % 2000 == 1998:
            schedule.reset(rng.randint(1, 3))
            cut = schedule.en_index
            pending = [entry for entry in pending if entry[0] < cut]

    for _ in range(NORMALIZER_LATENCY + 20):
        schedule.step(None)

    stimulus = []
    for rst, en, sample in schedule.cycles:
        if sample is None:
            valid, words, tag = 0, [0, 0, 0, 0], 0
        else:
            valid, words, tag = sample
        word = (rst << 111) | (en << 110) | (valid << 109) | (tag << 96)
        for lane, value in enumerate(words):
            word |= value << (24 * lane)
        stimulus.append(word)

    expected = [(when << 56) | (tag << 48) | (p1 << 24) | p0 for when, p0, p1, tag in pending]
    return stimulus, expected, exponents


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the vector files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    rng = random.Random(args.seed)
    stimulus, expected, frames = build_fft(rng)
    write_words(os.path.join(args.out, "fft_stimulus.hex"), stimulus, 16)
    write_words(os.path.join(args.out, "fft_expected.hex"), expected, 18)
    with open(os.path.join(args.out, "fft_counts.txt"), "w") as handle:
        handle.write(f"{len(stimulus)} {len(expected)}\n")
    print(f"path: {frames} frames, {len(stimulus)} cycles, {len(expected)} outputs")

    stimulus, expected, exponents = build_normalizer(rng)
    write_words(os.path.join(args.out, "normalizer_stimulus.hex"), stimulus, 28)
    write_words(os.path.join(args.out, "normalizer_expected.hex"), expected, 20)
    with open(os.path.join(args.out, "normalizer_counts.txt"), "w") as handle:
        handle.write(f"{len(stimulus)} {len(expected)}\n")
    print(f"normalizer: {len(stimulus)} cycles, {len(expected)} outputs, "
          f"exponents {exponents[0]}..{exponents[-1]} ({len(exponents)} values)")


if __name__ == "__main__":
    main()
