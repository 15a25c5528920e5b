#!/usr/bin/env python3
# =============================================================================
# metal_fill.py : tiled density fill in a level's top cell
# =============================================================================
"""Usage:

    python3 scripts/metal_fill.py --gds IN.gds --out OUT.gds \\
        --layers Metal1,Metal2,Metal3,Metal4,Metal5,TopMetal1 \\
        [--reserved Metal5:1.68:0.34] [--reserved TopMetal2:37.8:4.5:13.6,30.08] \
        [--tile 48] [--jobs 4] [--report FILE]

Fill goes on the kit's filler datatype (22) of each layer, in the top cell.
Each tile's free area is cut into pieces; the tile takes the sparsest cut
that brings it to the layer's target density, or the densest one where none
does.
"""

import argparse
import collections
import math
import multiprocessing
import os
import sys

import klayout.db as db


class FillError(Exception):
    pass


# -----------------------------------------------------------------------------
# Layer rules
# -----------------------------------------------------------------------------
# Values from the kit's rule decks (sections 5.6, 5.9, 5.16 to 5.18 and 5.22
# to 5.26). keep: (layer, datatype) and the space that fill keeps to it;
# width: least fill width; space: between fill shapes; levels: (largest
# piece, gap between pieces) from the sparsest to the densest.
Layer = collections.namedtuple("Layer", "name number keep outlines blocks width space levels target limits cut")

TRANS = (26, 0)


# cut: the axis whose cut lines come first, across the routing direction,
# so that the free strips between wires are cut no more than they must.
def metal(name, number, cut):
    keep = [((number, 0), 0.42), ((number, 2), 0.42), ((number, 23), 0.42), (TRANS, 1.0)]
    levels = [(2.0, 3.0), (3.0, 1.5), (3.0, 1.2), (4.0, 1.0), (5.0, 0.42)]
    return Layer(name, number, keep, None, 0.42, 1.0, 0.42, levels, 0.45, (0.35, 0.60), cut)


def top_metal(name, number, cut):
    keep = [((number, 0), 3.0), ((number, 2), 3.0), ((number, 23), 3.0), (TRANS, 4.9)]
    levels = [(5.0, 10.0), (8.0, 6.0), (8.0, 4.0), (10.0, 3.0)]
    return Layer(name, number, keep, None, 3.0, 5.0, 3.0, levels, 0.40, (0.25, 0.70), cut)


# Front-end fill keeps clear of every cell outline, so that no device layer
# is drawn over a cell, and of the wells, implants and contacts around them.
WELLS = [((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5), (TRANS, 1.1)]
ACTIV_KEEP = [((1, 0), 0.42), ((1, 23), 0.42), ((5, 0), 1.1), ((6, 0), 1.1)] + WELLS
GATPOLY_KEEP = [((5, 0), 1.1), ((5, 23), 1.1), ((1, 0), 1.1), ((1, 22), 0.5), ((6, 0), 1.1), ((14, 0), 1.1),
                ((7, 21), 1.1), ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1), ((46, 21), 1.5), (TRANS, 1.1)]

LAYERS = {
    "Metal1": metal("Metal1", 8, "xy"),
    "Metal2": metal("Metal2", 10, "yx"),
    "Metal3": metal("Metal3", 30, "xy"),
    "Metal4": metal("Metal4", 50, "yx"),
    "Metal5": metal("Metal5", 67, "xy"),
    "TopMetal1": top_metal("TopMetal1", 126, "yx"),
    "TopMetal2": top_metal("TopMetal2", 134, "xy"),
    "Activ": Layer("Activ", 1, ACTIV_KEEP, 0.1, 0.42, 1.0, 0.42, [(2.0, 2.0), (3.0, 1.0), (5.0, 0.42)],
                   0.40, (0.35, 0.55), "xy"),
    "GatPoly": Layer("GatPoly", 5, GATPOLY_KEEP, 0.1, 1.1, 0.7, 0.8, [(2.0, 3.0), (5.0, 0.8)],
                     0.20, (0.15, 1.0), "xy"),
}
FILL_DATATYPE = 22
DIE_OUTLINE = (189, 4)


