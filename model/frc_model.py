"""Bit-exact model of the periodic-structure protection stage, per tile and per stream."""

from dataclasses import dataclass, field

from model.frc_arith import (bitrev5, fft32, normalize, pack_bin, reduce12_bin, unpack_bin,
                             wrap, wrap16, wrap32)

TILE = 32
WINDOW = 48
MARGIN = 8
BLOCK = 8
BLOCKS = 16
KEPT_COLUMNS = 17
MAX_COLUMNS = 128
PEAKS = 4
SEARCH_RANGE = 8

SPECTRUM_BEATS = 136
TILE_BEATS = 128
WINDOW_BEATS = 288
TILE_ALL_BEATS = SPECTRUM_BEATS + TILE_BEATS + WINDOW_BEATS
SPO_BEATS = 272
CAND_PER_TILE = 64

KIND_SPECTRUM = 0
KIND_TILE = 1
KIND_WINDOW = 2

COST_NONE = 0xFFFF
WEIGHT_MAX = 7

MASK_FORWARD_ROWS = 0b00000
MASK_FORWARD_COLUMNS = 0b11111
MASK_INVERSE_COLUMNS = 0b00001
MASK_INVERSE_ROWS = 0b11111


@dataclass
class Config:
    peak_ratio: int = 10
    agree_tol: int = 1
    blend_shift: int = 8
    peak_floor: int = 0


# spectrum order on spo and lsi

