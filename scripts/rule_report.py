#!/usr/bin/env python3
# =============================================================================
# rule_report.py : manufacturability rule exceptions of one level
# =============================================================================

import argparse
import bisect
import math
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as lf


def arguments():
    parser = argparse.ArgumentParser(description="Measure the three manufacturability rules on a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--liberty", action="append", required=True, help="standard-cell Liberty for clock tracing")
    parser.add_argument("--child", action="append", default=[], metavar="MASTER=DEF",
                        help="hardened block whose own wiring is read from its DEF")
    parser.add_argument("--clock", action="append", default=[], help="clock root port (default: clk, ring_clk)")
    parser.add_argument("--clock-layers", default="Metal4,Metal5")
    parser.add_argument("--reserved-layer", default="Metal5")
    parser.add_argument("--reserved-period", type=int, default=4, help="one track in this many is reserved")
    parser.add_argument("--reserved-phase", type=int, default=0, help="index of the reserved track in each period")
    parser.add_argument("--padding-pins", type=int, default=5)
    parser.add_argument("--padding-sites", type=int, default=1)
    parser.add_argument("--access-length", type=float, default=1.0,
                        help="um of lower-layer wire allowed at a clock net's pin")
    parser.add_argument("--placed", action="store_true",
                        help="placed level: unrouted clock nets are counted, not judged")
    return parser.parse_args()


def um(design, value):
    return f"{value / design.dbu:.3f}"


def box_text(design, rect):
    return "(" + " ".join(um(design, v) for v in rect) + ")"


# Rule 1: padding of cells with many signal pins
# ----------------------------------------------

def padding_rule(design, library, args):
    exceptions = []
    occupied = {}
    blocks = []
    rows = []
    for row in design.rows:
        site = library.sites.get(row["site"])
        if site is None:
            raise lf.ParseError(f"row {row['name']}: site {row['site']} is in no LEF")
        site_width = round(site[0] * design.dbu)
        step_x = row["step_x"] or site_width
        step_y = row["step_y"] or round(site[1] * design.dbu)
        for index in range(row["count_y"]):
            rows.append((row["y"] + index * step_y, row["x"], row["x"] + row["count_x"] * step_x, site_width))
    row_index = {}
    for y, x1, x2, site_width in rows:
        row_index.setdefault(y, []).append((x1, x2, site_width))

    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise lf.ParseError(f"master {component.master} of {component.name} is in no LEF")
        if macro.is_spacer or component.status == "UNPLACED":
            continue
        box = lf.component_box(design, library, component)
        if macro.is_block:
            blocks.append((box, component.name))
        else:
            occupied.setdefault(box[1], []).append((box[0], box[2], component.name))
    for cells in occupied.values():
        cells.sort()
    starts = {y: [cell[0] for cell in cells] for y, cells in occupied.items()}

    def overlaps(y, x1, x2, own):
        cells = occupied.get(y, [])
        at = bisect.bisect_left(starts.get(y, []), x2)
        for start, end, name in cells[max(0, at - 64):at]:
            if name != own and start < x2 and end > x1:
                return name
        for box, name in blocks:
            if box[0] < x2 and box[2] > x1 and box[1] < y + 1 and box[3] > y:
                return name
        return None

    checked = 0
    for component in design.components.values():
        macro = library.macros[component.master]
        if macro.is_block or macro.is_spacer or macro.kind != "CORE":
            continue
        if len(macro.signal_pins()) < args.padding_pins:
            continue
        checked += 1
        if component.status == "UNPLACED":
            exceptions.append(f"{component.name} ({component.master}) is not placed")
            continue
        box = lf.component_box(design, library, component)
        row = [r for r in row_index.get(box[1], []) if r[0] <= box[0] and r[1] >= box[2]]
        if not row:
            exceptions.append(f"{component.name} ({component.master}) at {box_text(design, box)} lies on no row")
            continue
        gap = args.padding_sites * row[0][2]
        for side, x1, x2 in (("west", box[0] - gap, box[0]), ("east", box[2], box[2] + gap)):
            if x1 < design.die[0] or x2 > design.die[2]:
                exceptions.append(f"{component.name} ({component.master}) {side} side: die edge within "
                                  f"{args.padding_sites} site at {box_text(design, box)}")
                continue
            neighbour = overlaps(box[1], x1, x2, component.name)
            if neighbour:
                exceptions.append(f"{component.name} ({component.master}) {side} side: {neighbour} within "
                                  f"{args.padding_sites} site at {box_text(design, box)}")
    return exceptions, f"cells with {args.padding_pins} or more signal pins: {checked}"


# Rule 2: reserved tracks on the feedthrough layer
# ------------------------------------------------

notes = set()