def arguments():
    parser = argparse.ArgumentParser(description="Add tiled density fill to the top cell of a GDS.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--layers", required=True, help="comma list of " + ", ".join(LAYERS))
    parser.add_argument("--reserved", action="append", default=[], metavar="LAYER:PERIOD:HALF[:CENTRES]",
                        help="horizontal tracks every PERIOD um from the die's lower edge, kept free HALF um each side")
    parser.add_argument("--tile", type=float, default=48.0, help="tile edge in um")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--report")
    args = parser.parse_args()
    args.layers = [name for name in args.layers.split(",") if name]
    unknown = [name for name in args.layers if name not in LAYERS]
    if unknown or not args.layers:
        parser.error("unknown layer " + ", ".join(unknown) if unknown else "no layer given")
    if "GatPoly" in args.layers and "Activ" in args.layers and args.layers.index("GatPoly") < args.layers.index("Activ"):
        parser.error("Activ must come before GatPoly, whose fill keeps clear of it")
    reserved = {}
    for entry in args.reserved:
        try:
            name, period, half, *centres = entry.split(":")
            centres = [float(value) for value in centres[0].split(",")] if centres else [0.0]
            if len(centres) < 1 or float(period) <= 0 or float(half) <= 0:
                raise ValueError
            reserved[name] = (float(period), float(half), centres)
        except (ValueError, IndexError):
            parser.error(f"--reserved {entry}: expected LAYER:PERIOD:HALF or LAYER:PERIOD:HALF:CENTRE,...")
        if name not in LAYERS:
            parser.error(f"--reserved {entry}: unknown layer {name}")
    args.reserved = reserved
    if args.tile < 20 or args.jobs < 1:
        parser.error("--tile must be 20 um or more, and --jobs 1 or more")
    return args


# -----------------------------------------------------------------------------
# Design view
# -----------------------------------------------------------------------------
class Design:
    def __init__(self, path, top_name):
        self.layout = db.Layout()
        self.layout.read(path)
        tops = self.layout.top_cells()
        if top_name:
            if not self.layout.has_cell(top_name):
                raise FillError(f"{path} has no cell {top_name}")
            self.top = self.layout.cell(top_name)
        elif len(tops) == 1:
            self.top = tops[0]
        else:
            raise FillError(f"{path} has {len(tops)} top cells; name one with --top")
        self.dbu = self.layout.dbu
        # The top cell's own outline, since the cells below carry theirs too
        outline = self.layout.find_layer(*DIE_OUTLINE)
        self.die = db.Region(self.top.shapes(outline)).bbox() if outline is not None else db.Box()
        if self.die.empty():
            raise FillError(f"{path}: top cell {self.top.name} has no die outline on {DIE_OUTLINE[0]}/{DIE_OUTLINE[1]}")
        self.children = self.placed_children()

    def units(self, value):
        return round(value / self.dbu)

    def placed_children(self):
        """Outline of every cell placed in the top cell, with the master's index."""
        outline = self.layout.find_layer(*DIE_OUTLINE)
        placed = []
        for instance in self.top.each_inst():
            cell = instance.cell
            if cell.name.startswith("VIA"):
                continue
            box = cell.bbox_per_layer(outline) if outline is not None else db.Box()
            if box.empty():
                box = cell.bbox()
            for trans in instance.cell_inst.each_trans():
                placed.append((cell.cell_index(), box.transformed(trans)))
        return placed

    def layer_index(self, number, datatype):
        return self.layout.find_layer(number, datatype)

    def block_keepout(self, rule):
        """Placed blocks that draw on the layer themselves: their outlines and
        their own density on it, and the block masters."""
        drawn = [self.layer_index(rule.number, datatype) for datatype in (0, 2, FILL_DATATYPE)]
        drawn = [index for index in drawn if index is not None]
        density = {}
        blocks = []
        for index, box in self.children:
            if index not in density:
                density[index] = self.block_density(self.layout.cell(index), drawn)
            if density[index] is not None:
                blocks.append((box, density[index]))
        return blocks, [index for index, value in density.items() if value is not None]

    def block_density(self, cell, drawn):
        """Density of a block on the layer, or None for a row cell or a block without the layer."""
        outline = cell.bbox()
        if outline.height() * self.dbu <= 20.0 or all(cell.bbox_per_layer(layer).empty() for layer in drawn):
            return None
        region = db.Region()
        for layer in drawn:
            region.insert(cell.begin_shapes_rec(layer))
        return region.merged().area() / outline.area()

    def cell_keepout(self):
        return [box for _, box in self.children]