def spo_beat_bins(t):
    """Bins (kx, ky) of lanes 0 and 1 of spo beat t."""
    if t < 256:
        ky = bitrev5(t % 32)
        return [(2 * (t // 32), ky), (2 * (t // 32) + 1, ky)]
    q = t - 256
    return [(16, bitrev5(2 * q)), (16, bitrev5(2 * q + 1))]


SPO_ORDER = [spo_beat_bins(t) for t in range(SPO_BEATS)]


def expected_kind(beat):
    if beat < SPECTRUM_BEATS:
        return KIND_SPECTRUM
    if beat < SPECTRUM_BEATS + TILE_BEATS:
        return KIND_TILE
    return KIND_WINDOW


# forward transform

def forward_rows(tile):
    return [fft32([(luma - 512, 0) for luma in row], False, MASK_FORWARD_ROWS)[:KEPT_COLUMNS]
            for row in tile]


def forward_columns(row_bins):
    return [fft32([row_bins[y][kx] for y in range(TILE)], False, MASK_FORWARD_COLUMNS)
            for kx in range(KEPT_COLUMNS)]


def spectrum12(column_bins):
    return [[reduce12_bin(value) for value in column] for column in column_bins]


def forward_spectrum(tile):
    """12-bit spectrum of a tile, indexed [kx][ky]."""
    return spectrum12(forward_columns(forward_rows(tile)))


def spo_packet(spectrum, frame_start, frame_number):
    """272 spo words (64-bit, tlast not included) of one tile."""
    words = []
    for t in range(SPO_BEATS):
        lanes = [pack_bin(spectrum[kx][ky]) for kx, ky in SPO_ORDER[t]]
        if t == 0 and frame_start:
            lanes[0] |= (1 << 24) | ((frame_number & 7) << 25)
        words.append(lanes[0] | (lanes[1] << 32))
    return words


def spectrum_from_spo(words):
    spectrum = [[None] * TILE for _ in range(KEPT_COLUMNS)]
    for t, word in enumerate(words):
        for lane, (kx, ky) in enumerate(SPO_ORDER[t]):
            spectrum[kx][ky] = unpack_bin((word >> (32 * lane)) & 0xFFFFFF)
    return spectrum


# inverse transform and correlation surface

def cross_power(spectrum, previous):
    return [[normalize(spectrum[kx][ky], previous[kx][ky]) for ky in range(TILE)]
            for kx in range(KEPT_COLUMNS)]


def inverse_columns(power):
    """Inverse column pass, indexed [kx][y]."""
    return [fft32(power[kx], True, MASK_INVERSE_COLUMNS) for kx in range(KEPT_COLUMNS)]


def hermitian_row(columns, y):
    row = [columns[kx][y] for kx in range(KEPT_COLUMNS)]
    for kx in range(KEPT_COLUMNS, TILE):
        re, im = columns[TILE - kx][y]
        row.append((re, wrap16(-im)))
    return row


def inverse_rows(columns):
    """Complex inverse row outputs, indexed [y][x]."""
    return [fft32(hermitian_row(columns, y), True, MASK_INVERSE_ROWS) for y in range(TILE)]


def correlation_surface(rows):
    return [[rows[y][x][0] for x in range(TILE)] for y in range(TILE)]


# peaks and lattice

@dataclass(frozen=True)
class Peak:
    value: int
    y: int
    x: int

    @property
    def displacement(self):
        return (self.x if self.x < 16 else self.x - 32, self.y if self.y < 16 else self.y - 32)

    def word(self):
        return ((self.value & 0xFFFF) << 10) | ((self.y & 31) << 5) | (self.x & 31)

    @staticmethod
    def from_word(word):
        return Peak(wrap((word >> 10) & 0xFFFF, 16), (word >> 5) & 31, word & 31)


def find_peaks(surface):
    ranked = sorted(((-surface[y][x], y * TILE + x) for y in range(TILE) for x in range(TILE)))
    return [Peak(-negative, pos // TILE, pos % TILE) for negative, pos in ranked[:PEAKS]]


def lattice(peaks):
    first = peaks[0].displacement
    second = peaks[1].displacement
    return wrap32(second[0] - first[0]), wrap32(second[1] - first[1])


def is_flagged(peaks, config):
    v1 = peaks[0].value
    v2 = peaks[1].value
    step = lattice(peaks)
    return (v1 > 0 and v1 >= config.peak_floor and 16 * v2 >= config.peak_ratio * v1
            and max(abs(step[0]), abs(step[1])) >= 2)


def agrees(peak, dominant, step, config, zero_agrees=False):
    if peak.value < 0 or (peak.value == 0 and not zero_agrees):
        return False
    px, py = peak.displacement
    dx, dy = dominant.displacement
    for n in (-1, 0, 1):
        ex = wrap32(px - dx - n * step[0])
        ey = wrap32(py - dy - n * step[1])
        if max(abs(ex), abs(ey)) <= config.agree_tol:
            return True
    return False


def peaks_ok(peaks, above, config, options=None):
    """Eight agreement bits: this tile's ranks 1..4, then the above tile's; above is None when unused."""
    options = options or StreamOptions()
    step = lattice(peaks)
    own = [agrees(peak, peaks[0], step, config, options.zero_peaks_agree) for peak in peaks]
    if above is None:
        return own + [False] * PEAKS
    return own + [agrees(peak, peaks[0], step, config, options.zero_above_peaks_agree) for peak in above]


def match_peaks_word(peaks, above):
    """96-bit handoff vector: slot k = {vy[5:0], vx[5:0]}; absent above slots are zero."""
    word = 0
    slots = list(peaks) + (list(above) if above is not None else [None] * PEAKS)
    for k, peak in enumerate(slots):
        if peak is None:
            continue
        vx, vy = peak.displacement
        word |= (((vy & 63) << 6) | (vx & 63)) << (12 * k)
    return word


# rematch and blend

def block_origin(block):
    return BLOCK * (block % 4), BLOCK * (block // 4)


def sad(tile, window, block, vector):
    bx, by = block_origin(block)
    vx, vy = vector
    total = 0
    for j in range(BLOCK):
        current = tile[by + j]
        reference = window[MARGIN + by - vy + j]
        for i in range(BLOCK):
            total += abs(current[bx + i] - reference[MARGIN + bx - vx + i])
    return total


def in_window(vector):
    return abs(vector[0]) <= SEARCH_RANGE and abs(vector[1]) <= SEARCH_RANGE


@dataclass
class BlockResult:
    candidates: list
    sources: list
    scores: list
    best: int
    record: int
    vector: tuple
    cost: int
    weight: int


def record_word(vector, cost, weight, frame_start):
    vx, vy = vector
    return (vx & 0x3FF) | ((vy & 0x3FF) << 10) | ((cost & 0xFFFF) << 20) | ((weight & 7) << 36) | \
        ((1 if frame_start else 0) << 39)


def rematch_block(tile, window, block, me_candidates, peak_candidates, flagged, frame_start, config):
    candidates = list(me_candidates) + [vector for vector, _ in peak_candidates]
    sources = ["me%d" % c for c in range(len(me_candidates))] + [source for _, source in peak_candidates]
    scores = [sad(tile, window, block, vector) if flagged and in_window(vector) else None
              for vector in candidates]
    first = frame_start and block == 0

    if not flagged:
        return BlockResult(candidates, sources, scores, None, record_word(me_candidates[0], 0, 0, first),
                           me_candidates[0], 0, 0)

    best = None
    for index, score in enumerate(scores):
        if score is not None and (best is None or score < scores[best]):
            best = index
    if best is None:
        return BlockResult(candidates, sources, scores, None,
                           record_word(me_candidates[0], COST_NONE, WEIGHT_MAX, first),
                           me_candidates[0], COST_NONE, WEIGHT_MAX)

    cost = scores[best]
    weight = min(WEIGHT_MAX, cost >> config.blend_shift)
    return BlockResult(candidates, sources, scores, best, record_word(candidates[best], cost, weight, first),
                       candidates[best], cost, weight)


# one tile

@dataclass
class TileInput:
    tile: list
    window: list
    previous: list
    cand_words: list
    column: int = 0
    first_row: bool = True
    frame_start: bool = True
    frame_number: int = 0


@dataclass
class TileResult:
    spectrum: list = None
    column_bins: list = None
    row_bins: list = None
    spo_words: list = None
    power: list = None
    inverse_column_bins: list = None
    inverse_row_bins: list = None
    surface: list = None
    peaks: list = None
    step: tuple = None
    flagged: bool = False
    above: list = None
    ok: list = None
    match_peaks: int = 0
    blocks: list = field(default_factory=list)
    records: list = field(default_factory=list)


def cand_vector(word):
    return wrap(word & 0x3FF, 10), wrap((word >> 10) & 0x3FF, 10)


def cand_word(vector, frame_start=False, frame_number=0):
    vx, vy = vector
    return (vx & 0x3FF) | ((vy & 0x3FF) << 10) | ((frame_number & 7) << 24) | ((1 if frame_start else 0) << 27)


def process_tile(data, above, config, options=None):
    """above: the four peaks of the tile above, or None when there is none to use."""
    result = TileResult()
    result.row_bins = forward_rows(data.tile)
    result.column_bins = forward_columns(result.row_bins)
    result.spectrum = spectrum12(result.column_bins)
    result.spo_words = spo_packet(result.spectrum, data.frame_start, data.frame_number)

    result.power = cross_power(result.spectrum, data.previous)
    result.inverse_column_bins = inverse_columns(result.power)
    result.inverse_row_bins = inverse_rows(result.inverse_column_bins)
    result.surface = correlation_surface(result.inverse_row_bins)

    result.peaks = find_peaks(result.surface)
    result.step = lattice(result.peaks)
    result.flagged = is_flagged(result.peaks, config)
    result.above = above
    result.ok = peaks_ok(result.peaks, above, config, options)
    result.match_peaks = match_peaks_word(result.peaks, above)

    peak_candidates = []
    for k, peak in enumerate(result.peaks):
        if result.ok[k]:
            peak_candidates.append((peak.displacement, "own%d" % (k + 1)))
    if above is not None:
        for k, peak in enumerate(above):
            if result.ok[PEAKS + k]:
                peak_candidates.append((peak.displacement, "above%d" % (k + 1)))

    for block in range(BLOCKS):
        me = [cand_vector(word) for word in data.cand_words[4 * block:4 * block + 4]]
        outcome = rematch_block(data.tile, data.window, block, me, peak_candidates, result.flagged,
                                data.frame_start, config)
        result.blocks.append(outcome)
        result.records.append(outcome.record)
    return result


# streams

@dataclass
class LsiBeat:
    data: int
    user: int
    last: bool

    @property
    def kind(self):
        return self.user & 3

    @property
    def frame_start(self):
        return bool(self.user & 4)

    @property
    def row_start(self):
        return bool(self.user & 8)


def lsi_spectrum_beats(spectrum, frame_start, frame_number):
    words = spo_packet(spectrum, False, 0)
    beats = []
    for j in range(SPECTRUM_BEATS):
        data = words[2 * j] | (words[2 * j + 1] << 64)
        if j == 0 and frame_start:
            data |= (frame_number & 7) << 25
        beats.append(data)
    return beats


def lsi_luma_beats(image, beats_per_row):
    beats = []
    for row in image:
        for start in range(0, len(row), 8):
            data = 0
            for i in range(8):
                data |= (row[start + i] & 0x3FF) << (16 * i)
            beats.append(data)
    assert len(beats) == len(image) * beats_per_row
    return beats


def tile_lsi_beats(tile, window, previous, frame_start, row_start, frame_number):
    data = lsi_spectrum_beats(previous, frame_start, frame_number)
    data += lsi_luma_beats(tile, 4)
    data += lsi_luma_beats(window, 6)
    beats = []
    for index, word in enumerate(data):
        user = expected_kind(index)
        if index == 0:
            user |= (4 if frame_start else 0) | (8 if row_start else 0)
        beats.append(LsiBeat(word, user, index == TILE_ALL_BEATS - 1))
    return beats


def decode_tile_beats(beats):
    """Previous spectrum, tile luma and window of one well-formed tile."""
    spo_words = []
    for j in range(SPECTRUM_BEATS):
        data = beats[j].data
        spo_words.append(data & 0xFFFFFFFFFFFFFFFF)
        spo_words.append(data >> 64)
    previous = spectrum_from_spo(spo_words)

    def luma(first, rows, per_row):
        image = []
        for r in range(rows):
            row = []
            for w in range(per_row):
                data = beats[first + r * per_row + w].data
                row.extend((data >> (16 * i)) & 0x3FF for i in range(8))
            image.append(row)
        return image

    tile = luma(SPECTRUM_BEATS, TILE, 4)
    window = luma(SPECTRUM_BEATS + TILE_BEATS, WINDOW, 6)
    return previous, tile, window


def frame_behind(a, b):
    """True when frame number b is behind a."""
    return 1 <= (a - b) % 8 <= 3


@dataclass
class StreamOptions:
    """Deliberate faults, used to show that a case tells them apart from the correct behaviour."""
    keep_above_across_frames: bool = False
    above_from_next_tile: bool = False
    zero_peaks_agree: bool = False
    zero_above_peaks_agree: bool = False


@dataclass
class TileJob:
    data: TileInput
    frame: int
    row: int
    lsi_first_beat: int
    cand_first_word: int


@dataclass
class Restart:
    lsi_first_beat: int
    detected_beat: int
    jobs_before: int


@dataclass
class ProcessedTile:
    job: TileJob
    result: TileResult


@dataclass
class StreamResult:
    tiles: list = field(default_factory=list)
    spo_beats: list = field(default_factory=list)
    records: list = field(default_factory=list)
    restarts: list = field(default_factory=list)
    tile_count: int = 0
    flag_count: int = 0
    restart_count: int = 0

    def frames(self):
        return sorted({tile.job.frame for tile in self.tiles})

    def frame_outputs(self, frame):
        """spo beats and records of one frame."""
        spo = []
        records = []
        for tile in self.tiles:
            if tile.job.frame == frame:
                spo.extend((word, t == SPO_BEATS - 1) for t, word in enumerate(tile.result.spo_words))
                records.extend(tile.result.records)
        return spo, records


def is_cand_frame_start(word):
    return bool((word >> 27) & 1)


def is_lsi_frame_start(beat):
    return beat.frame_start


def next_frame_start(items, start, is_start):
    for index in range(start, len(items)):
        if is_start(items[index]):
            return index
    return None


def malformed_at(beats, first):
    """Index of the beat that shows the tile starting at first to be malformed; None if none does."""
    for offset in range(TILE_ALL_BEATS):
        index = first + offset
        if index >= len(beats):
            return None
        beat = beats[index]
        last = offset == TILE_ALL_BEATS - 1
        if beat.kind != expected_kind(offset) or beat.last != last:
            return index
    return None


def align(beats, cand_words, lsi, cand):
    """Positions of the matching frame starts on both streams, or None."""
    lsi = next_frame_start(beats, lsi, is_lsi_frame_start)
    cand = next_frame_start(cand_words, cand, is_cand_frame_start)
    while lsi is not None and cand is not None:
        lsi_frame = (beats[lsi].data >> 25) & 7
        cand_frame = (cand_words[cand] >> 24) & 7
        if lsi_frame == cand_frame:
            return lsi, cand
        if frame_behind(lsi_frame, cand_frame):
            cand = next_frame_start(cand_words, cand + 1, is_cand_frame_start)
        else:
            lsi = next_frame_start(beats, lsi + 1, is_lsi_frame_start)
    return None


def parse_streams(beats, cand_words):
    """Tile jobs and restarts in stream order, as the input unit sees them."""
    events = []
    jobs = 0
    frame = -1
    frame_number = 0
    column = 0
    row = 0
    first_row = True
    lsi = 0
    cand = 0
    aligned = False

    while True:
        if not aligned:
            positions = align(beats, cand_words, lsi, cand)
            if positions is None:
                break
            lsi, cand = positions
            aligned = True

        first = beats[lsi] if lsi < len(beats) else None
        if first is None:
            break
        bad = malformed_at(beats, lsi)
        if bad is None and lsi + TILE_ALL_BEATS > len(beats):
            break

        if first.frame_start:
            frame += 1
            frame_number = (first.data >> 25) & 7
            first_row = True
            column = 0
            row = 0
        elif first.row_start:
            first_row = False
            column = 0
            row += 1

        if bad is not None:
            events.append(Restart(lsi, bad, jobs))
            lsi = bad + 1
            cand += 1
            aligned = False
            continue

        if cand + CAND_PER_TILE > len(cand_words):
            break

        previous, tile, window = decode_tile_beats(beats[lsi:lsi + TILE_ALL_BEATS])
        data = TileInput(tile, window, previous, cand_words[cand:cand + CAND_PER_TILE], column,
                         first_row, first.frame_start, frame_number)
        events.append(TileJob(data, frame, row, lsi, cand))
        jobs += 1
        lsi += TILE_ALL_BEATS
        cand += CAND_PER_TILE
        column += 1

    return events


class StreamModel:
    """Consumes lsi beats and cand words the way the block does and gives its outputs."""

    def __init__(self, config=None, options=None, frame_configs=None):
        self.config = config or Config()
        self.options = options or StreamOptions()
        self.frame_configs = frame_configs or {}

    def run(self, beats, cand_words):
        out = StreamResult()
        events = parse_streams(beats, cand_words)
        above = [None] * MAX_COLUMNS
        valid = [False] * MAX_COLUMNS
        last_frame_above = [None] * MAX_COLUMNS

        for position, event in enumerate(events):
            if isinstance(event, Restart):
                out.restarts.append(event)
                out.restart_count += 1
                valid = [False] * MAX_COLUMNS
                continue

            data = event.data
            if data.frame_start:
                last_frame_above = [above[c] if valid[c] else None for c in range(MAX_COLUMNS)]
                valid = [False] * MAX_COLUMNS

            source = data.column
            if self.options.above_from_next_tile and position + 1 < len(events):
                following = events[position + 1]
                if isinstance(following, TileJob) and following.row == event.row \
                        and following.frame == event.frame:
                    source = following.data.column

            above_peaks = None
            if not data.first_row and valid[source]:
                above_peaks = above[source]
            elif self.options.keep_above_across_frames and data.first_row:
                above_peaks = last_frame_above[source]

            config = self.frame_configs.get(event.frame, self.config)
            result = process_tile(data, above_peaks, config, self.options)
            above[data.column] = result.peaks
            valid[data.column] = True

            for t, word in enumerate(result.spo_words):
                out.spo_beats.append((word, t == SPO_BEATS - 1))
            out.records.extend(result.records)
            out.tile_count += 1
            out.flag_count += 1 if result.flagged else 0
            out.tiles.append(ProcessedTile(event, result))

        return out