def child_shapes(design, library, children, layer_name):
    """Shapes on one layer from the DEFs of hardened blocks, in the parent's frame."""
    for component in design.components.values():
        child = children.get(component.master)
        if child is None:
            continue
        if component.status == "UNPLACED":
            raise lf.ParseError(f"block {component.name} is not placed")
        macro, width, height = lf.master_frame(design, library, component)
        scale = design.dbu / child.dbu
        die = child.die
        # N and FS keep x, so only the height must match the abstract there.
        wide = abs((die[2] - die[0]) * scale - width) > 1
        if abs((die[3] - die[1]) * scale - height) > 1 or (wide and component.orient not in ("N", "FS")):
            raise lf.ParseError(f"{child.path}: die {die} does not match the LEF size of {component.master}")
        if wide:
            notes.add(f"{child.path}: die width {um(design, (die[2] - die[0]) * scale)} um differs from "
                      f"the abstract's {um(design, width)} um")
        for source, layer, rect in all_shapes(child, library, layer_name):
            local = tuple(round((v - die[i % 2]) * scale) for i, v in enumerate(rect))
            placed = lf.transform_rect(local, width, height, component.orient, component.x, component.y)
            yield f"{component.name}/{source}", layer, placed


def all_shapes(design, library, layer_name):
    for net in design.nets.values():
        for layer, rect in lf.net_shapes(design, library, net, special=False):
            if layer == layer_name:
                yield f"net {net.name}", layer, rect
    for net in design.special_nets.values():
        for layer, rect in lf.net_shapes(design, library, net, special=True):
            if layer == layer_name:
                yield f"supply {net.name}", layer, rect
    for pin in design.pins.values():
        for layer, rect in pin["shapes"]:
            if layer == layer_name:
                yield f"port {pin['name']}", layer, rect


def macro_pin_shapes(design, library, children, layer_name):
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or not macro.is_block or component.master in children:
            continue
        for pin in macro.pins.values():
            if any(layer == layer_name for layer, _ in pin.shapes):
                for layer, rect in lf.pin_shapes(design, library, component, pin.name):
                    if layer == layer_name:
                        yield f"pin {component.name}/{pin.name}", layer, rect


def track_rule(design, library, children, args):
    layer = library.layers.get(args.reserved_layer)
    if layer is None or layer.pitch is None or layer.width is None or layer.spacing is None:
        raise lf.ParseError(f"layer {args.reserved_layer} lacks pitch, width or spacing in the LEF")
    if layer.direction != "HORIZONTAL":
        raise lf.ParseError(f"layer {args.reserved_layer} is not horizontal")
    pitch = round(layer.pitch * design.dbu)
    period = pitch * args.reserved_period
    origin = design.die[1] + args.reserved_phase * pitch
    # A feedthrough wire of minimum width on the track must keep the spacing
    # that the wider of the two wires and their parallel run ask for.
    die_length = (design.die[2] - design.die[0]) / design.dbu

    def keep_out(rect):
        width = (rect[3] - rect[1]) / design.dbu
        length = min((rect[2] - rect[0]) / design.dbu, die_length)
        return round((layer.width / 2 + layer.spacing_for(max(width, layer.width), length)) * design.dbu)

    least = round((layer.width / 2 + layer.spacing) * design.dbu)
    exceptions = []
    count = 0
    sources = [all_shapes(design, library, args.reserved_layer),
               child_shapes(design, library, children, args.reserved_layer),
               macro_pin_shapes(design, library, children, args.reserved_layer)]
    for source in sources:
        for name, _, rect in source:
            count += 1
            band = keep_out(rect)
            first = math.floor((rect[1] - band - origin) / period) + 1
            last = math.ceil((rect[3] + band - origin) / period) - 1
            hits = []
            for index in range(max(first, 0), last + 1):
                track = origin + index * period
                if design.die[1] <= track <= design.die[3] and rect[1] < track + band and rect[3] > track - band:
                    hits.append(um(design, track))
            if hits:
                shown = ", ".join(hits[:4]) + (f" and {len(hits) - 4} more" if len(hits) > 4 else "")
                exceptions.append(f"{name} {args.reserved_layer} {box_text(design, rect)} on reserved track y {shown}")
    tracks = (design.die[3] - origin) // period + 1
    note = (f"reserved {args.reserved_layer} tracks: {tracks} (every {args.reserved_period}th from "
            f"y {um(design, origin)}, keep-out from +/-{um(design, least)} by the spacing table), shapes read: {count}")
    return exceptions, note


# Rule 3: layers of the clock tree above its last buffer level
# ------------------------------------------------------------