# -----------------------------------------------------------------------------
# Tile fill
# -----------------------------------------------------------------------------
def cut_lines(design, axis, size, gap, window):
    """Gaps of the given width every size + gap, on a grid fixed to the die;
    axis x gives upright gaps, axis y level ones."""
    pitch, gap = design.units(size + gap), design.units(gap)
    lower, upper = (window.left, window.right) if axis == "x" else (window.bottom, window.top)
    origin = design.die.left if axis == "x" else design.die.bottom
    lines = db.Region()
    at = origin + math.floor((lower - origin) / pitch) * pitch
    while at - gap < upper:
        if axis == "x":
            lines.insert(db.Box(at - gap, window.bottom, at, window.top))
        else:
            lines.insert(db.Box(window.left, at - gap, window.right, at))
        at += pitch
    return lines


def pieces(design, rule, allowed, size, gap, window):
    """Fill of one level: the allowed area cut into pieces of at most size,
    without slivers or pieces too close to one another."""
    first, second = rule.cut
    found = allowed - cut_lines(design, first, size, gap, window)
    limit = design.units(size) + 1
    large = found.with_bbox_width(limit, None, False) if second == "x" else found.with_bbox_height(limit, None, False)
    if not large.is_empty():
        found = (found - large) + (large - cut_lines(design, second, size, gap, window))
    half = design.units(rule.width / 2) - 1
    found = found.sized(-half).sized(half) & allowed
    space, width = design.units(rule.space), design.units(rule.width)
    for _ in range(4):
        faults = found.space_check(space).polygons(1) + found.width_check(width).polygons(1)
        if faults.is_empty():
            return found
        found = found.not_interacting(faults)
    raise FillError(f"{rule.name}: fill pieces still too close or too narrow in tile {window}")


def shapes_near(design, layer, box, skipped):
    region = db.Region()
    if layer is None:
        return region
    shapes = design.top.begin_shapes_rec_touching(layer, box)
    if skipped:
        shapes.unselect_cells(skipped)
    region.insert(shapes)
    return region


def fill_tile(design, rule, job, window):
    """Fill polygons of one tile, and the tile's layer area before and after (in dbu^2)."""
    reach = design.units(max(distance for _, distance in rule.keep) + 0.1)
    near = window.enlarged(reach, reach)
    area = window.area()
    drawn = db.Region()
    keep = db.Region()
    for (number, datatype), distance in rule.keep:
        found = shapes_near(design, design.layer_index(number, datatype), near, job["skipped"])
        if not found.is_empty():
            keep += found.sized(design.units(distance))
            if number == rule.number and datatype in (0, 2, FILL_DATATYPE):
                drawn += found
    before = (drawn.merged() & db.Region(window)).area()
    for box, density in job["blocks"]:
        before += round((box & window).area() * density) if box.overlaps(window) else 0
    outlines = db.Region()
    for box in job["keepout"].get(tile_key(design, job, window), []):
        outlines.insert(box)
    keep += outlines & db.Region(near)
    keep += job["reserved"] & db.Region(near)
    allowed = (db.Region(window.enlarged(-job["margin"], -job["margin"])) & job["inside"]) - keep
    if allowed.is_empty():
        return [], before, before
    chosen = db.Region()
    for size, gap in rule.levels:
        chosen = pieces(design, rule, allowed, size, gap, window)
        if before + chosen.area() >= rule.target * area:
            break
    if chosen.is_empty():
        return [], before, before
    if not (chosen & keep).is_empty():
        raise FillError(f"{rule.name}: fill overlaps a keep-out in tile {window}")
    # Text crosses the worker pipe, which takes no klayout objects.
    return [polygon.to_s() for polygon in chosen.each()], before, before + chosen.area()


