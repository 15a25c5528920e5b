#!/usr/bin/env python3
# =============================================================================
# handoff_check.py : read back the hand-off views
# =============================================================================
"""Usage:

    python3 scripts/handoff_check.py --sources build/handoff/sources.txt \\
        --report obmc=build/signoff/obmc/report.json --def obmc=build/obmc/final.def \\
        --config obmc=signoff/obmc.toml --cells obmc:obmc_part=4 ... \\
        --manifest build/handoff/manifest.txt

Each line of the sources file names one view: its kind, level, corner, the
file in the hand-off folder, the file it was copied from and the database
that the sign-off run judged and that the view comes from.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib

import layout_files as lf

KINDS = ("gds", "lef", "liberty", "netlist-synth", "netlist-final", "netlist-power", "spef", "sdc")

# Liberty conditions of each corner, as the kit's libraries give them
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}


class CheckError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Read back the hand-off views and write their manifest.")
    parser.add_argument("--sources", required=True)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=JSON",
                        help="the sign-off run's report of a level")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="the judged layout, whose pins the views must carry")
    parser.add_argument("--config", action="append", default=[], metavar="LEVEL=TOML",
                        help="sign-off configuration, for the files of each mode")
    parser.add_argument("--cells", action="append", default=[], metavar="LEVEL:CELL=COUNT",
                        help="placements of a cell that the level's GDS must hold")
    parser.add_argument("--open-tracks", action="append", default=[], metavar="LEVEL:LAYER:PERIOD:KEEPOUT",
                        help="tracks that the level's abstract must leave open")
    parser.add_argument("--scan-cells", default=r"sg13g2_sdf\w*", help="scan flop masters in a netlist")
    parser.add_argument("--sta", default="sta", help="timing tool that parses each Liberty file")
    return parser.parse_args()


def pairs(values, separator="="):
    result = {}
    for value in values:
        key, found, rest = value.partition(separator)
        if not found:
            raise CheckError(f"expected KEY{separator}VALUE, found '{value}'")
        result[key] = rest
    return result


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_sources(path):
    rows = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 6 or words[0] not in KINDS:
                raise CheckError(f"{path}:{number}: expected KIND LEVEL CORNER FILE SOURCE DATABASE")
            rows.append(dict(zip(("kind", "level", "corner", "file", "source", "database"), words)))
    if not rows:
        raise CheckError(f"{path}: no views")
    return rows


def read_report(path):
    with open(path) as stream:
        report = json.load(stream)
    if not isinstance(report.get("inputs"), dict) or not report["inputs"]:
        raise CheckError(f"{path}: no inputs with their sums")
    return report


_sums = {}


def file_sum(path):
    if path not in _sums:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        _sums[path] = digest.hexdigest()
    return _sums[path]


def read_def_pins(path):
    """Name, die and pins of a DEF, which is read only as far as its pins."""
    design = lf.Design()
    design.path = path
    stream = lf.Stream(path)
    while True:
        word = stream.peek()
        if word is None:
            raise CheckError(f"{path}: no PINS section")
        word = stream.next()
        if word == "DESIGN":
            design.name = stream.statement()[0]
        elif word == "UNITS":
            design.dbu = int(float(stream.statement()[-1]))
        elif word == "DIEAREA":
            values = [int(w) for w in stream.statement() if w not in ("(", ")")]
            design.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        elif word == "PINS":
            lf._pins(stream, design)
            if design.die is None:
                raise CheckError(f"{path}: no DIEAREA ahead of the pins")
            return design
        elif word in ("COMPONENTS", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS"):
            stream.skip_to(("END",))
            stream.next()
        elif word != ";":
            stream.statement()


def side(box, width, height):
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(distances, key=distances.get)


def def_pin_view(design):
    """{pin: (use, layer, box in um from the die origin)} of a DEF."""
    x0, y0 = design.die[0], design.die[1]
    pins = {}
    for name, pin in design.pins.items():
        if not pin["shapes"]:
            pins[name] = (pin["use"], None, None)
            continue
        layer = pin["shapes"][0][0]
        boxes = [rect for _, rect in pin["shapes"]]
        box = tuple(design.um(v) for v in (min(b[0] for b in boxes) - x0, min(b[1] for b in boxes) - y0,
                                           max(b[2] for b in boxes) - x0, max(b[3] for b in boxes) - y0))
        pins[name] = (pin["use"], layer, box)
    return pins


# -----------------------------------------------------------------------------
# GDS
# -----------------------------------------------------------------------------
def check_gds(path, level, expected):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise CheckError(f"top cells {', '.join(tops) or 'none'}, expected {level}")
    top = layout.cell(level)

    # Placements of every cell under the top, arrays counted whole
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = placed.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + count * instance.cell_inst.size()

    ghosts = [layout.cell(index).name for index in placed if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise CheckError(f"cells referenced but not merged: {', '.join(sorted(ghosts)[:5])}")
    found = []
    for name, count in expected.items():
        cell = layout.cell(name)
        have = placed.get(cell.cell_index(), 0) if cell is not None else 0
        if have != count:
            raise CheckError(f"{have} placements of {name}, expected {count}")
        if cell.bbox().empty() or cell.is_leaf() and all(cell.shapes(i).is_empty() for i in layout.layer_indexes()):
            raise CheckError(f"{name} is placed but holds no layout")
        found.append(f"{count} {name}")
    layers = [layout.get_info(index) for index in layout.layer_indexes()
              if not top.bbox_per_layer(index).empty()]
    box = top.dbbox()
    return (f"top {level} {box.width():.2f} x {box.height():.2f} um, " + ", ".join(found)
            + f", {len(layers)} layers")


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------
def check_lef(path, level, design, open_tracks):
    library = lf.Library().read(path)
    macro = library.macros.get(level)
    if macro is None:
        raise CheckError(f"no macro {level}")
    width = design.um(design.die[2] - design.die[0])
    height = design.um(design.die[3] - design.die[1])
    if abs(macro.width - width) > 0.001 or abs(macro.height - height) > 0.001:
        raise CheckError(f"size {macro.width} x {macro.height}, the DEF's die {width} x {height}")

    placed = def_pin_view(design)
    missing = sorted(set(placed) - set(macro.pins))
    extra = sorted(set(macro.pins) - set(placed))
    if missing or extra:
        raise CheckError(f"pins not as in the DEF: {len(missing)} missing ({' '.join(missing[:4])}), "
                         f"{len(extra)} extra ({' '.join(extra[:4])})")
    faults = []
    sides = {}
    for name, pin in macro.pins.items():
        if pin.is_supply:
            continue
        if not pin.shapes:
            faults.append(f"{name} has no shape")
            continue
        boxes = [box for _, box in pin.shapes]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        _, layer, placed_box = placed[name]
        where = side(box, width, height)
        sides[where] = sides.get(where, 0) + 1
        if placed_box is None:
            faults.append(f"{name} is not placed in the DEF")
        elif pin.shapes[0][0] != layer:
            faults.append(f"{name} on {pin.shapes[0][0]}, in the DEF on {layer}")
        elif where != side(placed_box, width, height):
            faults.append(f"{name} on the {where} side, in the DEF on the {side(placed_box, width, height)}")
        elif max(abs(a - b) for a, b in zip(box, placed_box)) > 0.001:
            faults.append(f"{name} at {box}, in the DEF at {placed_box}")
    problems = []
    if faults:
        problems.append(f"{len(faults)} pins differ from the DEF: " + "; ".join(faults[:4]))

    note = []
    for layer, period, keepout in open_tracks:
        shapes = [box for name, box in macro.obstructions if name == layer]
        shapes += [box for pin in macro.pins.values() for name, box in pin.shapes if name == layer]
        if not shapes:
            problems.append(f"no {layer} shape to judge the reserved tracks by")
            continue
        tracks = int(height / period + 1e-6) + 1
        covered = []
        for box in shapes:
            first = max(0, int((box[1] - keepout) / period))
            for index in range(first, tracks):
                centre = index * period
                if centre - keepout > box[3]:
                    break
                if box[3] > centre - keepout + 1e-6 and box[1] < centre + keepout - 1e-6:
                    covered.append(centre)
        if covered:
            problems.append(f"{layer} shapes reach into a reserved track {len(covered)} times, "
                            f"the first at y {min(covered):.2f} um")
        note.append(f"{tracks} {layer} tracks open")
    if problems:
        raise CheckError("; ".join(problems))

    signals = len(macro.signal_pins())
    supplies = len(macro.pins) - signals
    counted = ", ".join(f"{sides[name]} {name}" for name in ("west", "north", "east", "south") if name in sides)
    text = "; ".join([f"{signals} signal pins as in the DEF ({counted}), {supplies} supply pins"] + note)
    return text, {pin.name for pin in macro.signal_pins()}


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------
def read_liberty(path):
    with open(path, errors="replace") as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S)
    if text.count("{") != text.count("}"):
        raise CheckError("unbalanced braces")
    library = re.search(r'^\s*library\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    cells = re.findall(r'\bcell\s*\(\s*"?([^")]+)"?\s*\)', text)
    values = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"\b{key}\s*:\s*(-?[0-9.]+)", text)
        values[key] = float(match.group(1)) if match else None
    delays = []
    for table in re.finditer(r"\bcell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", text):
        delays += [float(v) for v in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", table.group(1))]
    return {"library": library.group(1) if library else None, "cells": cells,
            "pins": re.findall(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)', text),
            "arcs": len(re.findall(r"\btiming\s*\(\s*\)", text)),
            "delay": sum(delays) / len(delays) if delays else None, **values}


def parse_with_sta(path, sta):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_liberty {{{os.path.abspath(path)}}}\nputs \"liberty read\"\n")
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", script.name],
                                capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError(f"the timing tool did not run: {error}")
    finally:
        os.unlink(script.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "liberty read" not in output or re.search(r"^Error", output, re.M):
        line = next((l for l in output.splitlines() if "rror" in l), output.strip()[-120:])
        raise CheckError(f"the timing tool cannot read it: {line}")


def check_liberty(path, level, corner, lef_pins, sta, delays):
    parse_with_sta(path, sta)
    library = read_liberty(path)
    if library["library"] != f"{level}_{corner}":
        raise CheckError(f"library {library['library']}, expected {level}_{corner}")
    if library["cells"] != [level]:
        raise CheckError(f"cells {', '.join(library['cells']) or 'none'}, expected {level} alone")
    voltage, temperature = CONDITIONS[corner]
    if library["nom_voltage"] != voltage or library["nom_temperature"] != temperature:
        raise CheckError(f"conditions {library['nom_voltage']} V {library['nom_temperature']} C, "
                         f"the {corner} corner is {voltage} V {temperature} C")
    if lef_pins is not None and set(library["pins"]) != lef_pins:
        differ = sorted(set(library["pins"]) ^ lef_pins)
        raise CheckError(f"{len(differ)} pins differ from the abstract: {' '.join(differ[:4])}")
    if library["delay"] is None:
        raise CheckError("no delay tables")
    delays[(level, corner)] = library["delay"]
    return (f"{len(library['pins'])} pins, {library['arcs']} arcs, mean delay {library['delay']:.4f} ns, "
            f"{voltage} V {temperature:g} C, read by the timing tool")


def check_corner_order(delays):
    """A faster corner must have shorter delays than a slower one."""
    faults = []
    for level in sorted({level for level, _ in delays}):
        found = [(corner, delays[(level, corner)]) for corner in ("slow", "typ", "fast") if (level, corner) in delays]
        for (slower, a), (faster, b) in zip(found, found[1:]):
            if not a > b:
                faults.append(f"{level}: the {faster} view's mean delay {b:.4f} ns is not below the {slower} "
                              f"view's {a:.4f} ns")
    return faults


# -----------------------------------------------------------------------------
# Netlists, parasitics
# -----------------------------------------------------------------------------
def check_netlist(path, level, design, kind, scan_cells):
    with open(path, errors="replace") as stream:
        text = stream.read()
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    if level not in modules:
        raise CheckError(f"no module {level} among {len(modules)} modules")
    start = re.search(rf"^\s*module\s+{re.escape(level)}\s*\(", text, re.M).start()
    end = text.find("endmodule", start)
    ports = set()
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text[start:end], re.M):
        for name in (n.strip() for n in names.split(",")):
            if high:
                step = 1 if int(high) >= int(low) else -1
                ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
            else:
                ports.add(name)
    pins = {name for name, pin in design.pins.items() if kind == "netlist-power" or pin["use"] not in ("POWER", "GROUND")}
    if ports != pins:
        differ = sorted(ports ^ pins)
        raise CheckError(f"{len(differ)} ports differ from the DEF's pins: {' '.join(differ[:4])}")
    scan = len(re.findall(rf"^\s*{scan_cells}\s", text, re.M))
    if kind != "netlist-synth" and scan == 0:
        raise CheckError("no scan flops")
    others = f"{level} and {len(modules) - 1} more" if len(modules) > 1 else f"{level} alone"
    return f"modules: {others}, {len(ports)} ports, {scan} scan flops"


def check_spef(path, level, counts):
    header = {}
    nets = 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
            elif not nets and line.startswith("*") and " " in line:
                key, value = line.split(None, 1)
                header.setdefault(key, value.strip().strip('"'))
    if "*SPEF" not in header:
        raise CheckError("no *SPEF header")
    if header.get("*DESIGN") != level:
        raise CheckError(f"design {header.get('*DESIGN')}, expected {level}")
    if not nets:
        raise CheckError("no *D_NET")
    counts.setdefault(level, set()).add(nets)
    return f"design {level}, {nets} nets, units {header.get('*T_UNIT', '?')} {header.get('*C_UNIT', '?')} {header.get('*R_UNIT', '?')}"


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def judged(row, reports):
    """The database must be an input of the level's sign-off run, with the
    same sum; a copied view that the run read must also match it."""
    report = reports.get(row["level"])
    if report is None:
        raise CheckError(f"no sign-off report of {row['level']}")
    listed = report["inputs"].get(row["database"])
    if listed is None:
        raise CheckError(f"{row['database']} is not among the inputs of {row['level']}'s sign-off run")
    if file_sum(row["database"]) != listed:
        raise CheckError(f"{row['database']} is not the database that {row['level']}'s sign-off run judged")
    if file_sum(row["file"]) != file_sum(row["source"]):
        raise CheckError(f"differs from {row['source']}")
    for other in reports.values():
        sum_read = other["inputs"].get(row["source"])
        if sum_read is not None and sum_read != file_sum(row["file"]):
            raise CheckError(f"{row['source']} changed since the sign-off run of {other.get('name')} read it")


def modes_of(configs):
    """{sdc file: [mode names]} from each level's sign-off configuration."""
    modes = {}
    for path in configs.values():
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
        for mode in config.get("mode", []):
            for sdc in mode.get("sdc", []):
                modes.setdefault(sdc, []).append(mode["name"])
    return modes


