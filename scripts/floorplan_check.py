#!/usr/bin/env python3
# =============================================================================
# floorplan_check.py : placed level against floorplan and scan targets
# =============================================================================

import argparse
import fnmatch
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files as lf
import utilization


# Targets
# -------

PARTITION_EDGES = {
    "north": ["clk", "rst_n", "ring_clk", "ring_rst_n", "scan_en", "scan_mode", "scan_in*", "scan_out*", "part_id*"],
    "west":  ["fill_in_*", "vec_in_*", "pix_in_*", "req_out_*", "ring_in_*"],
    "east":  ["fill_out_*", "vec_out_*", "pix_out_*", "req_in_*", "ring_out_*"],
}

TARGETS = {
    "top": {
        "utilization": (0.62, 0.03),
        "min_layer": "Metal2",
        "max_layer": "TopMetal1",
        "supply_layers": ["TopMetal2"],
        "chains": 10,
        "channel": 30.0,
        "corner_reach": 400.0,
        "orientations": {"u_part0": "N", "u_part1": "FS", "u_part2": "N", "u_part3": "FS"},
        "sram_faces": ("north", "south"),
        "srams": 2,
        "max_area_mm2": 7.0,
        "aspect": (1.6, 0.1),
    },
    "partition": {
        "utilization": (0.62, 0.03),
        "min_layer": "Metal2",
        "max_layer": "Metal5",
        "supply_layers": ["TopMetal1"],
        "chains": 2,
        # The specification's capture channel of 64 um (section 5.1), which
        # widened the plan's 50 um so that global routing finishes. The upper
        # SRAM of a pair lies on the 1.68 um reserved-track period, so the
        # channel may be up to one period wider.
        "capture_channel": 64.0,
        "srams": 4,
        # The plan's partition of 1,420 x 1,010 um, with 5% for rounding
        "max_area_mm2": 1.51,
        "aspect": (1.2, 0.25),
    },
}

PARTITION_MASTER = "obmc_part"
SRAM_PATTERN = "RM_IHPSG13_*"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
FLOP = re.compile(r"^sg13g2_s?df")
LOCKUP = re.compile(r"^sg13g2_dl")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1\$")
RESERVED_PERIOD = 1.68
METAL5_PITCH = 0.42


class Report:
    def __init__(self, level, listed):
        self.level = level
        self.listed = listed
        self.lines = []
        self.failed = 0

    def key(self, name):
        return "floorplan_" + self.level + "_" + re.sub(r"\W+", "_", name).strip("_")

    def check(self, name, misses, note=""):
        key = self.key(name)
        if misses and key in self.listed:
            status = "OPEN"
        elif misses:
            status = "FAIL"
            self.failed += 1
        elif key in self.listed:
            # A listed miss that no longer fails must leave the pending list
            status = "FAIL"
            self.failed += 1
            misses = [f"{key} is listed as open but passes"]
        else:
            status = "PASS"
        self.lines.append(f"{status}  {name:<28} {note}")
        for miss in misses:
            self.lines.append(f"      {miss}")
        if status == "OPEN":
            self.lines.append(f"      listed: {self.listed[key]}")


def read_pending(path):
    """Rows of the pending list whose keys are this script's own."""
    listed = {}
    if path is None:
        return listed
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0].startswith("floorplan_"):
                listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


# Geometry
# --------

def edge_of(rect, box, tolerance):
    """Edge of box (x1, y1, x2, y2) that a pin rectangle touches, or None."""
    distances = {"west": rect[0] - box[0], "east": box[2] - rect[2],
                 "south": rect[1] - box[1], "north": box[3] - rect[3]}
    edge, distance = min(distances.items(), key=lambda item: item[1])
    return edge if distance <= tolerance else None


def matches(name, patterns):
    base = name.split("[")[0]
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(base, p) for p in patterns)


