#!/usr/bin/env python3
# ============================================================================
# counts.py : per-block cycle and resource counts of the OBMC unit
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import obmc_model as model

TABLE_WORDS     = 208
PAIR_WORDS      = 6
FILTER_ROWS     = 11
SAMPLES_WINDOW  = 128
LOOKUP_SPACING  = 3
REQUESTS_AHEAD  = 2
STORE_COLUMNS   = 61
PARTITIONS      = 4
BLOCK_BUDGET    = 256

# First-beat path after the first pair read leaves R0
FIRST_BEAT_STAGES = ("R1", "R2", "R3", "R4", "H1", "H2", "V1", "V2", "B1", "B2", "output register")
LATENCY_LIMIT = 18


# ----------------------------------------------------------------------------
# Requests
# ----------------------------------------------------------------------------

class Request:
    def __init__(self, block, phase, windows, tiles):
        self.block = block
        self.phase = phase
        self.windows = windows
        self.tiles = tiles


def partition_requests(geometry, field, partition, tile_height):
    """Requests of one partition in order, tile keys per reference."""
    requests = []
    for i, j in geometry.partition_blocks(partition):
        windows = model.block_windows(geometry, i, j)
        pairs = [field[w.row][w.column] for w in windows]
        phase2 = model.needs_phase2(geometry, field, i, j, tile_height)

        def tiles_of(selected):
            return [[key for pair in selected
                     for key in model.window_tiles(geometry, i, j, pair[ref], tile_height)]
                    for ref in (0, 1)]

        if len(windows) > 1:
            requests.append(Request((i, j), 1, len(windows) - 1, tiles_of(pairs[:-1])))
        if phase2:
            requests.append(Request((i, j), 2, 1, tiles_of(pairs[-1:])))
    return requests


# ----------------------------------------------------------------------------
# Tile table
# ----------------------------------------------------------------------------

class SlotTable:
    def __init__(self, slots):
        self.keys = [None] * slots
        self.uses = [0] * slots
        self.index = {}
        self.last_allocation = slots - 1
        self.slots = slots

    def held(self):
        return sum(1 for use in self.uses if use)

    def lookup(self, tiles, position, taken):
        """Look up tiles from position on; returns (position, misses).

        Stops early when a miss finds no free slot.
        """
        misses = 0
        while position < len(tiles):
            key = tiles[position]
            slot = self.index.get(key)
            if slot is None:
                slot = self.free_slot()
                if slot is None:
                    break
                if self.keys[slot] is not None:
                    del self.index[self.keys[slot]]
                self.keys[slot] = key
                self.index[key] = slot
                self.last_allocation = slot
                misses += 1
            if slot not in taken:
                taken.add(slot)
                self.uses[slot] += 1
            position += 1
        return position, misses

    def free_slot(self):
        for step in range(1, self.slots + 1):
            slot = (self.last_allocation + step) % self.slots
            if self.uses[slot] == 0:
                return slot
        return None

    def release(self, taken):
        for slot in taken:
            self.uses[slot] -= 1


# ----------------------------------------------------------------------------
# Per-block counts
# ----------------------------------------------------------------------------

