#!/usr/bin/env python3
# =============================================================================
# stream_gds.py : merge a DEF with its cell layouts into GDS
# =============================================================================
"""Usage:

    python3 scripts/stream_gds.py --def LEVEL.def --map LAYERS.map \\
        --lef TECH.lef --lef CELLS.lef ... --gds CELLS.gds ... --out LEVEL.gds

The klayout Python module does the reading and writing. Every cell and macro
of the DEF is replaced by the cell of the same name from the first --gds file
that holds it; the top cell is named after the DEF's design.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as db

# The die comes in as prBoundary.boundary and is drawn again as prBoundary,
# over which the density rules measure.
DIE_OUTLINE = (189, 4)
BOUNDARY = (189, 0)


# Blockages are routing restrictions and never go to the mask.
DROPPED_PURPOSES = {"BLK", "BLOCKAGE"}


class StreamError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Merge a DEF and the GDS of its cells into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--map", dest="map_file", required=True, help="LEF/DEF layer map of the platform")
    parser.add_argument("--gds", action="append", required=True, help="cell layouts, searched in the order given")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def need_files(paths):
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise StreamError("missing input: " + ", ".join(missing))


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read_def(args):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map_file)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    # Every macro stays an empty cell, to be filled from the GDS files.
    config.macro_resolution_mode = 2
    config.create_other_layers = True
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.produce_lef_pins = False
    config.produce_lef_labels = False
    config.produce_fills = True
    config.produce_pins = True
    config.produce_labels = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    config.net_property_name = None
    config.instance_property_name = None
    config.pin_property_name = None

    layout = db.Layout()
    warnings = read_logged(layout, args.def_file, options)
    unmapped = sorted({f"{layer}/{purpose}" for layer, purpose in
                       re.findall(r"No mapping for layer '([^']+)', purpose '([^']+)'", warnings)
                       if purpose not in DROPPED_PURPOSES})
    unmapped += sorted({purpose for purpose in re.findall(r"No mapping for purpose '([^']+)'", warnings)
                        if purpose not in DROPPED_PURPOSES})
    if unmapped:
        raise StreamError("layers without a GDS number in the map: " + ", ".join(unmapped))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise StreamError(f"{args.def_file}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def read_logged(layout, path, options):
    """Read, and return what the reader printed; it warns of unmapped layers
    on standard output."""
    sys.stdout.flush()
    sys.stderr.flush()
    saved = [os.dup(1), os.dup(2)]
    with tempfile.TemporaryFile() as log:
        os.dup2(log.fileno(), 1)
        os.dup2(log.fileno(), 2)
        try:
            layout.read(path, options)
        finally:
            for number, copy in zip((1, 2), saved):
                os.dup2(copy, number)
                os.close(copy)
        log.seek(0)
        text = log.read().decode(errors="replace")
    sys.stderr.write(text)
    return text


def unknown_layers(layout):
    """Layers that the map gives no GDS number but that hold shapes."""
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer >= 0:
            continue
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            found.append(info.name or str(info))
    return found


# -----------------------------------------------------------------------------
# Cell layouts
# -----------------------------------------------------------------------------
class Library:
    def __init__(self, path, dbu):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        if abs(self.layout.dbu - dbu) > 1e-9:
            raise StreamError(f"{path}: database unit {self.layout.dbu} um, the DEF's is {dbu} um")

    def has(self, name):
        return self.layout.has_cell(name) and not self.layout.cell(name).is_ghost_cell()


class Merger:
    """Copies library cells and the cells below them into the target, by name."""

    def __init__(self, target, libraries):
        self.target = target
        self.libraries = libraries
        self.filled = {}
        self.origin = {}
        self.layers = {}

    def source_of(self, name):
        return next((library for library in self.libraries if library.has(name)), None)

    def layer(self, library, index):
        key = (id(library), index)
        if key not in self.layers:
            info = library.layout.get_info(index)
            self.layers[key] = self.target.layer(db.LayerInfo(info.layer, info.datatype))
        return self.layers[key]

    def bring(self, name, library):
        if name in self.filled:
            return self.filled[name]
        source = library.layout.cell(name)
        if self.target.has_cell(name) and self.target.cell(name).is_ghost_cell():
            cell = self.target.cell(name)
            cell.ghost_cell = False
        else:
            # A via of a lower level can share its name with one of this
            # DEF, so it is copied under a name of its own.
            cell = self.target.create_cell(name)
        for index in library.layout.layer_indexes():
            shapes = source.shapes(index)
            if not shapes.is_empty():
                cell.shapes(self.layer(library, index)).insert(shapes)
        for instance in source.each_inst():
            child = instance.cell.name
            owner = self.source_of(child)
            if owner is None:
                raise StreamError(f"{library.path}: cell {name} places {child}, which no GDS file holds")
            array = instance.cell_inst.dup()
            array.cell_index = self.bring(child, owner)
            cell.insert(array)
        self.filled[name] = cell.cell_index()
        self.origin[name] = library.path
        return self.filled[name]


def fill_macros(layout, top, libraries):
    merger = Merger(layout, libraries)
    wanted = sorted({layout.cell(index).name for index in top.called_cells()})
    missing = [name for name in wanted if layout.cell(name).is_ghost_cell() and merger.source_of(name) is None]
    if missing:
        raise StreamError(f"no GDS holds {len(missing)} cells: " + ", ".join(missing[:10]))
    for name in wanted:
        if layout.cell(name).is_ghost_cell():
            merger.bring(name, merger.source_of(name))
    used = {}
    for path in merger.origin.values():
        used[path] = used.get(path, 0) + 1
    return used


# -----------------------------------------------------------------------------
# Checks and output
# -----------------------------------------------------------------------------
def check_result(layout, top):
    if top.bbox().empty() or top.child_instances() == 0:
        raise StreamError(f"top cell {top.name} is empty or places no cell")
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise StreamError("cells left without layout: " + ", ".join(ghosts[:10]))
    empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).bbox().empty()]
    if empty:
        raise StreamError("cells without shapes: " + ", ".join(empty[:10]))


def write(layout, top, path):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    options.select_all_cells()
    temporary = path + ".part"
    top.write(temporary, options)
    os.replace(temporary, path)


def main():
    args = arguments()
    need_files([args.def_file, args.map_file, *args.lef, *args.gds])

    layout, top = read_def(args)
    unknown = unknown_layers(layout)
    if unknown:
        raise StreamError("layers without a GDS number in the map: " + ", ".join(sorted(unknown)))

    libraries = [Library(path, layout.dbu) for path in args.gds]
    used = fill_macros(layout, top, libraries)
    check_result(layout, top)

    outline = layout.find_layer(*DIE_OUTLINE)
    die = db.Region(top.shapes(outline)).bbox() if outline is not None else db.Box()
    if die.empty():
        raise StreamError(f"{args.def_file}: no die area")
    top.shapes(layout.layer(*BOUNDARY)).insert(die)

    write(layout, top, args.out)
    print(f"stream: {top.name}, {top.child_instances()} instances, die {die.width() * layout.dbu:.2f} x "
          f"{die.height() * layout.dbu:.2f} um")
    for path, count in used.items():
        print(f"  {count:5d} cells from {path}")
    print(f"  written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except (StreamError, RuntimeError) as error:
        print(f"stream_gds.py: {error}", file=sys.stderr)
        sys.exit(1)