def tile_key(design, job, window):
    return ((window.left - design.die.left) // job["size"], (window.bottom - design.die.bottom) // job["size"])


def bucket_boxes(design, job, boxes, reach):
    """Keep-out boxes by the tiles that they can reach, since clipping one
    region of every cell outline for each tile is slow."""
    buckets = collections.defaultdict(list)
    size = job["size"]
    for box in boxes:
        first_x = (box.left - reach - design.die.left) // size
        last_x = (box.right + reach - design.die.left) // size
        first_y = (box.bottom - reach - design.die.bottom) // size
        last_y = (box.top + reach - design.die.bottom) // size
        for column in range(max(first_x, 0), last_x + 1):
            for row in range(max(first_y, 0), last_y + 1):
                buckets[column, row].append(box)
    return buckets


def reserved_bands(design, rule, reserved):
    if rule.name not in reserved:
        return db.Region()
    period, half, centres = reserved[rule.name]
    bands = db.Region()
    step, half = design.units(period), design.units(half)
    for centre in centres:
        y = design.die.bottom + design.units(centre)
        while y - half <= design.die.top:
            bands.insert(db.Box(design.die.left, y - half, design.die.right, y + half))
            y += step
    return bands


# Worker state, shared by fork
DESIGN = None
JOB = None
RULE = None


def run_tiles(windows):
    results = []
    for window in windows:
        results.append(fill_tile(DESIGN, RULE, JOB, db.Box(*window)))
    return results


def fill_layer(design, rule, args):
    global DESIGN, JOB, RULE
    margin = math.ceil(design.units(rule.space) / 2)
    edge = design.units(rule.keep[0][1])
    job = {"margin": margin, "inside": db.Region(design.die.enlarged(-edge, -edge)),
           "reserved": reserved_bands(design, rule, args.reserved)}
    size = design.units(args.tile)
    job["size"] = size
    if rule.outlines is not None:
        keepout = [box.enlarged(design.units(rule.outlines), design.units(rule.outlines)) for box in design.cell_keepout()]
        job["blocks"], job["skipped"] = [], []
    else:
        blocks, skipped = design.block_keepout(rule)
        keepout = [box.enlarged(design.units(rule.blocks), design.units(rule.blocks)) for box, _ in blocks]
        job["blocks"], job["skipped"] = blocks, skipped
    job["keepout"] = bucket_boxes(design, job, keepout, design.units(max(distance for _, distance in rule.keep) + 0.1))
    DESIGN, JOB, RULE = design, job, rule

    windows = []
    for y in range(design.die.bottom, design.die.top, size):
        for x in range(design.die.left, design.die.right, size):
            windows.append((x, y, min(x + size, design.die.right), min(y + size, design.die.top)))
    chunks = [windows[start::args.jobs * 8] for start in range(args.jobs * 8)]
    if args.jobs > 1:
        with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
            parts = pool.map(run_tiles, chunks)
    else:
        parts = [run_tiles(chunk) for chunk in chunks]

    target = design.top.shapes(design.layout.layer(rule.number, FILL_DATATYPE))
    count, before, after, densities = 0, 0, 0, []
    for chunk, results in zip(chunks, parts):
        for window, (polygons, old, new) in zip(chunk, results):
            for polygon in polygons:
                target.insert(db.Polygon.from_s(polygon))
            count += len(polygons)
            before += old
            after += new
            densities.append(new / db.Box(*window).area())
    if not job["reserved"].is_empty() and not (db.Region(target) & job["reserved"]).is_empty():
        raise FillError(f"{rule.name}: fill reaches into a reserved track")
    return count, before, after, densities


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write(design, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    temporary = path + ".part"
    design.layout.write(temporary, options)
    os.replace(temporary, path)


def main():
    args = arguments()
    if not os.path.isfile(args.gds):
        raise FillError(f"missing input: {args.gds}")
    design = Design(args.gds, args.top)
    die_area = design.die.area()
    rows = []
    for name in args.layers:
        rule = LAYERS[name]
        existing = design.layer_index(rule.number, FILL_DATATYPE)
        if existing is not None and not design.top.shapes(existing).is_empty():
            raise FillError(f"{name}: the top cell already holds fill on {rule.number}/{FILL_DATATYPE}")
        count, before, after, densities = fill_layer(design, rule, args)
        rows.append((name, count, before / die_area, after / die_area, min(densities), max(densities), rule.limits))

    lines = [f"fill of {design.top.name}, tiles of {args.tile:g} um",
             f"{'layer':<10} {'pieces':>8} {'before':>8} {'after':>8} {'tile min':>9} {'tile max':>9}  kit's global range"]
    short = []
    for name, count, before, after, low, high, (least, most) in rows:
        lines.append(f"{name:<10} {count:8d} {before:8.1%} {after:8.1%} {low:9.1%} {high:9.1%}  {least:.0%} to {most:.0%}")
        if not least <= after <= most:
            short.append(name)
    lines.append("outside the kit's global range: " + (", ".join(short) if short else "none"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    if all(count == 0 for _, count, *_ in rows):
        raise FillError("no fill was placed on any layer")
    write(design, args.out)


if __name__ == "__main__":
    try:
        main()
    except (FillError, RuntimeError) as error:
        print(f"metal_fill.py: {error}", file=sys.stderr)
        sys.exit(1)
