"""Self-test of the tile and stream model: float references, vector sign, stream rules."""

import random
import sys

import numpy

from model.frc_model import (SPO_BEATS, SPO_ORDER, TILE_ALL_BEATS, Config, LsiBeat, StreamModel, TileInput,
                             cand_word, correlation_surface, decode_tile_beats, forward_spectrum, frame_behind,
                             inverse_columns, inverse_rows, malformed_at, process_tile, sad, tile_lsi_beats)
from model.frc_ring import ID, PEAK_FLOOR, PLL_CTRL, RING_ERRORS, Registers, header, ring_run
from model.test_arith import Checker


def random_tile(rng, size=32):
    return [[rng.randint(0, 1023) for _ in range(size)] for _ in range(size)]


def shifted(image, dx, dy):
    size = len(image)
    return [[image[(j - dy) % size][(i - dx) % size] for i in range(size)] for j in range(size)]


def check_spectrum(checker, rng):
    tile = random_tile(rng)
    spectrum = forward_spectrum(tile)
    reference = numpy.fft.fft2(numpy.array(tile, dtype=float) - 512) / 256
    worst = max(max(abs(spectrum[kx][ky][0] - reference[ky][kx].real), abs(spectrum[kx][ky][1] - reference[ky][kx].imag))
                for kx in range(17) for ky in range(32))
    checker.expect(worst <= 2, "spectrum against float: %.2f LSB" % worst)
    print("spectrum: worst error %.2f LSB against float" % worst)


def check_surface(checker, rng):
    power = [[(rng.randint(-1100, 1100), rng.randint(-1100, 1100)) for _ in range(32)] for _ in range(17)]
    full = numpy.zeros((32, 32), dtype=complex)
    for kx in range(17):
        for ky in range(32):
            full[ky][kx] = complex(*power[kx][ky])
    for kx in range(17, 32):
        for ky in range(32):
            full[ky][kx] = full[(32 - ky) % 32][32 - kx].conjugate()
    reference = numpy.fft.ifft2(full).real * 16
    surface = correlation_surface(inverse_rows(inverse_columns(power)))
    worst = max(abs(surface[y][x] - reference[y][x]) for y in range(32) for x in range(32))
    # four unscaled stages in the inverse column pass leave a few LSB
    checker.expect(worst <= 8, "surface against float: %.2f LSB" % worst)
    print("surface: worst error %.2f LSB against float" % worst)


def check_vector_sign(checker, rng):
    # content moved by (vx, vy) gives a dominant peak at displacement (vx, vy)
    for vector in [(3, -2), (-7, 5), (0, 8), (-8, -8), (12, 1)]:
        previous_tile = random_tile(rng)
        tile = shifted(previous_tile, *vector)
        window = [[512] * 48 for _ in range(48)]
        data = TileInput(tile, window, forward_spectrum(previous_tile), [cand_word((0, 0))] * 64)
        result = process_tile(data, None, Config())
        checker.expect(result.peaks[0].displacement == vector,
                       "dominant peak %s for motion %s" % (result.peaks[0].displacement, vector))

    # the reference block of vector v is the current block moved back by v
    window = random_tile(rng, 48)
    for vector in [(0, 0), (3, -2), (-8, 8)]:
        tile = [[window[8 - vector[1] + j][8 - vector[0] + i] for i in range(32)] for j in range(32)]
        checker.expect(all(sad(tile, window, block, vector) == 0 for block in range(16)), "sad of exact match")
        other = (vector[0] + 1, vector[1])
        checker.expect(any(sad(tile, window, block, other) > 0 for block in range(16)), "sad of other vector")


def check_formats(checker, rng):
    bins = sorted(pair for beat in SPO_ORDER for pair in beat)
    checker.expect(bins == sorted((kx, ky) for kx in range(17) for ky in range(32)), "spo order covers every bin once")
    checker.expect(SPO_ORDER[1] == [(0, 16), (1, 16)] and SPO_ORDER[257] == [(16, 8), (16, 24)], "spo order samples")

    tile = random_tile(rng)
    window = random_tile(rng, 48)
    previous = forward_spectrum(random_tile(rng))
    beats = tile_lsi_beats(tile, window, previous, True, True, 5)
    checker.expect(len(beats) == TILE_ALL_BEATS and beats[-1].last and beats[0].user == 0b1100, "lsi tile framing")
    checker.expect((beats[0].data >> 25) & 7 == 5, "lsi frame number")
    checker.expect(decode_tile_beats(beats) == (previous, tile, window), "lsi round trip")
    checker.expect(malformed_at(beats, 0) is None, "well-formed tile")

    short = beats[:301]
    short[300] = LsiBeat(short[300].data, short[300].user, True)
    checker.expect(malformed_at(short + beats, 0) == 300, "short tile")
    missing = list(beats)
    missing[-1] = LsiBeat(missing[-1].data, missing[-1].user, False)
    checker.expect(malformed_at(missing, 0) == TILE_ALL_BEATS - 1, "missing tlast")
    wrong = list(beats)
    wrong[135] = LsiBeat(wrong[135].data, 1, False)
    checker.expect(malformed_at(wrong, 0) == 135, "wrong kind")

    checker.expect(frame_behind(6, 5) and frame_behind(1, 6) and not frame_behind(5, 6) and not frame_behind(0, 4),
                   "frame order")