class BlockCounts:
    def __init__(self, block, windows, phase2):
        self.block = block
        self.windows = windows
        self.phase2 = phase2
        self.lookups = [0, 0]
        self.lookup_cycles = [0, 0]
        self.new_tiles = [0, 0]
        self.pair_reads = [0, 0]
        self.vector_accesses = [0, 0]
        self.held_peak = [0, 0]
        self.demand_peak = 0
        self.slot_waits = 0
        self.own_tiles = [0, 0]
        self.first_beat_reads = 0
        self.deadlock = False
        self.tile_height = model.TILE_HEIGHT

    def r_beats(self):
        return self.tile_height * sum(self.new_tiles)

    def bank_cycles(self, ref):
        return self.pair_reads[ref] + self.tile_height * self.new_tiles[ref] + self.vector_accesses[ref]

    def lane_cycles(self, lanes):
        return -(-SAMPLES_WINDOW * self.windows // (lanes // 2))

    def block_time(self, lanes):
        return max(self.lane_cycles(lanes), self.bank_cycles(0), self.bank_cycles(1),
                   PARTITIONS * self.r_beats())

    def first_beat_latency(self):
        return 1 + self.first_beat_reads + len(FIRST_BEAT_STAGES) - 1


def words_spanned(x0, x1):
    return x1 // PAIR_WORDS - x0 // PAIR_WORDS + 1


def window_pair_reads(geometry, i, j, vector):
    reads = 0
    for kind in (model.LUMA, model.CHROMA):
        x0, x1, _, _ = model.sample_area(geometry, kind, i, j, vector)
        reads += FILTER_ROWS * -(-words_spanned(x0, x1) // 2)
    return reads


def first_beat_pair_reads(geometry, i, j, vector):
    """Pair reads of the four luma rows behind samples Y(0..3, 0)."""
    x0 = model.clamp(8 * j - 5 + (vector[0] >> 2), 0, geometry.width - 1)
    x1 = model.clamp(8 * j + 1 + (vector[0] >> 2), 0, geometry.width - 1)
    return 4 * -(-words_spanned(x0, x1) // 2)


def store_entry_bank(geometry, partition, row, column):
    local = column - partition * geometry.stripe + 1
    entry = (row % 3) * STORE_COLUMNS + local
    return entry % 4


def block_counts(geometry, field, tile_height=model.TILE_HEIGHT, slots=None):
    """Counts of every block, keyed by (i, j)."""
    if slots is None:
        slots = TABLE_WORDS // tile_height
    results = {}
    for partition in range(PARTITIONS):
        blocks = geometry.partition_blocks(partition)
        for i, j in blocks:
            windows = model.block_windows(geometry, i, j)
            counts = BlockCounts((i, j), len(windows),
                                 model.needs_phase2(geometry, field, i, j, tile_height))
            counts.tile_height = tile_height
            final = field[windows[-1].row][windows[-1].column]
            for ref in (0, 1):
                for window in windows:
                    pair = field[window.row][window.column]
                    counts.pair_reads[ref] += window_pair_reads(geometry, i, j, pair[ref])
            counts.first_beat_reads = max(first_beat_pair_reads(geometry, i, j, final[ref])
                                          for ref in (0, 1))

            # Vector store: one write per stored vector and two reads per window
            for window in windows:
                bank = store_entry_bank(geometry, partition, window.row, window.column)
                counts.vector_accesses[bank // 2] += 2
            if i < geometry.vh and j < geometry.vw:
                columns = [j]
                if j == partition * geometry.stripe and partition > 0:
                    columns.append(j - 1)
                for column in columns:
                    bank = store_entry_bank(geometry, partition, i, column)
                    counts.vector_accesses[bank // 2] += 1
            results[(i, j)] = counts

        simulate_tables(partition_requests(geometry, field, partition, tile_height),
                        results, slots)
    return results


def simulate_tables(requests, results, slots):
    """Untimed run of one partition's two tables.

    The read path takes requests in order. A request is looked up once the
    read of the request two places before it has begun, so at most two
    requests wait for a token. A lookup that finds no free slot waits until
    a release.
    """
    tables = [SlotTable(slots), SlotTable(slots)]
    taken = [[set(), set()] for _ in requests]
    positions = [[0, 0] for _ in requests]
    last_issue = [{}, {}]
    clock = [0, 0]
    looked_up = 0
    started = 0
    waiting = False

    for request in requests:
        counts = results[request.block]
        for ref in (0, 1):
            counts.lookups[ref] += len(request.tiles[ref])
            counts.own_tiles[ref] = max(counts.own_tiles[ref], len(set(request.tiles[ref])))

    def lookup_ahead():
        nonlocal looked_up, waiting
        while looked_up < len(requests) and looked_up < started + REQUESTS_AHEAD:
            request = requests[looked_up]
            counts = results[request.block]
            complete = True
            for ref in (0, 1):
                tiles = request.tiles[ref]
                start = positions[looked_up][ref]
                end, misses = tables[ref].lookup(tiles, start, taken[looked_up][ref])
                positions[looked_up][ref] = end
                counts.new_tiles[ref] += misses
                for key in tiles[start:end]:
                    issue = max(clock[ref] + 1, last_issue[ref].get(key, -LOOKUP_SPACING) + LOOKUP_SPACING)
                    counts.lookup_cycles[ref] += issue - clock[ref]
                    clock[ref] = issue
                    last_issue[ref][key] = issue
                if end < len(tiles):
                    complete = False
            if not complete:
                if not waiting:
                    counts.slot_waits += 1
                waiting = True
                return
            waiting = False
            looked_up += 1

    lookup_ahead()
    while started < len(requests):
        if looked_up <= started:
            results[requests[started].block].deadlock = True
            return False
        request = requests[started]
        started += 1
        lookup_ahead()

        # Occupancy while this request is read
        counts = results[request.block]
        for ref in (0, 1):
            counts.held_peak[ref] = max(counts.held_peak[ref], tables[ref].held())
            demand = set()
            for index in range(started - 1, min(len(requests), started - 1 + REQUESTS_AHEAD + 1)):
                demand.update(requests[index].tiles[ref])
            counts.demand_peak = max(counts.demand_peak, len(demand))

        # Release after the request's windows are read
        for ref in (0, 1):
            tables[ref].release(taken[started - 1][ref])
        lookup_ahead()
    return True


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

def uniform_raw(geometry, pair):
    return [pair] * (geometry.vw * geometry.vh)


def random_raw(geometry, seed, limit):
    generator = random.Random(seed)
    return [tuple((generator.randint(-limit, limit), generator.randint(-limit, limit))
                  for _ in (0, 1)) for _ in range(geometry.vw * geometry.vh)]


def quadrant_raw(geometry, split_row, split_column):
    pairs = []
    for r in range(geometry.vh):
        for c in range(geometry.vw):
            dx = 0 if c < split_column else 96
            dy = 64 if r < split_row else 0
            pairs.append(((dx, dy), (dx, dy)))
    return pairs


def smoothed(geometry, raw):
    rows = [raw[r * geometry.vw:(r + 1) * geometry.vw] for r in range(geometry.vh)]
    return model.extend_field(model.smooth_field(rows, geometry.vh, geometry.vw))


def workloads():
    """(name, geometry, field, block selector) of the analysed workloads."""
    geometry = model.Geometry(240, 12)

    def interior(counts):
        return counts.windows == 4

    def distinct(field):
        def select(counts):
            i, j = counts.block
            if counts.windows != 4:
                return False
            return len({field[a][b] for a in (i - 1, i) for b in (j - 1, j)}) == 4
        return select

    def around_meeting(counts):
        i, j = counts.block
        return abs(i - 6) <= 1 and abs(j - 130) <= 1

    pan = smoothed(geometry, uniform_raw(geometry, ((5, -3), (-6, 2))))
    still = smoothed(geometry, uniform_raw(geometry, ((0, 0), (0, 0))))
    scattered = smoothed(geometry, random_raw(geometry, 17, 96))
    collide = smoothed(geometry, quadrant_raw(geometry, 6, 130))
    far = smoothed(geometry, random_raw(geometry, 23, 800))
    return [
        ("pan (+5,-3) (-6,+2) quarter-pel", geometry, pan, interior),
        ("still", geometry, still, interior),
        ("four distinct window vectors, random within 24 px", geometry, scattered,
         distinct(scattered)),
        ("collide at block (6,130), 3x3 blocks around it", geometry, collide, around_meeting),
        ("far past the edges, random within 200 px", geometry, far, interior),
    ]


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def mean(values):
    return sum(values) / len(values) if values else 0.0


def summary(selected, lanes_list):
    """(name, mean, maximum) of each count over the selected blocks."""
    rows = []

    def add(name, values):
        rows.append((name, mean(values), max(values)))

    add("distinct windows", [c.windows for c in selected])
    add("phase-2 requests", [int(c.phase2) for c in selected])
    add("R beats, both references", [c.r_beats() for c in selected])
    add("R channel cycles, 4 partitions", [PARTITIONS * c.r_beats() for c in selected])
    add("pair reads, busier pair", [max(c.pair_reads) for c in selected])
    add("fill writes, busier pair", [c.tile_height * max(c.new_tiles) for c in selected])
    add("vector store accesses, 4 banks", [sum(c.vector_accesses) for c in selected])
    add("bank cycles, busier pair", [max(c.bank_cycles(0), c.bank_cycles(1)) for c in selected])
    add("lookups, one table", [max(c.lookups) for c in selected])
    add("lookup cycles with stalls", [max(c.lookup_cycles) for c in selected])
    add("lookup stall cycles", [max(a - b for a, b in zip(c.lookup_cycles, c.lookups))
                                for c in selected])
    add("slots held, one table", [max(c.held_peak) for c in selected])
    add("slot demand of 3 requests", [c.demand_peak for c in selected])
    add("requests waiting for a slot", [c.slot_waits for c in selected])
    add("tiles of largest request", [max(c.own_tiles) for c in selected])
    for lanes in lanes_list:
        add("lane cycles, LANES %d" % lanes, [c.lane_cycles(lanes) for c in selected])
    for lanes in lanes_list:
        add("block time, LANES %d" % lanes, [c.block_time(lanes) for c in selected])
    add("first-beat latency", [c.first_beat_latency() for c in selected])
    return rows


def sustained_time(selected, lanes):
    """Block time when buffers absorb the variation between blocks."""
    return max(mean([c.lane_cycles(lanes) for c in selected]),
               mean([max(c.bank_cycles(0), c.bank_cycles(1)) for c in selected]),
               mean([PARTITIONS * c.r_beats() for c in selected]))


def print_tables(tile_heights=(4, 8), lanes_list=(2, 4, 6), out=sys.stdout):
    for name, geometry, field, select in workloads():
        columns = []
        for tile_height in tile_heights:
            results = block_counts(geometry, field, tile_height)
            selected = [c for c in results.values() if select(c)]
            deadlocks = [c.block for c in results.values() if c.deadlock]
            columns.append((tile_height, summary(selected, lanes_list), selected, deadlocks,
                            sum(c.slot_waits for c in results.values()),
                            max(c.demand_peak for c in results.values())))

        out.write("\n%s, VW %d, VH %d\n" % (name, geometry.vw, geometry.vh))
        heading = "%-34s" % "per block"
        for tile_height in tile_heights:
            heading += "   %6s %6s" % ("12x%d" % tile_height, "max")
        out.write(heading + "\n" + "-" * len(heading) + "\n")
        # A deadlocked table leaves the later blocks uncounted, so no figures
        for index in range(len(columns[0][1])):
            line = "%-34s" % columns[0][1][index][0]
            for column in columns:
                _, average, largest = column[1][index]
                if column[3]:
                    line += "   %13s" % "deadlock"
                else:
                    line += "   %6.1f %6d" % (average, largest)
            out.write(line + "\n")
        for lanes in lanes_list:
            line = "%-34s" % ("sustained block time, LANES %d" % lanes)
            for column in columns:
                if column[3]:
                    line += "   %13s" % "deadlock"
                else:
                    line += "   %6.1f %6s" % (sustained_time(column[2], lanes), "")
            out.write(line + "\n")
        for tile_height, _, selected, deadlocks, waits, demand in columns:
            out.write("12x%d: %d slots a table, %d blocks selected; whole frame: %d requests "
                      "waited for a slot, slot demand up to %d" % (
                          tile_height, TABLE_WORDS // tile_height, len(selected), waits, demand))
            if deadlocks:
                out.write(", DEADLOCK at block %s" % (deadlocks[0],))
            out.write("\n")


def print_pan_sweep(out=sys.stdout):
    """R beats a block in a pan for every vertical whole-pixel offset."""
    geometry = model.Geometry(240, 12)
    out.write("\nR beats per block (both references) in a pan (+5, 4*dy+1), mean of the "
              "interior blocks\n")
    out.write("%-8s %8s %8s\n" % ("dy", "12x4", "12x8"))
    totals = [0, 0]
    for dy in range(8):
        vector = (5, 4 * dy + 1)
        field = smoothed(geometry, uniform_raw(geometry, (vector, vector)))
        line = "%-8d" % dy
        for index, tile_height in enumerate((4, 8)):
            results = block_counts(geometry, field, tile_height)
            beats = mean([c.r_beats() for c in results.values() if c.windows == 4])
            totals[index] += beats
            line += " %8.1f" % beats
        out.write(line + "\n")
    out.write("%-8s %8.1f %8.1f\n" % ("mean", totals[0] / 8, totals[1] / 8))


def print_latency(out=sys.stdout):
    out.write("\nfirst output beat (cycle 0: last token beat or last vector on the input port)\n")
    rows = [("input register, R0 of luma row 0", 1)]
    rows += [("R0 of luma row %d" % n, 1 + n) for n in (1, 2, 3)]
    for offset, stage in enumerate(FIRST_BEAT_STAGES, start=1):
        rows.append(("%s of luma row 3" % stage, 4 + offset))
    for name, cycle in rows:
        out.write("  %-34s %3d\n" % (name, cycle))
    out.write("  limit %d, margin %d\n" % (LATENCY_LIMIT, LATENCY_LIMIT - rows[-1][1]))


def case_report(geometry, field, frame):
    """Per-block counts of one frame of a bench case."""
    results = block_counts(geometry, field)
    lines = ["", "frame %d" % frame,
             "%-3s %-8s %3s %2s %5s %5s %5s %5s %5s %5s %5s %5s %5s %4s" % (
                 "p", "block", "win", "p2", "look0", "look1", "new0", "new1", "Rbeat",
                 "bank0", "bank1", "held", "time4", "lat")]
    for partition in range(PARTITIONS):
        for key in geometry.partition_blocks(partition):
            c = results[key]
            lines.append("%-3d %-8s %3d %2d %5d %5d %5d %5d %5d %5d %5d %5d %5d %4d" % (
                partition, "%d,%d" % key, c.windows, int(c.phase2), c.lookups[0], c.lookups[1],
                c.new_tiles[0], c.new_tiles[1], c.r_beats(), c.bank_cycles(0), c.bank_cycles(1),
                max(c.held_peak), c.block_time(4), c.first_beat_latency()))
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="OBMC per-block counts")
    parser.parse_args()
    print_tables()
    print_pan_sweep()
    print_latency()
    return 0


if __name__ == "__main__":
    sys.exit(main())