def clock_rule(design, library, cells, children, args):
    allowed = set(args.clock_layers.split(","))
    pin_net = {}
    for net in design.nets.values():
        for inst, pin in net.connections:
            pin_net[(inst, pin)] = net.name
    roots = args.clock or [p for p in ("clk", "ring_clk") if p in design.pins]
    if not roots:
        raise lf.ParseError("no clock root port found")
    queue = []
    for port in roots:
        if port not in design.pins:
            raise lf.ParseError(f"clock port {port} is not in the DEF")
        net = design.pins[port]["net"] or pin_net.get(("PIN", port))
        if net is None or net not in design.nets:
            raise lf.ParseError(f"clock port {port} has no net")
        queue.append(net)

    restricted = []
    seen = set(queue)
    while queue:
        name = queue.pop()
        net = design.nets[name]
        is_trunk = False
        for inst, pin in net.connections:
            if inst == "PIN":
                continue
            component = design.components.get(inst)
            if component is None:
                raise lf.ParseError(f"net {name} names unknown instance {inst}")
            macro = library.macros.get(component.master)
            if macro is None:
                raise lf.ParseError(f"master {component.master} is in no LEF")
            lef_pin = macro.pins.get(pin)
            if lef_pin is None:
                raise lf.ParseError(f"{component.master} has no pin {pin}")
            if lef_pin.direction == "OUTPUT":
                continue
            if component.master in children:
                is_trunk = True
                continue
            kind = cells.get(component.master)
            if kind is None:
                if macro.is_block:
                    continue
                raise lf.ParseError(f"cell {component.master} is in no Liberty file")
            if kind == "sequential":
                continue
            # A cell whose outputs drive nothing (a tree's dummy load) ends the tree.
            outputs = [pin_net.get((inst, p.name)) for p in macro.pins.values()
                       if p.direction == "OUTPUT" and not p.is_supply]
            outputs = [n for n in outputs if n and len(design.nets[n].connections) > 1]
            if not outputs:
                continue
            is_trunk = True
            for following in outputs:
                if following not in seen:
                    seen.add(following)
                    queue.append(following)
        if is_trunk:
            restricted.append(net)

    exceptions = []
    unrouted = 0
    access = args.access_length * design.dbu
    for net in restricted:
        if not net.segments and not net.via_points:
            unrouted += 1
            if not args.placed:
                exceptions.append(f"net {net.name}: clock trunk net has no routing")
            continue
        pins = None
        for segment in net.segments:
            layer = lf.segment_layer(design, library, segment[0])
            if layer in allowed:
                continue
            _, x1, y1, x2, y2 = segment[:5]
            length = abs(x2 - x1) + abs(y2 - y1)
            if length == 0:
                continue
            if length <= access:
                if pins is None:
                    pins = []
                    for inst, pin in net.connections:
                        if inst == "PIN":
                            pins.extend(rect for _, rect in design.pins.get(pin, {}).get("shapes", []))
                        else:
                            pins.extend(rect for _, rect in
                                        lf.pin_shapes(design, library, design.components[inst], pin))
                if any(near(rect, x, y, access) for rect in pins for x, y in ((x1, y1), (x2, y2))):
                    continue
            exceptions.append(f"net {net.name}: {um(design, length)} um on {layer} "
                              f"({um(design, x1)} {um(design, y1)}) to ({um(design, x2)} {um(design, y2)})")
    note = f"clock nets above the last buffer level: {len(restricted)}, allowed layers {', '.join(sorted(allowed))}"
    if unrouted:
        note += f"; without routing: {unrouted}" + (" (placed level, judged after routing)" if args.placed else "")
    return exceptions, note


def near(rect, x, y, distance):
    dx = max(rect[0] - x, 0, x - rect[2])
    dy = max(rect[1] - y, 0, y - rect[3])
    return dx + dy <= distance


# Report
# ------

def main():
    args = arguments()
    try:
        library = lf.read_library(args.lef)
        design = lf.read_def(args.def_file)
        if design.die is None:
            raise lf.ParseError(f"{args.def_file}: no DIEAREA")
        cells = {}
        for path in args.liberty:
            cells.update(lf.read_liberty_cells(path))
        children = {}
        for item in args.child:
            master, _, path = item.partition("=")
            if not path:
                raise lf.ParseError(f"--child {item}: expected MASTER=DEF")
            if master not in library.macros:
                raise lf.ParseError(f"--child {master}: no LEF macro of that name")
            children[master] = lf.read_def(path)
        results = [("1 padding", *padding_rule(design, library, args)),
                   ("2 reserved tracks", *track_rule(design, library, children, args)),
                   ("3 clock layers", *clock_rule(design, library, cells, children, args))]
    except (lf.ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"rule_report: cannot read input: {error}", file=sys.stderr)
        return 2

    print(f"Manufacturability rules: {design.name} ({args.def_file})")
    for note in sorted(notes):
        print(f"note: {note}")
    for title, exceptions, note in results:
        print(f"rule {title:<20} exceptions {len(exceptions):>8}   {note}")
    for title, exceptions, _ in results:
        for line in exceptions:
            print(f"rule {title.split()[0]}: {line}")
    total = sum(len(exceptions) for _, exceptions, _ in results)
    print(f"total exceptions {total}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
