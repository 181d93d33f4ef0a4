"""Stimulus and expected words for the rematch unit bench, taken from the reference model.

Usage: python3 tests/unit/rematch/gen_rematch.py RUN OUTPUT_FOLDER
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model.frc_model import BLOCKS, Config, block_origin, in_window, rematch_block  # noqa: E402

TILE = 32
WINDOW = 48
MARGIN = 8

RUNS = {
    # offsets, ties, dropped and missing candidates, unflagged tiles
    "sweep": dict(tiles=12, blend_shift=6, luma_gap=10, cand_gap=10, vec_full=5, vec_hold=8,
                  late={}, seed=11),
    # back-pressure on vec, late candidate lists, two tiles in flight
    "stress": dict(tiles=10, blend_shift=8, luma_gap=30, cand_gap=40, vec_full=20, vec_hold=3000,
                   late={2: 6000, 5: 2500, 6: 9000}, seed=23),
    # extreme samples, the largest shift and every block without a candidate
    "corner": dict(tiles=6, blend_shift=15, luma_gap=0, cand_gap=0, vec_full=0, vec_hold=1,
                   late={}, seed=37),
    # handoff once the tile rows are in, window beats 24 cycles apart and the last one held
    # back, so every flagged tile is handed off long before its window is complete
    "slow_window": dict(tiles=8, blend_shift=8, luma_gap=10, cand_gap=10, vec_full=5, vec_hold=8,
                        late={}, seed=41, window_gap=24, window_last_hold=3000,
                        early_handoff=True),
}

# sweep with one expected record wrong, which the bench must report
BAD_RECORD = 38
RUNS["bad_record"] = dict(RUNS["sweep"])


def wrap_bits(value, bits):
    return value & ((1 << bits) - 1)


def moving_pair(rng, motion, noise):
    """Tile and window of a textured frame that moved by motion, with noise on the tile."""
    size = WINDOW + 2 * MARGIN
    base = [[rng.randrange(1024) for _ in range(size)] for _ in range(size)]
    smooth = [[(base[y][x] + base[y][(x + 1) % size] + base[(y + 1) % size][x]) // 3
               for x in range(size)] for y in range(size)]

    def previous(x, y):
        return smooth[y + 2 * MARGIN][x + 2 * MARGIN]

    window = [[previous(x - MARGIN, y - MARGIN) for x in range(WINDOW)] for y in range(WINDOW)]
    tile = [[min(1023, max(0, previous(x - motion[0], y - motion[1]) + rng.randint(-noise, noise)))
             for x in range(TILE)] for y in range(TILE)]
    return tile, window


def flat_pair(tile_value, window_value):
    return ([[tile_value] * TILE for _ in range(TILE)], [[window_value] * WINDOW for _ in range(WINDOW)])


def sweep_candidates(index):
    """Four candidates a block that walk every vector of the window over a tile."""
    out = []
    for block in range(BLOCKS):
        for c in range(4):
            k = (index * 64 + block * 4 + c) * 5
            out.append(((k % 17) - 8, ((k // 17) % 17) - 8))
    return out


def random_peaks(rng, inside):
    peaks = []
    for _ in range(8):
        if inside:
            peaks.append((rng.randint(-8, 8), rng.randint(-8, 8)))
        else:
            peaks.append((rng.randint(-16, 15), rng.randint(-16, 15)))
    ok = [rng.random() < 0.6 for _ in range(8)]
    return peaks, ok


def build_tiles(name, options, rng):
    tiles = []
    for n in range(options["tiles"]):
        flagged = True
        frame_start = n == 0 or (name == "sweep" and n == 7)
        peaks, ok = random_peaks(rng, inside=False)
        if name == "corner":
            if n == 0:
                tile, window = flat_pair(1023, 0)
                cands = sweep_candidates(n)
                peaks, ok = random_peaks(rng, inside=True)
            elif n == 1:
                tile, window = flat_pair(0, 1023)
                cands = [(0, 0)] * 64
                ok = [True] * 8
                peaks = [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(8)]
            elif n == 2:
                tile, window = moving_pair(rng, (3, -2), 2)
                cands = [(rng.choice([-9, 9, 12, -300, 511, -512]), rng.randint(-8, 8)) for _ in range(64)]
                ok = [False] * 8
            elif n == 3:
                tile, window = moving_pair(rng, (-7, 5), 0)
                cands = [(rng.randint(-512, 511), rng.randint(-512, 511)) for _ in range(64)]
                flagged = False
            else:
                tile, window = moving_pair(rng, (rng.randint(-8, 8), rng.randint(-8, 8)), 1)
                cands = [(rng.randint(-8, 8), rng.choice([-9, 9, 0])) for _ in range(64)]
                peaks = [(rng.randint(-10, 10), 9 if k % 2 else -9) for k in range(8)]
                ok = [True] * 8
        else:
            motion = (rng.randint(-8, 8), rng.randint(-8, 8))
            tile, window = moving_pair(rng, motion, rng.choice([0, 1, 2, 3, 4, 30]))
            if name == "sweep" and n % 3 == 0:
                cands = sweep_candidates(n)
            else:
                cands = []
                for _ in range(64):
                    r = rng.random()
                    if r < 0.3:
                        cands.append(motion)
                    elif r < 0.75:
                        cands.append((rng.randint(-8, 8), rng.randint(-8, 8)))
                    elif r < 0.9:
                        cands.append((rng.choice([-9, 9, -10, 16]), rng.randint(-9, 9)))
                    else:
                        cands.append((rng.randint(-512, 511), rng.randint(-512, 511)))
            if name == "sweep" and n == 4:
                cands = [(rng.choice([-9, 9]), rng.randint(-12, 12)) for _ in range(64)]
                ok = [False] * 8
            if name == "sweep" and n == 5:
                cands = [motion, motion, (motion[0], -motion[1]), motion] * 16
            if name == "slow_window":
                # block 15 reads the window's last beat (row 47, pixels 40 to 47)
                cands[63] = (-8, -8)
            if n in (1, 8) or (name == "stress" and n in (3, 4)):
                flagged = False
            if n % 4 == 2:
                peaks[0] = motion
                ok[0] = True
        tiles.append(dict(tile=tile, window=window, cands=cands, peaks=peaks, ok=ok,
                          flagged=flagged, frame_start=frame_start))
    return tiles


def luma_beats(tile, window):
    beats = []
    for rows, per_row in ((tile, 4), (window, 6)):
        for row in rows:
            for j in range(per_row):
                word = 0
                for i in range(8):
                    word |= row[8 * j + i] << (10 * i)
                beats.append(word)
    return beats


def main():
    name, folder = sys.argv[1], sys.argv[2]
    options = RUNS[name]
    rng = random.Random(options["seed"])
    config = Config(blend_shift=options["blend_shift"])
    tiles = build_tiles("sweep" if name == "bad_record" else name, options, rng)
    os.makedirs(folder, exist_ok=True)

    luma, cand, info, records, scores = [], [], [], [], []
    spans = set()
    for n, t in enumerate(tiles):
        luma += luma_beats(t["tile"], t["window"])
        cand += [wrap_bits(vx, 10) | (wrap_bits(vy, 10) << 10) for vx, vy in t["cands"]]
        peak_word = 0
        for k, (vx, vy) in enumerate(t["peaks"]):
            peak_word |= (wrap_bits(vx, 6) | (wrap_bits(vy, 6) << 6)) << (12 * k)
        ok_word = sum(1 << k for k in range(8) if t["ok"][k])
        delay = options["late"].get(n, 0)
        info.append(peak_word | (ok_word << 96) | (int(t["flagged"]) << 104)
                    | (int(t["frame_start"]) << 105) | (delay << 106))

        peak_candidates = [(t["peaks"][k], "slot%d" % k) for k in range(8) if t["ok"][k]]
        for block in range(BLOCKS):
            me = t["cands"][4 * block:4 * block + 4]
            result = rematch_block(t["tile"], t["window"], block, me, peak_candidates, t["flagged"],
                                   t["frame_start"], config)
            records.append(result.record)
            bx, by = block_origin(block)
            for vector, score in zip(result.candidates, result.scores):
                if score is None:
                    continue
                assert in_window(vector)
                scores.append((n * BLOCKS + block) << 36 | wrap_bits(vector[1], 10) << 26
                              | wrap_bits(vector[0], 10) << 16 | score)
                column = MARGIN + bx - vector[0]
                spans.add((column % 6, (column // 6) % 3, (MARGIN + by - vector[1]) % 2))

    if name == "bad_record":
        records[BAD_RECORD] ^= 1

    if name == "sweep":
        missing = [(o, r, p) for o in range(6) for r in range(3) for p in range(2)
                   if (o, r, p) not in spans]
        if missing:
            sys.exit("gen_rematch: sweep misses spans (offset, rotation, parity) %s" % missing)

    def write(file_name, words, digits):
        with open(os.path.join(folder, file_name), "w") as out:
            out.write("// generated by tests/unit/rematch/gen_rematch.py; do not edit\n")
            for word in words:
                out.write("%0*x\n" % (digits, word))

    write("luma.hex", luma, 20)
    write("cand.hex", cand, 5)
    write("info.hex", info, 32)
    write("record.hex", records, 10)
    write("score.hex", scores, 12)
    write("params.hex", [len(tiles), len(scores), options["blend_shift"], options["luma_gap"],
                         options["cand_gap"], options["vec_full"], options["vec_hold"],
                         options["seed"], options.get("window_gap", 0),
                         options.get("window_last_hold", 0),
                         int(options.get("early_handoff", False))], 8)
    print("gen_rematch %s: %d tiles, %d scores, %d records, %d span kinds"
          % (name, len(tiles), len(scores), len(records), len(spans)))


if __name__ == "__main__":
    main()