def expected_edge(name):
    for edge, patterns in PARTITION_EDGES.items():
        if matches(name, patterns):
            return edge
    return None


def placed_edge(edge, orient):
    """Edge of the placed frame that an edge of the master's R0 frame faces."""
    vectors = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
    x, y = vectors[edge]
    x2, y2 = lf.transform_point(x, y, 0, 0, orient)
    x0, y0 = lf.transform_point(0, 0, 0, 0, orient)
    direction = (x2 - x0, y2 - y0)
    return {value: key for key, value in vectors.items()}[direction]


# Checks
# ------

def check_utilization(report, start, library, target):
    # Padded cells as placement sees them, with every flop as its scan twin
    areas = utilization.level_areas(start, library, twins=True)
    goal, tolerance = target["utilization"]
    value = areas["padded_utilization"]
    misses = []
    if abs(value - goal) > tolerance:
        misses.append(f"utilization {100 * value:.1f}% is not within {100 * tolerance:.0f} points of {100 * goal:.0f}%")
    report.check("utilization at placement", misses,
                 f"{100 * value:.1f}% of {areas['placeable']:.0f} um2 free rows "
                 f"({areas['cells'] + areas['padding']:.0f} um2 of padded cells, target {100 * goal:.0f}%)")


def check_settings(report, settings, target):
    """Settings of the flow that size the floorplan, against the targets."""
    misses = []
    goal = target["utilization"][0]
    expected = [("CORE_UTILIZATION", lambda v: abs(float(v) - goal) < 1e-6, f"{goal:g}")]
    if "channel" in target:
        expected.append(("CHANNEL_WIDTH", lambda v: 0 < float(v) <= target["channel"], f"at most {target['channel']:g}"))
    if "max_area_mm2" in target:
        expected.append(("MAX_AREA_MM2", lambda v: float(v) <= target["max_area_mm2"],
                         f"at most {target['max_area_mm2']:g}"))
    for key, good, want in expected:
        value = settings.get(key)
        if value is None:
            misses.append(f"setting {key} not given")
        elif not good(value):
            misses.append(f"setting {key} is {value}, target {want}")
    report.check("flow settings", misses, ", ".join(f"{k}={settings.get(k, '?')}" for k, _, _ in expected))


def check_outline(report, design, target):
    width = (design.die[2] - design.die[0]) / design.dbu
    height = (design.die[3] - design.die[1]) / design.dbu
    area = width * height / 1e6
    aspect, tolerance = target["aspect"]
    misses = []
    if area > target["max_area_mm2"]:
        misses.append(f"outline of {area:.3f} mm2 exceeds {target['max_area_mm2']:g} mm2")
    if abs(width / height - aspect) > tolerance:
        misses.append(f"aspect {width / height:.2f} is not within {tolerance:g} of {aspect:g}")
    report.check("outline", misses, f"{width:.2f} x {height:.2f} um, {area:.3f} mm2, aspect {width / height:.2f}")


def macro_boxes(design, library):
    boxes = {}
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            raise lf.ParseError(f"master {component.master} is in no LEF")
        if macro.is_block:
            boxes[component.name] = lf.component_box(design, library, component)
    return boxes


