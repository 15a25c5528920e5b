#!/usr/bin/env python3
# ============================================================================
# obmc_model.py : bit-exact reference model of the OBMC unit
# ============================================================================

import argparse
import sys

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

WINDOW_WEIGHTS = (1, 5, 14, 26, 38, 50, 59, 63, 63, 59, 50, 38, 26, 14, 5, 1)

FILTER_TAPS = (
    (0, 64, 0, 0),
    (-4, 54, 16, -2),
    (-4, 36, 36, -4),
    (-2, 16, 54, -4),
)

SAMPLE_MAX   = 1023
TILE_WIDTH   = 12
TILE_HEIGHT  = 4
TILE_BYTES   = 64
BEAT_BYTES   = 16
LUMA         = 0
CHROMA       = 1


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

class Geometry:
    def __init__(self, vw, vh, stride=None):
        if vw % 4 or not 8 <= vw <= 240:
            raise ValueError("VW must be a multiple of 4 from 8 to 240")
        if not 2 <= vh <= 135:
            raise ValueError("VH must lie from 2 to 135")
        self.vw = vw
        self.vh = vh
        self.stripe = vw // 4
        self.width = 8 * vw
        self.height = 8 * vh
        self.chroma_width = 4 * vw
        self.tile_columns = -(-self.width // TILE_WIDTH)
        minimum_stride = -(-2 * vw // 3)
        self.stride = minimum_stride if stride is None else stride
        if self.stride < minimum_stride:
            raise ValueError("STRIDE below ceil(2*VW/3)")

    def partition_of(self, j):
        return 3 if j == self.vw else j // self.stripe

    def partition_blocks(self, partition):
        columns = list(range(partition * self.stripe, (partition + 1) * self.stripe))
        if partition == 3:
            columns.append(self.vw)
        return [(i, j) for i in range(self.vh + 1) for j in columns]

    def output_blocks(self):
        s = self.stripe
        order = []
        for i in range(self.vh + 1):
            for k in range(s):
                order.extend((i, p * s + k) for p in range(4))
            order.append((i, self.vw))
        return order


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------

def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_pair(word):
    """Raw 64-bit pair to ((fx, fy), (bx, by))."""
    fields = [signed16(word >> shift) for shift in (0, 16, 32, 48)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def pack_pair(pair):
    (fx, fy), (bx, by) = pair
    word = 0
    for shift, value in zip((0, 16, 32, 48), (fx, fy, bx, by)):
        word |= (value & 0xFFFF) << shift
    return word


# ----------------------------------------------------------------------------
# Vector median
# ----------------------------------------------------------------------------

NEIGHBOUR_ORDER = ((0, 0), (-1, -1), (-1, 0), (-1, 1), (0, -1),
                   (0, 1), (1, -1), (1, 0), (1, 1))


def median_of(candidates):
    """Lowest-cost candidate of nine vectors, lowest index on a tie."""
    best_index = 0
    best_cost = None
    for index, (xk, yk) in enumerate(candidates):
        cost = sum(abs(xk - xm) + abs(yk - ym) for xm, ym in candidates)
        if best_cost is None or cost < best_cost:
            best_index, best_cost = index, cost
    return candidates[best_index]


def smooth_field(raw, rows, columns):
    """3x3 vector median of each field with edge replication."""
    smoothed = []
    for r in range(rows):
        row = []
        for c in range(columns):
            neighbours = [raw[clamp(r + dr, 0, rows - 1)][clamp(c + dc, 0, columns - 1)]
                          for dr, dc in NEIGHBOUR_ORDER]
            forward = median_of([pair[0] for pair in neighbours])
            backward = median_of([pair[1] for pair in neighbours])
            row.append((forward, backward))
        smoothed.append(row)
    return smoothed


def extend_field(smoothed):
    """Add the replicated column VW and row VH."""
    extended = [row + [row[-1]] for row in smoothed]
    extended.append(list(extended[-1]))
    return extended


# ----------------------------------------------------------------------------
# Windows and weights
# ----------------------------------------------------------------------------

class Window:
    def __init__(self, row, column):
        self.row = row
        self.column = column
        self.luma_x = [0] * 8
        self.chroma_x = [0] * 4
        self.weight_y = [0] * 8

    def weight(self, u, v):
        return self.luma_x[u] * self.weight_y[v]

    def chroma_weight(self, uc, v):
        return self.chroma_x[uc] * self.weight_y[v]


def block_windows(geometry, i, j):
    """Distinct windows of block (i, j): phase-1 windows first, window 4 last."""
    last_row, last_column = geometry.vh - 1, geometry.vw - 1
    final = (clamp(i, 0, last_row), clamp(j, 0, last_column))
    order = []
    for a, b in ((i - 1, j - 1), (i - 1, j), (i, j - 1), (i, j)):
        key = clamp(a, 0, last_row), clamp(b, 0, last_column)
        if key not in order and key != final:
            order.append(key)
    order.append(final)

    windows = []
    for row, column in order:
        window = Window(row, column)
        for b in (j - 1, j):
            if clamp(b, 0, last_column) != column:
                continue
            for u in range(8):
                window.luma_x[u] += WINDOW_WEIGHTS[u] if b == j else WINDOW_WEIGHTS[u + 8]
            for uc in range(4):
                window.chroma_x[uc] += WINDOW_WEIGHTS[2 * uc] if b == j else WINDOW_WEIGHTS[2 * uc + 8]
        for a in (i - 1, i):
            if clamp(a, 0, last_row) != row:
                continue
            for v in range(8):
                window.weight_y[v] += WINDOW_WEIGHTS[v] if a == i else WINDOW_WEIGHTS[v + 8]
        windows.append(window)
    return windows


# ----------------------------------------------------------------------------
# Reference frames
# ----------------------------------------------------------------------------

class Reference:
    """Luma plane and interleaved CbCr plane, both 8*VW samples wide."""

    def __init__(self, geometry, luma, chroma):
        self.geometry = geometry
        self.luma = luma
        self.chroma = chroma

    def plane(self, kind):
        return self.luma if kind == LUMA else self.chroma


def predict(rows, height, width, step, offset, positions, top, vector_x, vector_y):
    """4-tap prediction of len(positions) columns by 8 rows of one component.

    positions are sample coordinates in the component, width its sample
    count a row; a sample xs lies at index step*xs + offset of a stored row.
    """
    integer_x, phase_x = vector_x >> 2, vector_x & 3
    integer_y, phase_y = vector_y >> 2, vector_y & 3
    taps_x = FILTER_TAPS[phase_x]
    taps_y = FILTER_TAPS[phase_y]

    # Horizontal pass over 11 rows
    filtered = []
    for k in range(11):
        row = rows[clamp(top + integer_y - 1 + k, 0, height - 1)]
        values = []
        for x in positions:
            xi = x + integer_x
            total = 0
            for tap in range(4):
                xs = clamp(xi - 1 + tap, 0, width - 1)
                total += taps_x[tap] * row[step * xs + offset]
            values.append((total + 8) >> 4)
        filtered.append(values)

    # Vertical pass and clip
    prediction = []
    for v in range(8):
        values = []
        for column in range(len(positions)):
            total = sum(taps_y[tap] * filtered[v + tap][column] for tap in range(4))
            values.append(clamp((total + 128) >> 8, 0, SAMPLE_MAX))
        prediction.append(values)
    return prediction


def window_predictions(geometry, reference, i, j, vector):
    """Luma, Cb and Cr predictions of one window from one reference."""
    vx, vy = vector
    top = 8 * i - 4
    luma_positions = [8 * j - 4 + u for u in range(8)]
    chroma_positions = [4 * j - 2 + uc for uc in range(4)]
    chroma_vx = vx >> 1
    luma = predict(reference.luma, geometry.height, geometry.width, 1, 0,
                   luma_positions, top, vx, vy)
    cb = predict(reference.chroma, geometry.height, geometry.chroma_width, 2, 0,
                 chroma_positions, top, chroma_vx, vy)
    cr = predict(reference.chroma, geometry.height, geometry.chroma_width, 2, 1,
                 chroma_positions, top, chroma_vx, vy)
    return luma, cb, cr


# ----------------------------------------------------------------------------
# Blending and output beats
# ----------------------------------------------------------------------------

def block_samples(geometry, field, references, i, j):
    """Blended Y, Cb, Cr of output block (i, j) as 8 rows each."""
    luma = [[0] * 8 for _ in range(8)]
    cb = [[0] * 4 for _ in range(8)]
    cr = [[0] * 4 for _ in range(8)]
    for window in block_windows(geometry, i, j):
        pair = field[window.row][window.column]
        p0 = window_predictions(geometry, references[0], i, j, pair[0])
        p1 = window_predictions(geometry, references[1], i, j, pair[1])
        for v in range(8):
            for u in range(8):
                luma[v][u] += window.weight(u, v) * (p0[0][v][u] + p1[0][v][u])
            for uc in range(4):
                weight = window.chroma_weight(uc, v)
                cb[v][uc] += weight * (p0[1][v][uc] + p1[1][v][uc])
                cr[v][uc] += weight * (p0[2][v][uc] + p1[2][v][uc])

    def finish(sums):
        return [[(total + 4096) >> 13 for total in row] for row in sums]

    return finish(luma), finish(cb), finish(cr)


def block_beats(samples):
    """32 beats of four samples in output order."""
    luma, cb, cr = samples
    beats = []
    for v in range(8):
        beats.append(luma[v][0:4])
        beats.append(luma[v][4:8])
        beats.append([cb[v][0], cr[v][0], cb[v][1], cr[v][1]])
        beats.append([cb[v][2], cr[v][2], cb[v][3], cr[v][3]])
    return beats


def pack_beat(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= sample << (10 * k)
    return word


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def sample_area(geometry, kind, i, j, vector):
    """Clamped sample area (x0, x1, y0, y1) of a window's reads in a plane.

    x is the index in the stored row (interleaved for chroma).
    """
    vx, vy = vector
    if kind == LUMA:
        x0 = 8 * j - 5 + (vx >> 2)
        x1 = x0 + 10
    else:
        x0 = 2 * (4 * j - 3 + ((vx >> 1) >> 2))
        x1 = x0 + 13
    y0 = 8 * i - 5 + (vy >> 2)
    y1 = y0 + 10
    last_x = geometry.width - 1
    last_y = geometry.height - 1
    return (clamp(x0, 0, last_x), clamp(x1, 0, last_x),
            clamp(y0, 0, last_y), clamp(y1, 0, last_y))


def tile_area(geometry, kind, i, j, vector, tile_height=TILE_HEIGHT):
    """Tile columns and rows (tx0, tx1, ty0, ty1) that a window reads."""
    x0, x1, y0, y1 = sample_area(geometry, kind, i, j, vector)
    return (x0 // TILE_WIDTH, x1 // TILE_WIDTH, y0 // tile_height, y1 // tile_height)


def window_tiles(geometry, i, j, vector, tile_height=TILE_HEIGHT):
    """Tile keys (plane, tx, ty) of a window in slot-list order."""
    keys = []
    for kind in (LUMA, CHROMA):
        tx0, tx1, ty0, ty1 = tile_area(geometry, kind, i, j, vector, tile_height)
        for ty in range(ty0, ty1 + 1):
            for tx in range(tx0, tx1 + 1):
                keys.append((kind, tx, ty))
    return keys


def area_inside(inner, outer):
    return (outer[0] <= inner[0] and inner[1] <= outer[1]
            and outer[2] <= inner[2] and inner[3] <= outer[3])


def phase2_covering_window(geometry, field, i, j, tile_height=TILE_HEIGHT):
    """Index of the phase-1 window whose tile areas hold window 4's, or None."""
    windows = block_windows(geometry, i, j)
    final = field[windows[-1].row][windows[-1].column]
    for index, window in enumerate(windows[:-1]):
        pair = field[window.row][window.column]
        if all(area_inside(tile_area(geometry, kind, i, j, final[ref], tile_height),
                           tile_area(geometry, kind, i, j, pair[ref], tile_height))
               for ref in (0, 1) for kind in (LUMA, CHROMA)):
            return index
    return None


def needs_phase2(geometry, field, i, j, tile_height=TILE_HEIGHT):
    if len(block_windows(geometry, i, j)) == 1:
        return True
    return phase2_covering_window(geometry, field, i, j, tile_height) is None


def plane_memory(geometry, rows):
    """128-bit beats of a tiled plane from tile (0, 0) on, STRIDE tiles a row."""
    beats = []
    for ty in range(2 * geometry.vh):
        for tx in range(geometry.stride):
            for r in range(TILE_HEIGHT):
                row = rows[TILE_HEIGHT * ty + r]
                word = 0
                for k in range(TILE_WIDTH):
                    x = TILE_WIDTH * tx + k
                    if x < geometry.width:
                        word |= row[x] << (10 * k)
                beats.append(word)
    return beats


def plane_bytes(geometry):
    return geometry.stride * 2 * geometry.vh * TILE_BYTES


# ----------------------------------------------------------------------------
# Frame
# ----------------------------------------------------------------------------

class FrameResult:
    def __init__(self, geometry, field, blocks):
        self.geometry = geometry
        self.field = field
        self.blocks = blocks

    def output_beats(self):
        return [beat for key in self.geometry.output_blocks() for beat in self.blocks[key]]

    def partition_beats(self, partition):
        return [beat for key in self.geometry.partition_blocks(partition)
                for beat in self.blocks[key]]

    def partition_block_info(self, partition):
        """(i, j, distinct windows, needs phase 2) in processing order."""
        info = []
        for i, j in self.geometry.partition_blocks(partition):
            windows = len(block_windows(self.geometry, i, j))
            info.append((i, j, windows, needs_phase2(self.geometry, self.field, i, j)))
        return info


def run_frame(geometry, raw_pairs, references):
    """Smooth the raw field (raster list of pairs) and build every output block."""
    raw = [raw_pairs[r * geometry.vw:(r + 1) * geometry.vw] for r in range(geometry.vh)]
    field = extend_field(smooth_field(raw, geometry.vh, geometry.vw))
    blocks = {}
    for i in range(geometry.vh + 1):
        for j in range(geometry.vw + 1):
            blocks[(i, j)] = block_beats(block_samples(geometry, field, references, i, j))
    return FrameResult(geometry, field, blocks)


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def pattern_reference(geometry, seed):
    state = seed

    def sample():
        nonlocal state
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        return (state >> 8) & SAMPLE_MAX

    luma = [[sample() for _ in range(geometry.width)] for _ in range(geometry.height)]
    chroma = [[sample() for _ in range(geometry.width)] for _ in range(geometry.height)]
    return Reference(geometry, luma, chroma)


def selftest():
    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    geometry = Geometry(8, 2)
    reference = pattern_reference(geometry, 7)

    # Whole-sample vector returns the reference sample
    for i, j, vector in ((1, 3, (8, -4)), (0, 0, (-12, 20)), (2, 8, (400, -400))):
        luma, cb, cr = window_predictions(geometry, reference, i, j, vector)
        dx, dy = vector[0] >> 2, vector[1] >> 2
        chroma_whole = (vector[0] >> 1) & 3 == 0
        for v in range(8):
            ys = clamp(8 * i - 4 + v + dy, 0, geometry.height - 1)
            for u in range(8):
                xs = clamp(8 * j - 4 + u + dx, 0, geometry.width - 1)
                check(luma[v][u] == reference.luma[ys][xs], "whole-sample luma")
            for uc in range(4 if chroma_whole else 0):
                xs = clamp(4 * j - 2 + uc + (dx >> 1), 0, geometry.chroma_width - 1)
                check(cb[v][uc] == reference.chroma[ys][2 * xs], "whole-sample Cb")
                check(cr[v][uc] == reference.chroma[ys][2 * xs + 1], "whole-sample Cr")

    # Weights sum to 4096 at every sample
    for i in range(geometry.vh + 1):
        for j in range(geometry.vw + 1):
            windows = block_windows(geometry, i, j)
            for v in range(8):
                for u in range(8):
                    check(sum(w.weight(u, v) for w in windows) == 4096, "luma weight sum")
                for uc in range(4):
                    check(sum(w.chroma_weight(uc, v) for w in windows) == 4096,
                          "chroma weight sum")

    # Still picture gives the rounded average of the references
    references = (reference, pattern_reference(geometry, 11))
    still = run_frame(geometry, [((0, 0), (0, 0))] * (geometry.vw * geometry.vh), references)
    for (i, j), beats in still.blocks.items():
        for v in range(8):
            y = clamp(8 * i - 4 + v, 0, geometry.height - 1)
            expected = []
            for u in range(8):
                x = clamp(8 * j - 4 + u, 0, geometry.width - 1)
                expected.append((references[0].luma[y][x] + references[1].luma[y][x] + 1) >> 1)
            for uc in range(4):
                xc = clamp(4 * j - 2 + uc, 0, geometry.chroma_width - 1)
                for part in (0, 1):
                    expected.append((references[0].chroma[y][2 * xc + part]
                                     + references[1].chroma[y][2 * xc + part] + 1) >> 1)
            got = beats[4 * v] + beats[4 * v + 1] + beats[4 * v + 2] + beats[4 * v + 3]
            check(got[:8] == expected[:8] and got[8:] == expected[8:], "still average")

    # Folded windows match the sum over all four unclamped windows
    generator_state = [5]

    def component():
        generator_state[0] = (generator_state[0] * 69069 + 1) & 0xFFFFFFFF
        return (generator_state[0] >> 16) % 193 - 96

    pairs = [((component(), component()), (component(), component()))
             for _ in range(geometry.vw * geometry.vh)]
    moving = run_frame(geometry, pairs, references)
    for i, j in ((0, 0), (0, 5), (1, 0), (1, 4), (2, 8), (2, 3)):
        luma = [[0] * 8 for _ in range(8)]
        for a in (i - 1, i):
            for b in (j - 1, j):
                pair = moving.field[clamp(a, 0, geometry.vh - 1)][clamp(b, 0, geometry.vw - 1)]
                p0 = window_predictions(geometry, references[0], i, j, pair[0])[0]
                p1 = window_predictions(geometry, references[1], i, j, pair[1])[0]
                for v in range(8):
                    wy = WINDOW_WEIGHTS[v] if a == i else WINDOW_WEIGHTS[v + 8]
                    for u in range(8):
                        wx = WINDOW_WEIGHTS[u] if b == j else WINDOW_WEIGHTS[u + 8]
                        luma[v][u] += wx * wy * (p0[v][u] + p1[v][u])
        got = moving.blocks[(i, j)]
        for v in range(8):
            expected = [(total + 4096) >> 13 for total in luma[v]]
            check(got[4 * v] + got[4 * v + 1] == expected, "folded window weights")

    # Median tie rule
    a, b, far = (0, 0), (2, 0), (1, 100)
    check(median_of([far, b, b, b, b, a, a, a, a]) == b, "median tie, earlier neighbour wins")
    check(median_of([far, a, a, a, a, b, b, b, b]) == a, "median tie, earlier neighbour wins")
    c = (1, 1)
    check(median_of([c, a, b, a, b, c, a, c, b]) == c, "median tie, centre wins")
    check(median_of([(5, 5)] + [(0, 0)] * 5 + [(9, 9)] * 3) == (0, 0), "median lowest cost")

    if failures:
        for message in sorted(set(failures)):
            print("FAIL", message, "(%d)" % failures.count(message))
        return 1
    print("selftest passed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="OBMC reference model")
    parser.add_argument("--selftest", action="store_true", help="run the property checks")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
