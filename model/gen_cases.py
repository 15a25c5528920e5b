#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the bench cases under tests/cases
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import obmc_model as model
import counts

GENERATOR = "model/gen_cases.py"
NO_ERROR_TILE = 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Reference content
# ----------------------------------------------------------------------------

def triangle(t, period):
    """Triangle wave from -256 to 256."""
    phase = t % period
    half = period // 2
    value = phase if phase < half else period - phase
    return (value * 1024) // period - 256


def smooth_plane(width, height, seed):
    """10-bit samples with gradients, ridges, saturated plateaus and noise."""
    generator = random.Random(seed)
    period_x = generator.choice((22, 26, 34, 46))
    period_y = generator.choice((14, 18, 22, 30))
    period_d = generator.choice((9, 11, 13))
    gain_x = generator.randint(150, 300)
    gain_y = generator.randint(100, 250)
    gain_d = generator.randint(20, 80)
    offset_x = generator.randrange(period_x)
    offset_y = generator.randrange(period_y)
    rows = []
    for y in range(height):
        row = []
        for x in range(width):
            value = (512
                     + gain_x * triangle(x + offset_x, period_x) // 256
                     + gain_y * triangle(y + offset_y, period_y) // 256
                     + gain_d * triangle(x + 2 * y, period_d) // 256
                     + generator.randint(-24, 24))
            row.append(model.clamp(value, 0, model.SAMPLE_MAX))
        rows.append(row)

    # Hard-edged black and white patches, so the filters overshoot and clip
    for level in (0, model.SAMPLE_MAX, 0, model.SAMPLE_MAX):
        left = generator.randrange(width - 6)
        top = generator.randrange(height - 5)
        for y in range(top, top + 5):
            for x in range(left, left + 6):
                rows[y][x] = level
    return rows


def make_references(geometry, seed):
    references = []
    for ref in (0, 1):
        luma = smooth_plane(geometry.width, geometry.height, seed * 16 + 2 * ref)
        chroma = smooth_plane(geometry.width, geometry.height, seed * 16 + 2 * ref + 1)
        references.append(model.Reference(geometry, luma, chroma))
    return references


# ----------------------------------------------------------------------------
# Vector fields
# ----------------------------------------------------------------------------

def uniform_field(geometry, pair):
    return [pair] * (geometry.vw * geometry.vh)


def random_field(geometry, seed, limit):
    generator = random.Random(seed)

    def component():
        return generator.randint(-limit, limit)

    return [((component(), component()), (component(), component()))
            for _ in range(geometry.vw * geometry.vh)]