def check_alignment(checker, rng):
    def tile_beats(frame_start, number):
        return tile_lsi_beats(random_tile(rng), random_tile(rng, 48), forward_spectrum(random_tile(rng)),
                              frame_start, True, number)

    def cands(frame_start, number):
        return [cand_word((1, 0), frame_start and index == 0, number) for index in range(64)]

    # lsi frames 2, 3; cand frames 1, 2, 3: cand frame 1 is behind and is skipped
    beats = tile_beats(True, 2) + tile_beats(True, 3)
    words = cands(True, 1) + cands(True, 2) + cands(True, 3)
    result = StreamModel().run(beats, words)
    checker.expect([tile.job.data.frame_number for tile in result.tiles] == [2, 3], "cand behind")
    checker.expect(result.tiles[0].job.cand_first_word == 64, "cand skipped to frame 2")
    checker.expect(result.records[0] >> 39 == 1 and result.spo_beats[0][0] & 0xF000000 == 0x5000000,
                   "frame start bits")
    checker.expect(len(result.spo_beats) == 2 * SPO_BEATS and result.spo_beats[SPO_BEATS - 1][1], "spo framing")

    # a short tile drops the rest of its frame
    middle = tile_beats(False, 3)[:100]
    middle[-1] = LsiBeat(middle[-1].data, middle[-1].user, True)
    beats = tile_beats(True, 3) + middle + tile_beats(False, 3) + tile_beats(True, 4)
    words = cands(True, 3) + cands(False, 3) + cands(False, 3) + cands(True, 4)
    result = StreamModel().run(beats, words)
    checker.expect(result.restart_count == 1 and [tile.job.data.frame_number for tile in result.tiles] == [3, 4],
                   "restart and recovery")


def check_ring(checker):
    cycles = [(True, header(ID)), (True, 0), (False, 0), (True, header(PLL_CTRL, write=True)), (True, 0x2C01),
              (True, header(PLL_CTRL, write=True)), (True, 0x2101), (True, header(ID)), (False, 0),
              (True, header(RING_ERRORS)), (True, 0)]
    out = ring_run(cycles, Registers())
    expected = [(False, 0), (False, 0), (True, 0x3400), (True, 0xF2C7), (False, 0), (True, 0x3C01), (True, 0x2C01),
                (True, 0x3E01), (True, 0x2C01), (False, 0), (False, 0), (True, 0x340B), (True, 2)]
    checker.expect(out == expected, "ring responses %s" % out)


def check_peak_floor(checker):
    # a still grid: flagged, first peak at the origin
    tile = [[700 if x % 8 == 0 or y % 8 == 0 else 400 for x in range(32)] for y in range(32)]
    window = [[512] * 48 for _ in range(48)]
    data = TileInput(tile, window, forward_spectrum(tile), [cand_word((0, 0))] * 64)
    first = process_tile(data, None, Config()).peaks[0].value
    for floor, flagged in ((0, True), (first, True), (first + 1, False)):
        result = process_tile(data, None, Config(peak_floor=floor))
        checker.expect(result.flagged == flagged,
                       "floor %d against first peak %d: flagged %s" % (floor, first, result.flagged))

    cycles = [(True, header(PEAK_FLOOR)), (True, 0), (True, header(PEAK_FLOOR, write=True)), (True, 0xFFFF),
              (True, header(0x0D)), (True, 0)]
    out = ring_run(cycles, Registers())
    expected = [(False, 0), (False, 0), (True, 0x3406), (True, 0), (True, 0x3C06), (True, 0x7FFF), (True, 0x360D),
                (True, 0)]
    checker.expect(out == expected, "PEAK_FLOOR responses %s" % out)


def main():
    rng = random.Random(4321)
    checker = Checker()
    check_spectrum(checker, rng)
    check_surface(checker, rng)
    check_vector_sign(checker, rng)
    check_formats(checker, rng)
    check_alignment(checker, rng)
    check_ring(checker)
    check_peak_floor(checker)
    print("%d checks, %d failures" % (checker.checks, checker.failures))
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