def main():
    args = arguments()
    try:
        rows = read_sources(args.sources)
        reports = {level: read_report(path) for level, path in pairs(args.report).items()}
        designs = {level: read_def_pins(path) for level, path in pairs(args.defs).items()}
        modes = modes_of(pairs(args.config))
        expected = {}
        for value in args.cells:
            level, cells = value.split(":", 1)
            for name, count in pairs([cells]).items():
                expected.setdefault(level, {})[name] = int(count)
        open_tracks = {}
        for value in args.open_tracks:
            level, layer, period, keepout = value.split(":")
            open_tracks.setdefault(level, []).append((layer, float(period), float(keepout)))
    except (OSError, ValueError, CheckError, lf.ParseError) as error:
        print(f"handoff_check: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    results = []
    lef_pins = {}
    delays = {}
    spef_nets = {}
    # Abstracts first, since the timing views are compared with them
    order = sorted(rows, key=lambda row: row["kind"] != "lef")
    for row in order:
        kind, level, corner, path = row["kind"], row["level"], row["corner"], row["file"]
        read, note, fault = "no", "", None
        try:
            if not os.path.isfile(path):
                raise CheckError("missing")
            judged(row, reports)
            design = designs.get(level)
            if design is None and kind in ("lef", "netlist-synth", "netlist-final", "netlist-power"):
                raise CheckError(f"no DEF of {level} to compare with")
            if kind == "gds":
                note = check_gds(path, level, expected.get(level, {}))
            elif kind == "lef":
                note, lef_pins[level] = check_lef(path, level, design, open_tracks.get(level, []))
            elif kind == "liberty":
                note = check_liberty(path, level, corner, lef_pins.get(level), args.sta, delays)
            elif kind.startswith("netlist"):
                note = check_netlist(path, level, design, kind, args.scan_cells)
            elif kind == "spef":
                note = check_spef(path, level, spef_nets)
            if kind == "sdc":
                used = modes.get(row["source"])
                if not used:
                    raise CheckError(f"no [[mode]] of the sign-off configuration reads {row['source']}")
                note = "modes " + ", ".join(used) + "; read by the sign-off run, not here"
            else:
                read = "yes"
        except (OSError, ValueError, CheckError, lf.ParseError, RuntimeError) as error:
            fault = str(error)
            read = "no"
        results.append((row, read, note, fault))

    late = check_corner_order(delays)
    late += [f"{level}: the corners' parasitics hold {sorted(counts)} nets" for level, counts in spef_nets.items()
             if len(counts) > 1]

    with open(args.manifest, "w") as out:
        out.write("Hand-off views\n")
        for level, report in sorted(reports.items()):
            out.write(f"sign-off run of {level}: {report.get('verdict')}, {len(report['inputs'])} inputs summed\n")
        out.write("\n")
        out.write(f"{'view':<14} {'file':<36} {'database':<36} {'corner':<7} {'bytes':>11}  {'read back':<9}  note\n")
        failures = 0
        for row, read, note, fault in sorted(results, key=lambda item: rows.index(item[0])):
            size = os.path.getsize(row["file"]) if os.path.isfile(row["file"]) else 0
            text = f"FAIL {fault}" if fault else note
            failures += fault is not None
            out.write(f"{row['kind']:<14} {os.path.basename(row['file']):<36} {row['database']:<36} "
                      f"{row['corner']:<7} {size:>11}  {read:<9}  {text}\n")
        out.write("\n")
        for fault in late:
            out.write(f"FAIL {fault}\n")
        failures += len(late)
        read_back = sum(read == "yes" for _, read, _, _ in results)
        verdict = "PASS" if not failures else "FAIL"
        out.write(f"{verdict}  {len(results)} views, {read_back} read back, {failures} failures\n")

    with open(args.manifest) as stream:
        sys.stdout.write(stream.read())
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
