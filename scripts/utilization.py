#!/usr/bin/env python3
# =============================================================================
# utilization.py : cell and macro utilization of each level
# =============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as lf


def union_length(intervals):
    total = 0
    end = None
    for start, stop in sorted(intervals):
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


def scan_twin(library, master):
    """The scan flop that replaces a plain flop, or the master itself."""
    if master.startswith("sg13g2_df"):
        twin = "sg13g2_s" + master[len("sg13g2_"):]
        if twin in library.macros:
            return twin
    return master


def level_areas(design, library, twins=False):
    """Areas of one level in um2; placeable rows leave out hard and soft blockages."""
    if design.die is None:
        raise lf.ParseError(f"{design.path}: no DIEAREA")
    if not design.rows:
        raise lf.ParseError(f"{design.path}: no rows")
    scale = design.dbu * design.dbu
    areas = {"die": (design.die[2] - design.die[0]) * (design.die[3] - design.die[1]) / scale,
             "rows": 0.0, "placeable": 0.0, "cells": 0.0, "macros": 0.0, "fill": 0.0, "padding": 0.0,
             "cell_count": 0, "macro_count": 0, "unplaced": 0}
    hard = [rect for rect, soft in design.placement_blockages if not soft]
    soft = [rect for rect, soft in design.placement_blockages if soft]
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise lf.ParseError(f"row {row['name']}: site {row['site']} is in no LEF")
        height = round(site[1] * design.dbu)
        step_x = row["step_x"] or round(site[0] * design.dbu)
        for index in range(row["count_y"]):
            y1 = row["y"] + index * (row["step_y"] or height)
            x1, x2 = row["x"], row["x"] + row["count_x"] * step_x
            blocked = [(max(r[0], x1), min(r[2], x2)) for r in hard + soft
                       if r[1] < y1 + height and r[3] > y1 and r[0] < x2 and r[2] > x1]
            areas["rows"] += (x2 - x1) * height / scale
            areas["placeable"] += ((x2 - x1) - union_length(blocked)) * height / scale
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise lf.ParseError(f"master {component.master} of {component.name} is in no LEF")
        if twins:
            macro = library.macros[scan_twin(library, component.master)]
        area = macro.width * macro.height
        if macro.is_block:
            areas["macros"] += area
            areas["macro_count"] += 1
        elif macro.is_spacer:
            areas["fill"] += area
        else:
            areas["cells"] += area
            areas["cell_count"] += 1
            if len(macro.signal_pins()) >= 5:
                site = library.sites.get(macro.site) if macro.site else None
                site_width = site[0] if site else 0.0
                areas["padding"] += 2 * site_width * macro.height
            if component.status == "UNPLACED":
                areas["unplaced"] += 1
    areas["utilization"] = areas["cells"] / areas["placeable"] if areas["placeable"] else float("nan")
    areas["padded_utilization"] = (areas["cells"] + areas["padding"]) / areas["placeable"] if areas["placeable"] else float("nan")
    areas["core_utilization"] = (areas["cells"] + areas["macros"]) / areas["die"]
    return areas


def main():
    parser = argparse.ArgumentParser(description="Utilization of each level from its DEF.")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="[LEVEL=]DEF")
    parser.add_argument("--scan-twins", action="store_true",
                        help="count plain flops as the scan flops that replace them (a DEF before the scan swap)")
    args = parser.parse_args()
    rows = []
    try:
        library = lf.read_library(args.lef)
        for item in args.defs:
            label, _, path = item.rpartition("=")
            design = lf.read_def(path)
            rows.append((label or design.name, level_areas(design, library, twins=args.scan_twins)))
    except (lf.ParseError, ValueError, IndexError, KeyError) as error:
        print(f"utilization: cannot read input: {error}", file=sys.stderr)
        return 2
    print(f"{'level':<18} {'die um2':>12} {'rows um2':>12} {'free um2':>12} {'cells':>8} "
          f"{'cell um2':>12} {'macros':>7} {'macro um2':>12} {'util %':>7} {'padded %':>8} {'core %':>7}")
    for label, areas in rows:
        print(f"{label:<18} {areas['die']:>12.0f} {areas['rows']:>12.0f} {areas['placeable']:>12.0f} "
              f"{areas['cell_count']:>8} {areas['cells']:>12.0f} {areas['macro_count']:>7} "
              f"{areas['macros']:>12.0f} {100 * areas['utilization']:>7.1f} {100 * areas['padded_utilization']:>8.1f} "
              f"{100 * areas['core_utilization']:>7.1f}")
    print("util: standard cells over rows free of blockages; padded: with one site each side of cells of five or "
          "more signal pins; core: cells and macros over the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