def edge_field(geometry):
    """Column pairs of large vectors, and vectors near -2.25 px at column 0."""
    runs = [
        (((-9, -9), (-9, 6)), ((-10, 3), (-9, -11))),
        (((800, -800), (-800, 800)), ((760, -700), (-720, 780))),
        (((-800, 600), (300, -800)), ((-640, 520), (200, -760))),
        (((800, 800), (-600, -800)), ((700, 720), (-560, -700))),
    ]
    pairs = []
    for r in range(geometry.vh):
        for c in range(geometry.vw):
            run = runs[min(c // 2, len(runs) - 1)]
            pairs.append(run[r % 2])
    return pairs


def quadrant_field(geometry, split_row, split_column):
    """Four motions meeting at block (split_row, split_column), whole pixels."""
    pairs = []
    for r in range(geometry.vh):
        for c in range(geometry.vw):
            dx = 0 if c < split_column else 24 * 4
            dy = 16 * 4 if r < split_row else 0
            pairs.append(((dx, dy), (dx, dy)))
    return pairs


def corner_field(geometry, pair, step, first_row, first_column):
    """One motion, and from (first_row, first_column) on the same moved by step."""
    (fx, fy), (bx, by) = pair
    sx, sy = step
    moved = ((fx + sx, fy + sy), (bx + sx, by + sy))
    return [moved if r >= first_row and c >= first_column else pair
            for r in range(geometry.vh) for c in range(geometry.vw)]


def reference_step_field(geometry, pair, step, first_row, first_column):
    """One motion, and from (first_row, first_column) on reference 1 moved by step."""
    forward, (bx, by) = pair
    sx, sy = step
    moved = (forward, (bx + sx, by + sy))
    return [moved if r >= first_row and c >= first_column else pair
            for r in range(geometry.vh) for c in range(geometry.vw)]


def row_shear_field(geometry, steps):
    return [((5, -3), (steps[min(r, len(steps) - 1)], 2))
            for r in range(geometry.vh) for c in range(geometry.vw)]


def class_field(geometry, classes, period_r, period_c):
    return [classes[(r % period_r) * period_c + (c % period_c)]
            for r in range(geometry.vh) for c in range(geometry.vw)]


def far_field(geometry):
    """Horizontal components at both ends of the vector range.

    Each value fills a row of four block columns, so the vector median keeps it.
    """
    groups = (
        (((32767, 5), (-32768, -3)), ((-32768, -6), (8216, 2))),
        (((8216, -1), (8192, 7)), ((16389, 3), (-32767, -4))),
    )
    return [groups[min(c // 4, len(groups) - 1)][r % 2]
            for r in range(geometry.vh) for c in range(geometry.vw)]


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, vw, vh, latency, reorder=0, backpressure=0,
                 error_tile=None, vector_gap=0, stride_pad=0, base_pad=0, seed=1):
        self.name = name
        self.geometry = model.Geometry(vw, vh, model.Geometry(vw, vh).stride + stride_pad)
        self.latency = latency
        self.reorder = reorder
        self.backpressure = backpressure
        self.error_tile = error_tile
        self.vector_gap = vector_gap
        self.base_pad = base_pad
        self.seed = seed

    def bases(self):
        spacing = -(-(model.plane_bytes(self.geometry) + 0x1000) // 0x1000) * 0x1000
        return [0x1000 + self.base_pad + k * spacing for k in range(4)]


def case_list():
    pan = Case("pan", 16, 4, latency=24, stride_pad=2, seed=2)
    pan.fields = [uniform_field(pan.geometry, ((5, -3), (-6, 2)))]

    # The pan at the product's width, with the height cut to keep the run short
    wide = Case("wide", 240, 4, latency=24, stride_pad=2, seed=2)
    wide.fields = [uniform_field(wide.geometry, ((5, -3), (-6, 2)))]

    still = Case("still", 8, 2, latency=8, seed=3)
    still.fields = [uniform_field(still.geometry, ((0, 0), (0, 0)))]

    rand = Case("random", 8, 3, latency=32, backpressure=1, vector_gap=2,
                base_pad=0x40, seed=4)
    rand.fields = [random_field(rand.geometry, 41, 24 * 4)]

    edges = Case("edges", 8, 16, latency=16, seed=5)
    edges.fields = [edge_field(edges.geometry)]

    two = Case("twoframes", 8, 2, latency=16, backpressure=2, seed=6)
    two.fields = [uniform_field(two.geometry, ((7, 2), (-7, -2))),
                  random_field(two.geometry, 61, 6 * 4)]

    # Four tile rows of reference below the meeting block are needed, so the
    # case is four rows high (at two rows the plane holds only 48 tiles)
    collide = Case("collide", 8, 4, latency=48, seed=7)
    collide.fields = [quadrant_field(collide.geometry, 1, 4)]

    burst = Case("burst", 8, 2, latency=200, reorder=1, backpressure=1, seed=8)
    burst.fields = [random_field(burst.geometry, 81, 12 * 4)]

    error = Case("error", 8, 2, latency=8, seed=3)
    error.fields = [uniform_field(error.geometry, ((0, 0), (0, 0)))]
    error.error_tile = (error.bases()[0] + model.TILE_BYTES) // model.TILE_BYTES

    shear = Case("shear", 8, 4, latency=16, seed=9)
    shear.fields = [row_shear_field(shear.geometry, (-97, 2, 94, 400))]

    crowd = Case("crowd", 8, 8, latency=16, seed=10)
    crowd.fields = [
        class_field(crowd.geometry, [((115, 29), (37, -19)), ((227, 61), (-24, 41)),
                                     ((143, 69), (-72, -84)), ((83, -40), (194, 62))], 2, 2),
        class_field(crowd.geometry, [((0, 0), (0, 0)), ((96, 64), (-96, -64)),
                                     ((192, 0), (-192, 0)), ((288, 64), (-288, -64))], 2, 2),
    ]

    # A horizontal component of 8,192 quarter-pels takes the chroma start past
    # 2047 from block column 1 on (8,216 at column 0), where it is saturated.
    # Every partition sees such components in both references, and partition 0
    # also sees the most negative one in both.
    far = Case("far", 8, 2, latency=16, seed=11)
    far.fields = [far_field(far.geometry)]
    right = Case("right", 8, 2, latency=16, seed=13)
    right.fields = [uniform_field(right.geometry, ((-5, 3), (32767, 6)))]

    # The median leaves (3, 3) as the only moved vector of its block, so its
    # window 4 reaches one tile row above the phase-1 windows, a row that
    # block (2, 3) has already fetched
    resident = Case("resident", 8, 5, latency=16, seed=14)
    resident.fields = [corner_field(resident.geometry, ((4, 0), (-4, 0)), (0, -16), 2, 3)]

    # Reference 0 keeps one motion, so window 4's reference-0 tiles are those
    # of the phase-1 windows, while reference 1 moves four tile rows down from
    # (2, 3) on. Where the two motions meet, an intake lookup of window 4 hits
    # in reference 0 and misses in reference 1.
    split = Case("split", 8, 5, latency=16, seed=15)
    split.fields = [reference_step_field(split.geometry, ((4, 0), (-4, 0)), (0, 64), 2, 3)]

    return [still, pan, wide, resident, split, rand, edges, two, collide, burst, error, shear, crowd,
            far, right]


# ----------------------------------------------------------------------------
# File writers
# ----------------------------------------------------------------------------

def write_hex(path, header_lines, items, digits):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % GENERATOR)
        for line in header_lines:
            handle.write("// %s\n" % line)
        for item in items:
            if isinstance(item, str):
                handle.write(item + "\n")
            else:
                handle.write("%0*x\n" % (digits, item))


def vector_beat(value, row, column, header):
    return value | (row << 64) | (column << 72) | (int(header) << 80)


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    geometry = case.geometry
    references = make_references(geometry, case.seed)
    bases = case.bases()
    results = [model.run_frame(geometry, field, references) for field in case.fields]
    title = "case %s, VW %d, VH %d, %d frame(s)" % (case.name, geometry.vw, geometry.vh,
                                                   len(results))

    # Configuration
    error_tile = NO_ERROR_TILE if case.error_tile is None else case.error_tile
    words = [
        (geometry.vw, "VW"), (geometry.vh, "VH"), (geometry.stride, "STRIDE"),
        (bases[0], "REF0_LUMA"), (bases[1], "REF0_CHROMA"),
        (bases[2], "REF1_LUMA"), (bases[3], "REF1_CHROMA"),
        (len(results), "FRAMES"), (case.latency, "AXI max latency, cycles"),
        (case.reorder, "reorder and interleave enable"),
        (case.backpressure, "pixel backpressure: 0 none, 1 random 50%, 2 long stall"),
        (error_tile, "SLVERR tile, byte address / 64"),
        (case.vector_gap, "vector valid gap, cycles"),
    ]
    write_hex(os.path.join(folder, "config.hex"), [title],
              ["%08x // %s" % (value, name) for value, name in words], 8)

    # Raw vectors
    write_hex(os.path.join(folder, "vectors.hex"), [title + ", raster order"],
              [model.pack_pair(pair) for field in case.fields for pair in field], 16)

    # Memory image
    lines = []
    planes = [references[0].luma, references[0].chroma, references[1].luma, references[1].chroma]
    names = ["REF0_LUMA", "REF0_CHROMA", "REF1_LUMA", "REF1_CHROMA"]
    for base, rows, name in zip(bases, planes, names):
        lines.append("// %s" % name)
        lines.append("@%x" % (base // model.BEAT_BYTES))
        lines.extend("%032x" % beat for beat in model.plane_memory(geometry, rows))
    write_hex(os.path.join(folder, "memory.hex"), [title, "address in 16-byte words"], lines, 32)

    # Smoothed field
    beats = []
    for result in results:
        beats.append(vector_beat(geometry.vw | (geometry.vh << 8), 0, 0, True))
        for row in range(geometry.vh + 1):
            for column in range(geometry.vw + 1):
                pair = model.pack_pair(result.field[row][column])
                beats.append(vector_beat(pair, row, column, False))
    write_hex(os.path.join(folder, "smoothed.hex"), [title, "header then extended field"],
              beats, 21)

    # Pixels
    write_hex(os.path.join(folder, "expected.hex"), [title, "output order"],
              [model.pack_beat(beat) for result in results for beat in result.output_beats()],
              10)
    for partition in range(4):
        write_hex(os.path.join(folder, "expected_p%d.hex" % partition),
                  [title, "partition %d processing order" % partition],
                  [model.pack_beat(beat) for result in results
                   for beat in result.partition_beats(partition)], 10)
        info = [(i << 12) | (j << 4) | (windows << 1) | int(phase2)
                for result in results
                for i, j, windows, phase2 in result.partition_block_info(partition)]
        write_hex(os.path.join(folder, "blocks_p%d.hex" % partition),
                  [title, "partition %d: i, j, distinct windows, needs phase 2" % partition],
                  info, 5)

    # Counts
    with open(os.path.join(folder, "counts.txt"), "w") as handle:
        handle.write("// generated by %s, do not edit\n" % GENERATOR)
        handle.write("// %s\n" % title)
        for number, result in enumerate(results):
            handle.write(counts.case_report(geometry, result.field, number))


def main():
    parser = argparse.ArgumentParser(description="write the bench cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    arguments = parser.parse_args()
    for case in case_list():
        if arguments.names and case.name not in arguments.names:
            continue
        write_case(case, arguments.out)
        print("wrote", case.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