def check_macros(report, design, library, halo):
    misses = []
    dbu = design.dbu
    grid = round(library.manufacturing_grid * dbu) or 1
    boxes = macro_boxes(design, library)
    for name, box in boxes.items():
        component = design.components[name]
        if component.status not in ("FIXED", "FIRM", "PLACED", "COVER"):
            misses.append(f"{name} is not placed")
        if box[0] < design.die[0] or box[1] < design.die[1] or box[2] > design.die[2] or box[3] > design.die[3]:
            misses.append(f"{name} leaves the die")
        if box[0] % grid or box[1] % grid:
            misses.append(f"{name} is off the manufacturing grid")
    names = sorted(boxes)
    for i, a in enumerate(names):
        for b in names[i + 1:]:
            p, q = boxes[a], boxes[b]
            if p[0] < q[2] and q[0] < p[2] and p[1] < q[3] and q[1] < p[3]:
                misses.append(f"{a} overlaps {b}")
    keep_x, keep_y = round(halo[0] * dbu), round(halo[1] * dbu)
    intruders = {}
    for component in design.components.values():
        macro = library.macros[component.master]
        if macro.is_block or component.status == "UNPLACED":
            continue
        box = lf.component_box(design, library, component)
        for name, macro_box in boxes.items():
            if (box[0] < macro_box[2] + keep_x and box[2] > macro_box[0] - keep_x and
                    box[1] < macro_box[3] + keep_y and box[3] > macro_box[1] - keep_y):
                intruders.setdefault(name, []).append(component.name)
    for name, cells in sorted(intruders.items()):
        misses.append(f"{len(cells)} cells within the {halo[0]:g} x {halo[1]:g} um keep-out of {name}, "
                      f"such as {', '.join(sorted(cells)[:3])}")
    report.check("macros and keep-outs", misses, f"{len(boxes)} macros, keep-out {halo[0]:g} x {halo[1]:g} um")
    return boxes


def check_top_pins(report, design, target):
    misses = []
    die = design.die
    reach = target["corner_reach"] * design.dbu
    half = (die[0] + die[2]) / 2
    rules = [("vec_*", ("west",)), ("axi_*", ("west",)), ("pix_*", ("east",)),
             ("clk", ("corner",)), ("rst_n", ("corner",)), ("ring_*", ("corner",)),
             ("scan_*", ("south_west_half",))]
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((sides for pattern, sides in rules if matches(name, [pattern])), None)
        if rule is None:
            misses.append(f"port {name} has no side in the plan")
            continue
        if not pin["shapes"]:
            misses.append(f"port {name} is not placed")
            continue
        rect = pin["shapes"][0][1]
        edge = edge_of(rect, die, design.dbu)
        x, y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
        if rule == ("corner",):
            good = (edge == "south" and x - die[0] <= reach) or (edge == "west" and y - die[1] <= reach)
            want = f"within {target['corner_reach']:g} um of the southwest corner"
        elif rule == ("south_west_half",):
            good = edge == "south" and x <= half
            want = "on the south edge, west half"
        else:
            good = edge in rule
            want = f"on the {rule[0]} edge"
        if not good:
            misses.append(f"port {name} at ({x / design.dbu:.2f}, {y / design.dbu:.2f}) is not {want}")
    report.check("port sides", misses, f"{len(design.pins)} ports")


def check_abstract_pins(report, library):
    macro = library.macros.get(PARTITION_MASTER)
    if macro is None:
        report.check("partition pin sides", [f"no LEF macro {PARTITION_MASTER}"])
        return
    misses = []
    box = (0, 0, macro.width, macro.height)
    for name, pin in sorted(macro.pins.items()):
        if pin.is_supply:
            continue
        want = expected_edge(name)
        if want is None:
            misses.append(f"pin {name} is not in the interface")
            continue
        edges = {edge_of(rect, box, 1.0) for _, rect in pin.shapes}
        if edges != {want}:
            misses.append(f"pin {name} lies on {', '.join(sorted(str(e) for e in edges))}, not {want}")
    report.check("partition pin sides", misses, f"{len(macro.signal_pins())} pins of the abstract")


