"""Self-test of the fixed-point arithmetic against floating point and exact cases."""

import cmath
import random
import sys

from model.frc_arith import (bitrev5, fft32, fft32_positions, normalize, reduce12,
                             twiddle, twiddle_coefficients, wrap16)


def float_dft(samples, inverse, scale_mask):
    sign = 1 if inverse else -1
    scale = 2.0 ** -bin(scale_mask).count("1")
    result = []
    for k in range(32):
        total = 0j
        for n, (re, im) in enumerate(samples):
            total += complex(re, im) * cmath.exp(sign * 2j * cmath.pi * n * k / 32)
        result.append(total * scale)
    return result


def dft_tolerance(scale_mask):
    # Rounding of every twiddle product grows by up to a factor of two in each unscaled stage.
    unscaled = 5 - bin(scale_mask).count("1")
    return 3 + 2 * unscaled


class Checker:

    def __init__(self):
        self.failures = 0
        self.checks = 0

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures += 1
            if self.failures <= 20:
                print("FAIL", message)


def check_bitrev(checker):
    checker.expect([bitrev5(p) for p in range(4)] == [0, 16, 8, 24], "bitrev5 first values")
    checker.expect(sorted(bitrev5(p) for p in range(32)) == list(range(32)), "bitrev5 permutation")
    checker.expect(all(bitrev5(bitrev5(p)) == p for p in range(32)), "bitrev5 involution")


def check_trivial_twiddles(checker, rng):
    for inverse in (False, True):
        for h in (2, 4, 8, 16):
            checker.expect(twiddle_coefficients(0, h, inverse) == (16384, 0), "twiddle n=0")
            c, d = twiddle_coefficients(h // 2, h, inverse)
            checker.expect((c, d) == (0, 16384 if inverse else -16384), "twiddle n=h/2")
        for _ in range(200):
            a = rng.randint(-32768, 32767)
            b = rng.randint(-32768, 32767)
            h = rng.choice((2, 4, 8, 16))
            checker.expect(twiddle((a, b), 0, h, inverse) == (a, b), "twiddle by one")
            quarter = (wrap16(-b), a) if inverse else (b, wrap16(-a))
            checker.expect(twiddle((a, b), h // 2, h, inverse) == quarter, "twiddle by -j or +j")


def check_exact_transforms(checker, rng):
    for _ in range(50):
        level = rng.randint(-512, 511)
        bins = fft32([(level, 0)] * 32, False, 0)
        checker.expect(bins[0] == (32 * level, 0), "constant row: bin 0")
        checker.expect(all(v == (0, 0) for v in bins[1:]), "constant row: other bins")

    for _ in range(50):
        value = (rng.randint(-16384, 16383), rng.randint(-16384, 16383))
        samples = [value] + [(0, 0)] * 31
        for inverse in (False, True):
            checker.expect(fft32(samples, inverse, 0) == [value] * 32, "impulse, unscaled")
            floored = (value[0] >> 5, value[1] >> 5)
            checker.expect(fft32(samples, inverse, 31) == [floored] * 32, "impulse, scaled")

    # alternating row: all energy in bin 16, reached without a multiplier
    for _ in range(20):
        level = rng.randint(-512, 511)
        samples = [(level if n % 2 == 0 else -level, 0) for n in range(32)]
        bins = fft32(samples, False, 0)
        checker.expect(bins[16] == (32 * level, 0), "alternating row: bin 16")
        checker.expect(all(bins[k] == (0, 0) for k in range(32) if k != 16), "alternating row: rest")

    # position order is the bit-reversed bin order
    samples = [(rng.randint(-512, 511), 0) for _ in range(32)]
    positions = fft32_positions(samples, False, 0)
    bins = fft32(samples, False, 0)
    checker.expect(all(positions[p] == bins[bitrev5(p)] for p in range(32)), "position order")


def random_samples(rng, amplitude, real):
    return [(rng.randint(-amplitude, amplitude - 1), 0 if real else rng.randint(-amplitude, amplitude - 1))
            for _ in range(32)]


def check_against_float(checker, rng, trials):
    # forward rows, forward columns, inverse columns, inverse rows
    setups = [
        (False, 0b00000, 512, True),
        (False, 0b11111, 16384, False),
        (True, 0b00001, 1024, False),
        (True, 0b11111, 16384, False),
    ]
    for inverse, scale_mask, amplitude, real in setups:
        tolerance = dft_tolerance(scale_mask)
        worst = 0.0
        for _ in range(trials):
            samples = random_samples(rng, amplitude, real)
            reference = float_dft(samples, inverse, scale_mask)
            if max(max(abs(v.real), abs(v.imag)) for v in reference) > 32000:
                continue
            bins = fft32(samples, inverse, scale_mask)
            for k in range(32):
                worst = max(worst, abs(bins[k][0] - reference[k].real), abs(bins[k][1] - reference[k].imag))
        checker.expect(worst <= tolerance,
                       "inverse=%d mask=%s worst error %.2f > %d"
                       % (inverse, format(scale_mask, "05b"), worst, tolerance))
        print("fft32 inverse=%d mask=%s: worst error %.2f LSB (tolerance %d)"
              % (inverse, format(scale_mask, "05b"), worst, tolerance))


def check_reduce12(checker):
    cases = {0: 0, 3: 0, 4: 1, -4: 0, -5: -1, 16379: 2047, 16380: 2047, 32767: 2047,
             -16384: -2048, -16388: -2048, -32768: -2048, 11: 1, 12: 2}
    for x, y in cases.items():
        checker.expect(reduce12(x) == y, "reduce12(%d) = %d" % (x, reduce12(x)))


def check_normalize(checker, rng, trials):
    checker.expect(normalize((0, 0), (100, -3)) == (0, 0), "zero current bin")
    checker.expect(normalize((5, 7), (0, 0)) == (0, 0), "zero previous bin")
    checker.expect(normalize((1, 0), (1, 0)) == (1024, 0), "smallest magnitude")
    checker.expect(normalize((1000, 0), (1000, 0)) == (1024, 0), "real, same bin")
    checker.expect(normalize((0, 1000), (1000, 0)) == (0, 1024), "quarter turn")
    checker.expect(normalize((-2048, -2048), (-2048, 2047)) == (0, 1026), "largest inputs")

    worst_magnitude = 0.0
    worst_angle = 0.0
    for _ in range(trials):
        a = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        b = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        if rng.random() < 0.3:
            a = (rng.randint(-4, 4), rng.randint(-4, 4))
        product = complex(*a) * complex(*b).conjugate()
        out = normalize(a, b)
        if product == 0:
            checker.expect(out == (0, 0), "zero product")
            continue
        magnitude = abs(complex(*out)) / 1024
        worst_magnitude = max(worst_magnitude, abs(magnitude - 1))
        worst_angle = max(worst_angle, abs(cmath.phase(complex(*out) / product)))
    checker.expect(worst_magnitude <= 0.12, "normalize magnitude off by %.3f" % worst_magnitude)
    checker.expect(worst_angle <= 0.01, "normalize angle off by %.4f rad" % worst_angle)
    print("normalize: worst magnitude error %.1f %%, worst angle error %.4f rad"
          % (100 * worst_magnitude, worst_angle))


def main():
    rng = random.Random(20240611)
    checker = Checker()
    check_bitrev(checker)
    check_trivial_twiddles(checker, rng)
    check_exact_transforms(checker, rng)
    check_against_float(checker, rng, 200)
    check_reduce12(checker)
    check_normalize(checker, rng, 20000)
    print("%d checks, %d failures" % (checker.checks, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
