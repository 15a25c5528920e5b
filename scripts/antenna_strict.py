#!/usr/bin/env python3
# =============================================================================
# antenna_strict.py : strict antenna check of one level's GDS
# =============================================================================

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import klayout.db as db
import layout_files as lf

METAL_LIMIT = 200.0
METAL_ALLOWANCE = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUMULATIVE = dict(zip(METALS, ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4",
                               "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]))
LAYER_RATIOS = dict(zip(["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"],
                        METALS))
KIT_RULES = re.compile(r"^Ant\.(a|c|d_\w+|g|h|i)$")


class CheckError(Exception):
    pass


# Report database
# ---------------

def numbers(text):
    return [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def read_markers(path, topcell):
    """Markers of the report as dicts, one for each placement in the top cell."""
    try:
        root = ElementTree.parse(path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        raise CheckError(f"{path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("cells") is None:
        raise CheckError(f"{path}: not a complete report database")
    if (root.findtext("top-cell") or "") != topcell:
        raise CheckError(f"{path}: top cell {root.findtext('top-cell')!r}, expected {topcell}")

    # Placements of each cell in the top cell
    parents = {}
    for cell in root.find("cells"):
        name = cell.findtext("name")
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        parents[key] = [(ref.findtext("parent"), ref.findtext("trans"))
                        for ref in cell.iter("ref")]

    def placements(key, depth=0):
        if key == topcell:
            return [None]
        if depth > 20 or not parents.get(key):
            raise CheckError(f"{path}: cell {key} has no path to {topcell}")
        result = []
        for parent, trans in parents[key]:
            own = db.DCplxTrans.from_s(trans)
            for outer in placements(parent, depth + 1):
                result.append(own if outer is None else outer * own)
        return result

    markers = []
    for number, item in enumerate(root.find("items"), 1):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box|edge-pair|edge): ", text) and shape is None:
                shape = numbers(text.split(":", 1)[1])
            else:
                raise CheckError(f"{path}: item {number}: unparsed value {text[:60]!r}")
        if not category or shape is None or len(shape) < 4:
            raise CheckError(f"{path}: item {number}: no category or shape")
        xs, ys = shape[0::2], shape[1::2]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        for trans in placements(cell):
            x, y = centre
            if trans is not None:
                point = trans * db.DPoint(x, y)
                x, y = point.x, point.y
            markers.append({"category": category, "cell": cell, "x": round(x, 3), "y": round(y, 3),
                            "values": values})
    return markers


def gates_over_limit(markers):
    """One entry a gate over the metal limit, with its worst cumulative ratio."""
    gates = {}
    other = []
    for marker in markers:
        rule = marker["category"]
        if rule.startswith("Ant.b_") and rule[6:] in CUMULATIVE:
            name = CUMULATIVE[rule[6:]]
            if name not in marker["values"]:
                raise CheckError(f"marker of {rule} at ({marker['x']}, {marker['y']}) has no value {name}")
            ratio = marker["values"][name]
            gate = gates.setdefault((marker["x"], marker["y"]), {"x": marker["x"], "y": marker["y"],
                                                                 "ratio": 0.0, "first": None, "layers": {}})
            if ratio > gate["ratio"]:
                gate["ratio"] = ratio
            if gate["first"] is None or METALS.index(rule[6:]) < METALS.index(gate["first"]):
                gate["first"] = rule[6:]
            for layer_name, layer in LAYER_RATIOS.items():
                gate["layers"][layer] = max(gate["layers"].get(layer, 0.0), marker["values"].get(layer_name, 0.0))
        elif rule.startswith("Ant.e_") or rule.startswith("Ant.f_"):
            raise CheckError(f"marker of {rule}: the deck judged a net with a diode, so it is not the strict copy")
        elif KIT_RULES.match(rule):
            other.append(marker)
        else:
            raise CheckError(f"marker of unknown rule {rule}")
    return sorted(gates.values(), key=lambda gate: -gate["ratio"]), other


# Instances at markers
# --------------------

class Locator:
    """Cell instance and input nets under a point, through hardened blocks."""

    BIN = 50000

    def __init__(self, design, library, children=None):
        self.design = design
        self.library = library
        self.children = children or {}
        self.bins = {}
        self.inputs = {}
        for component in design.components.values():
            macro = library.macros.get(component.master)
            if macro is None:
                raise CheckError(f"{design.path}: master {component.master} is in no LEF")
            if component.status == "UNPLACED" or macro.is_spacer:
                continue
            box = lf.component_box(design, library, component)
            for column in range(box[0] // self.BIN, box[2] // self.BIN + 1):
                for row in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                    self.bins.setdefault((column, row), []).append((box, component))
        for net in design.nets.values():
            for inst, pin in net.connections:
                self.inputs.setdefault(inst, []).append((pin, net.name))

    def find(self, x, y):
        px, py = round(x * self.design.dbu), round(y * self.design.dbu)
        for box, component in self.bins.get((px // self.BIN, py // self.BIN), []):
            if not (box[0] <= px <= box[2] and box[1] <= py <= box[3]):
                continue
            macro, width, height = lf.master_frame(self.design, self.library, component)
            child = self.children.get(component.master)
            if child is not None:
                local = inverse_point(px - component.x, py - component.y, width, height, component.orient)
                scale = child.design.dbu / self.design.dbu
                inner = child.find((local[0] * scale + child.design.die[0]) / child.design.dbu,
                                   (local[1] * scale + child.design.die[1]) / child.design.dbu)
                return f"{component.name}/{inner}"
            nets = [f"{pin}={net}" for pin, net in self.inputs.get(component.name, [])
                    if pin in macro.pins and macro.pins[pin].direction == "INPUT" and not macro.pins[pin].is_supply]
            return f"{component.name} ({component.master}) {' '.join(nets)}"
        return "no cell"


def inverse_point(x, y, width, height, orient):
    """Point in a master's frame that the orientation puts at (x, y)."""
    origin = lf.transform_point(0, 0, width, height, orient)
    unit_x = lf.transform_point(1, 0, width, height, orient)
    unit_y = lf.transform_point(0, 1, width, height, orient)
    ax, ay = unit_x[0] - origin[0], unit_x[1] - origin[1]
    bx, by = unit_y[0] - origin[0], unit_y[1] - origin[1]
    dx, dy = x - origin[0], y - origin[1]
    det = ax * by - ay * bx
    return ((dx * by - dy * bx) / det, (ax * dy - ay * dx) / det)


# Report
# ------

def read_pending(path):
    listed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0].startswith("antenna_strict_"):
                listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


def report(args):
    listed = read_pending(args.pending)
    markers = read_markers(args.lyrdb, args.topcell)
    gates, other = gates_over_limit(markers)
    locator = None
    if args.def_file:
        library = lf.read_library(args.lef)
        children = {}
        for item in args.child:
            master, _, path = item.partition("=")
            if not path:
                raise CheckError(f"--child {item}: expected MASTER=DEF")
            children[master] = Locator(lf.read_def(path), library)
        locator = Locator(lf.read_def(args.def_file), library, children)

    over = [gate for gate in gates if gate["ratio"] > METAL_ALLOWANCE]
    within = [gate for gate in gates if gate["ratio"] <= METAL_ALLOWANCE]
    lines = [f"Strict antenna check: {args.topcell} ({args.gds or args.lyrdb})",
             f"Metal limit {METAL_LIMIT:.0f}, allowance {METAL_ALLOWANCE:.0f}; "
             f"a layer counts until a diffusion is joined",
             f"{f'gates over {METAL_LIMIT:.0f}':<24} {len(gates):>6}",
             f"{f'over {METAL_ALLOWANCE:.0f}':<24} {len(over):>6}",
             f"{f'{METAL_LIMIT:.0f} to {METAL_ALLOWANCE:.0f}':<24} {len(within):>6}",
             f"{'markers of other rules':<24} {len(other):>6}",
             ""]
    if locator:
        for gate in gates:
            gate["where"] = locator.find(gate["x"], gate["y"])
        cells = len({gate["where"] for gate in over})
        lines.insert(-2, f"{f'cells over {METAL_ALLOWANCE:.0f}':<24} {cells:>6}")
    if gates:
        lines.append(f"{'ratio':>8}  {'from':<9} {'most on':<18} {'x':>10} {'y':>10}  instance")
    for gate in gates:
        layer, area = max(gate["layers"].items(), key=lambda item: item[1])
        where = gate.get("where", "")
        lines.append(f"{gate['ratio']:8.1f}  {gate['first']:<9} {layer + f' ({area:.1f})':<18} "
                     f"{gate['x']:10.3f} {gate['y']:10.3f}  {where}".rstrip())
    for marker in other:
        lines.append(f"{marker['category']:<10} at ({marker['x']:.3f}, {marker['y']:.3f}) in {marker['cell']}")

    key = f"antenna_strict_{args.level}"
    missed = len(over) + len(other)
    if missed and key in listed:
        status = "OPEN"
        note = f"{missed} markers over the allowance, listed: {listed[key]}"
    elif missed:
        status = "FAIL"
        note = f"{missed} markers over the allowance ({len(over)} over {METAL_ALLOWANCE:.0f}, {len(other)} of other rules)"
    elif key in listed:
        status = "FAIL"
        note = f"{key} is listed as open but passes: remove the row"
    else:
        status = "PASS"
        note = f"no marker over {METAL_ALLOWANCE:.0f}"
    lines += ([""] if gates or other else []) + [f"{status}  strict antenna {args.level}: {note}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("")] + lines[-1:]))
    return 0 if status in ("PASS", "OPEN") else 1


def main():
    parser = argparse.ArgumentParser(description="Judge the markers of the strict antenna deck on one level.")
    parser.add_argument("--lyrdb", required=True, help="report database of scripts/antenna_strict.sh")
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--level", required=True, help="pending key antenna_strict_LEVEL")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gds", help="shown in the report's title")
    parser.add_argument("--def", dest="def_file", help="names the cell at each marker")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--child", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block whose cells are named from its DEF")
    args = parser.parse_args()

    try:
        return report(args)
    except (CheckError, lf.ParseError, OSError, ValueError, KeyError) as error:
        print(f"antenna_strict: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