def check_partition_pins(report, design):
    misses = []
    for name, pin in sorted(design.pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        want = expected_edge(name)
        if want is None:
            misses.append(f"port {name} is not in the interface")
            continue
        if not pin["shapes"]:
            misses.append(f"port {name} is not placed")
            continue
        edge = edge_of(pin["shapes"][0][1], design.die, design.dbu)
        if edge != want:
            misses.append(f"port {name} lies on the {edge} edge, not {want}")
    report.check("port sides", misses, f"{len(design.pins)} ports")


def sram_face(design, library, component):
    """Edge of the placed macro that its signal pins lie on."""
    macro, width, height = lf.master_frame(design, library, component)
    edges = set()
    for pin in macro.signal_pins():
        for _, rect in pin.shapes:
            edges.add(edge_of(rect, (0, 0, macro.width, macro.height), 1.0))
    if len(edges) != 1 or None in edges:
        return None
    return placed_edge(edges.pop(), component.orient)


def check_top_orientation(report, design, library, boxes, target):
    misses = []
    dbu = design.dbu
    period = round(RESERVED_PERIOD * dbu)
    sites = round(0.48 * dbu)
    parts = {n: c for n, c in design.components.items() if c.master == PARTITION_MASTER}
    for name, orient in target["orientations"].items():
        component = parts.get(name)
        if component is None:
            misses.append(f"partition {name} is missing")
            continue
        if component.orient != orient:
            misses.append(f"{name} is {component.orient}, not {orient}")
        box = boxes[name]
        origin = box[1] if component.orient == "N" else box[3]
        if (origin - design.die[1]) % period:
            misses.append(f"{name}: reserved tracks miss the top's by {((origin - design.die[1]) % period) / dbu:.3f} um")
        if (box[0] - design.die[0]) % sites:
            misses.append(f"{name}: x {box[0] / dbu:.3f} um is off the site grid")
    if len(parts) == 4 and all(n in parts for n in target["orientations"]):
        b = {n: boxes[n] for n in parts}
        if not (b["u_part0"][2] <= b["u_part2"][0] and b["u_part1"][2] <= b["u_part3"][0] and
                b["u_part0"][3] <= b["u_part1"][1] and b["u_part2"][3] <= b["u_part3"][1]):
            misses.append("partitions are not P0 southwest, P1 northwest, P2 southeast, P3 northeast")
        gaps = {"row channel west": b["u_part1"][1] - b["u_part0"][3],
                "row channel east": b["u_part3"][1] - b["u_part2"][3],
                "column channel south": b["u_part2"][0] - b["u_part0"][2],
                "column channel north": b["u_part3"][0] - b["u_part1"][2]}
        for label, gap in gaps.items():
            if gap / dbu > target["channel"] + 1e-6:
                misses.append(f"{label} is {gap / dbu:.2f} um, over {target['channel']:g} um")
        channels = [(b["u_part0"][0], b["u_part0"][3], b["u_part2"][2], b["u_part1"][1]),
                    (b["u_part0"][2], b["u_part0"][1], b["u_part2"][0], b["u_part1"][3])]
        others = []
        for cell_name, component in design.components.items():
            macro = library.macros[component.master]
            if macro.is_block or macro.is_spacer or component.status == "UNPLACED":
                continue
            if is_repeater(macro) or not [p for p in macro.signal_pins() if p.direction != "OUTPUT"]:
                continue
            box = lf.component_box(design, library, component)
            if any(box[0] < c[2] and box[2] > c[0] and box[1] < c[3] and box[3] > c[1] for c in channels):
                others.append(cell_name)
        if others:
            misses.append(f"{len(others)} cells other than repeaters and ties in the channels, "
                          f"such as {', '.join(sorted(others)[:3])}")
        middle = (b["u_part0"][3] + b["u_part1"][1]) / 2
        for name in parts:
            face = placed_edge("north", parts[name].orient)
            toward = "north" if (b[name][1] + b[name][3]) / 2 < middle else "south"
            if face != toward:
                misses.append(f"{name}: north pins face {face}, away from the row channel")
    srams = [n for n, c in design.components.items() if fnmatch.fnmatchcase(c.master, SRAM_PATTERN)]
    if len(srams) != target["srams"]:
        misses.append(f"{len(srams)} SRAMs, {target['srams']} planned")
    # The row buffers stand in the west strip, the lower one's pins facing
    # north and the upper one's south, across the intake's channel
    sram_boxes = {n: lf.component_box(design, library, design.components[n]) for n in srams}
    ordered = sorted(srams, key=lambda n: sram_boxes[n][1])
    west_edge = min(lf.component_box(design, library, c)[0] for c in parts.values()) if parts else None
    for name, want in zip(ordered, target["sram_faces"]):
        component = design.components[name]
        face = sram_face(design, library, component)
        if face != want:
            misses.append(f"SRAM {name} ({component.orient}) has its pins facing {face}, not {want}")
        if west_edge is not None and sram_boxes[name][2] > west_edge:
            misses.append(f"SRAM {name} reaches past the west strip into the partitions")
    if len(ordered) == 2:
        low, high = sram_boxes[ordered[0]], sram_boxes[ordered[1]]
        if min(low[2], high[2]) - max(low[0], high[0]) <= 0:
            misses.append("the row buffers do not face each other across one channel")
    report.check("macro orientation", misses,
                 "partitions R0 south, MX north; row buffers facing each other across the intake channel")


def check_partition_orientation(report, design, library, boxes, target):
    misses = []
    limit = (target["capture_channel"] + RESERVED_PERIOD) * design.dbu
    srams = {n: c for n, c in design.components.items() if fnmatch.fnmatchcase(c.master, SRAM_PATTERN)}
    if len(srams) != target["srams"]:
        misses.append(f"{len(srams)} SRAMs, {target['srams']} planned")
    faces = {n: sram_face(design, library, c) for n, c in srams.items()}
    opposite = {"north": "south", "south": "north", "east": "west", "west": "east"}
    for name, face in sorted(faces.items()):
        if face is None:
            misses.append(f"SRAM {name}: pins on more than one edge")
            continue
        box = boxes[name]
        partner = None
        wide = None
        for other, other_face in faces.items():
            if other == name or other_face != opposite[face]:
                continue
            o = boxes[other]
            if face == "north":
                gap, overlap = o[1] - box[3], min(box[2], o[2]) - max(box[0], o[0])
            elif face == "south":
                gap, overlap = box[1] - o[3], min(box[2], o[2]) - max(box[0], o[0])
            elif face == "east":
                gap, overlap = o[0] - box[2], min(box[3], o[3]) - max(box[1], o[1])
            else:
                gap, overlap = box[0] - o[2], min(box[3], o[3]) - max(box[1], o[1])
            if 0 <= gap <= limit + 1 and overlap > 0:
                partner = other
            elif gap > limit and overlap > 0 and partner is None:
                wide = gap / design.dbu
        if partner is None and wide is not None:
            misses.append(f"SRAM {name} faces {face} across a capture channel of {wide:.2f} um, "
                          f"over {target['capture_channel'] + RESERVED_PERIOD:g} um")
        elif partner is None:
            misses.append(f"SRAM {name} faces {face} with no SRAM facing it across a capture channel")
    report.check("macro orientation", misses, f"{len(srams)} SRAMs in facing pairs")


def pin_nets(design):
    """Net of each (instance, pin)."""
    pin_net = {}
    for net in design.nets.values():
        for inst, pin in net.connections:
            pin_net[(inst, pin)] = net.name
    return pin_net


def is_repeater(macro):
    signals = macro.signal_pins()
    return (len(signals) == 2 and sum(p.direction == "INPUT" for p in signals) == 1
            and sum(p.direction == "OUTPUT" for p in signals) == 1)


def check_scan(report, design, library, target):
    misses = []
    pin_net = pin_nets(design)
    ports_in = sorted((n for n in design.pins if re.match(r"^scan_in(\[\d+\])?$", n)), key=port_index)
    stitched = set()
    chains = 0

    def follow(net_name, depth=0):
        """Loads on the scan path of one net: (kind, instance, pin)."""
        found = []
        for inst, pin in design.nets[net_name].connections:
            if inst == "PIN":
                if re.match(r"^scan_out(\[\d+\])?$", pin):
                    found.append(("port", None, pin))
                continue
            component = design.components[inst]
            macro = library.macros[component.master]
            lef_pin = macro.pins.get(pin)
            if lef_pin is None or lef_pin.direction == "OUTPUT":
                continue
            if SCAN_FLOP.match(component.master) and pin == "SCD":
                found.append(("flop", inst, pin))
            elif component.master == PARTITION_MASTER and pin.startswith("scan_in"):
                found.append(("block", inst, pin))
            elif LOCKUP.match(component.master) and pin == "D":
                found.append(("lockup", inst, pin))
            elif is_repeater(macro) and depth < 64:
                output = next(p.name for p in macro.signal_pins() if p.direction == "OUTPUT")
                following = pin_net.get((inst, output))
                if following:
                    found.extend(follow(following, depth + 1))
        return found

    for port in ports_in:
        net = design.pins[port]["net"] or pin_net.get(("PIN", port))
        if net is None:
            misses.append(f"{port} drives nothing")
            continue
        visited = 0
        last = None
        while True:
            loads = follow(net)
            if len(loads) != 1:
                misses.append(f"chain from {port} {'ends' if not loads else 'branches'} after {visited} cells "
                              f"at net {net}")
                break
            kind, inst, pin = loads[0]
            if kind == "port":
                if port_index(pin) != port_index(port):
                    misses.append(f"chain from {port} ends at {pin}")
                if last and SYNC_FIRST_STAGE.search(last):
                    misses.append(f"chain from {port} ends on the synchronizer first stage {last}")
                chains += 1
                break
            element = (inst, pin) if kind == "block" else inst
            if element in stitched:
                misses.append(f"chain from {port} loops at {inst}")
                break
            stitched.add(element)
            last = inst if kind in ("flop", "lockup") else None
            visited += 1
            if kind == "block":
                output = pin.replace("scan_in", "scan_out")
                net = pin_net.get((inst, output))
            elif kind == "lockup":
                net = pin_net.get((inst, "Q"))
            else:
                net = pin_net.get((inst, "Q")) or pin_net.get((inst, "Q_N"))
            if net is None:
                misses.append(f"chain from {port} stops at {inst}")
                break
    enable = design.pins.get("scan_en", {}).get("net")
    enable_nets = set()
    pending = [enable] if enable else []
    while pending:
        name = pending.pop()
        if name in enable_nets or name not in design.nets:
            continue
        enable_nets.add(name)
        for inst, pin in design.nets[name].connections:
            if inst != "PIN":
                macro = library.macros[design.components[inst].master]
                if is_repeater(macro) and macro.pins[pin].direction == "INPUT":
                    output = next(p.name for p in macro.signal_pins() if p.direction == "OUTPUT")
                    if (inst, output) in pin_net:
                        pending.append(pin_net[(inst, output)])
    flops = 0
    for name, component in sorted(design.components.items()):
        if not FLOP.match(component.master):
            continue
        flops += 1
        if not SCAN_FLOP.match(component.master):
            misses.append(f"flop {name} ({component.master}) is not a scan flop")
        elif name not in stitched:
            misses.append(f"scan flop {name} is on no chain")
        elif pin_net.get((name, "SCE")) not in enable_nets:
            misses.append(f"scan flop {name} has its SCE off the scan_en tree")
    if chains != target["chains"]:
        misses.insert(0, f"{chains} chains reach a scan output, {target['chains']} planned")
    report.check("scan chains", misses, f"{chains} chains, {flops} flops, {len(stitched)} chain elements")


def port_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_layers(report, design, library, settings, target):
    misses = []
    order = library.routing_layers()
    top = order.index(target["max_layer"])
    for key, want in (("MIN_ROUTING_LAYER", target["min_layer"]), ("MAX_ROUTING_LAYER", target["max_layer"])):
        value = settings.get(key)
        if value is None:
            misses.append(f"setting {key} not given")
        elif value != want:
            misses.append(f"setting {key} is {value}, target {want}")
    for net in design.nets.values():
        for layer, _ in lf.net_shapes(design, library, net, special=False):
            if layer in order and order.index(layer) > top:
                misses.append(f"signal net {net.name} uses {layer}")
                break
    for name, pin in design.pins.items():
        for layer, _ in pin["shapes"]:
            if layer in order and order.index(layer) > top and pin["use"] not in ("POWER", "GROUND"):
                misses.append(f"port {name} lies on {layer}")
    for net in design.special_nets.values():
        for layer, _ in lf.net_shapes(design, library, net, special=True):
            if layer in order and order.index(layer) > top:
                if layer not in target["supply_layers"] or net.use not in ("POWER", "GROUND"):
                    misses.append(f"special net {net.name} ({net.use}) uses {layer}")
                    break
    metal5 = [t for t in design.tracks if "Metal5" in t["layers"] and t["axis"] == "Y"]
    pitch = round(METAL5_PITCH * design.dbu)
    if not metal5:
        misses.append("no Metal5 tracks in y")
    for track in metal5:
        if track["step"] != pitch or (track["start"] - design.die[1]) % pitch:
            misses.append(f"Metal5 tracks start {track['start'] / design.dbu:.3f} step {track['step'] / design.dbu:.3f} um, "
                          f"not {METAL5_PITCH} um from the die origin")
    if PARTITION_MASTER in library.macros and target is TARGETS["top"]:
        for pin in library.macros[PARTITION_MASTER].pins.values():
            if pin.is_supply and {layer for layer, _ in pin.shapes} != {"TopMetal1"}:
                misses.append(f"partition supply pin {pin.name} is not on TopMetal1 alone")
    report.check("routing layers", misses, f"signals {target['min_layer']} to {target['max_layer']}, "
                                           f"supply above on {', '.join(target['supply_layers'])}")


# Main
# ----

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level and its flow settings to the floorplan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS), required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--start-def", help="DEF at placement start, for utilization (default: --def)")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--setting", action="append", default=[], metavar="KEY=VALUE")
    parser.add_argument("--halo", default="5,5", help="macro keep-out x,y in um")
    parser.add_argument("--pending", help="pending list whose floorplan_* rows are open misses")
    args = parser.parse_args()
    target = TARGETS[args.level]
    settings = dict(item.split("=", 1) for item in args.setting)
    try:
        report = Report(args.level, read_pending(args.pending))
    except OSError as error:
        print(f"floorplan_check: cannot read input: {error}", file=sys.stderr)
        return 2
    try:
        library = lf.read_library(args.lef)
        design = lf.read_def(args.def_file)
        start = lf.read_def(args.start_def) if args.start_def else design
        if design.die is None:
            raise lf.ParseError(f"{args.def_file}: no DIEAREA")
        halo = tuple(float(v) for v in args.halo.split(","))
        check_settings(report, settings, target)
        check_utilization(report, start, library, target)
        boxes = check_macros(report, design, library, halo)
        if args.level == "top":
            check_outline(report, design, target)
            check_top_pins(report, design, target)
            check_abstract_pins(report, library)
            check_top_orientation(report, design, library, boxes, target)
        else:
            check_outline(report, design, target)
            check_partition_pins(report, design)
            check_partition_orientation(report, design, library, boxes, target)
        check_scan(report, design, library, target)
        check_layers(report, design, library, settings, target)
    except (lf.ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"floorplan_check: cannot read input: {error}", file=sys.stderr)
        return 2
    print(f"Floorplan check: {design.name} as {args.level} ({args.def_file})")
    print("\n".join(report.lines))
    opened = sum(1 for line in report.lines if line.startswith("OPEN"))
    print(f"{report.failed} of {sum(1 for l in report.lines if not l.startswith(' '))} checks failed, {opened} open")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
