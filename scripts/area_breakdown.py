#!/usr/bin/env python3
# ============================================================================
# area_breakdown.py : placed area by unit from a hierarchical netlist
# ============================================================================
"""Each flop counts as its scan flop, and every cell with five or more signal
pins gets one site of padding on each side, as the flow places them."""

import argparse
import collections
import re
import sys

SITE = 0.48
SCAN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
LATCHES = ("sg13g2_dlhq_1",)
WRAPPERS = ("obmc_clock_gate", "obmc_sync", "obmc_reset_sync", "obmc_latch_array")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")


def read_lef(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\nMACRO (\S+)(.*?)\nEND \1", text, re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = 0
            for pin in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", body, re.S):
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins += 1
            cells[name] = (float(size.group(1)), float(size.group(2)), pins)
    if not cells:
        sys.exit("area_breakdown: no MACRO read from the LEF files")
    return cells


def read_netlist(path):
    modules = collections.OrderedDict()
    current = None
    for line in open(path):
        if line.startswith("module "):
            current = re.match(r"module\s+(\S+?)\s*\(", line).group(1)
            modules[current] = []
        elif line.startswith("endmodule"):
            current = None
        elif current is not None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    if not modules:
        sys.exit(f"area_breakdown: no module in {path}")
    return modules


def base(module):
    return re.sub(r"(__\w+|\$.*)$", "", module)


def leaves(modules, module, path=()):
    for master, name in modules[module]:
        if master in modules:
            yield from leaves(modules, master, path + (base(master),))
        else:
            yield master, name, path


def stem(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"_reg$", "", name)
    return re.sub(r"\[[^\]]*\]", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--skip", action="append", default=[], help="hardened block, counted elsewhere")
    parser.add_argument("--store-bits", type=int, default=500)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = read_lef(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"area_breakdown: module {args.top} not in {args.netlist}")
    row_height = lef["sg13g2_inv_1"][1]
    padding = 2 * SITE * row_height

    units = collections.defaultdict(collections.Counter)
    stores = collections.Counter()
    unknown = set()
    for master, name, path in leaves(modules, args.top):
        own = [unit for unit in path if unit not in WRAPPERS]
        unit = own[0] if own else "(glue)"
        if master in args.skip:
            continue
        if master not in lef:
            unknown.add(master)
            continue
        width, height, pins = lef[master]
        record = units[unit]
        if master.startswith("RM_IHPSG13"):
            record["macros"] += 1
            record["macro_um2"] += width * height
            continue
        placed_master = SCAN.get(master, master)
        placed_width, placed_height, placed_pins = lef[placed_master]
        placed = placed_width * placed_height + (padding if placed_pins >= 5 else 0.0)
        record["cells"] += 1
        record["placed_um2"] += placed
        if master in SCAN:
            record["flops"] += 1
            record["register_um2"] += width * height
            stores[(unit, stem(name))] += 1
        elif master in LATCHES:
            record["latches"] += 1
            record["register_um2"] += width * height
            stores[(unit, stem(name))] += 1
        else:
            record["logic_um2"] += width * height
    if unknown:
        sys.exit("area_breakdown: cells without a LEF size: " + " ".join(sorted(unknown)))

    with open(args.out, "w") as out:
        out.write(f"Area by unit: {args.top} ({args.netlist})\n\n")
        out.write(f"{'unit':28s} {'flops':>7s} {'latches':>8s} {'cells':>7s} {'logic um2':>11s} "
                  f"{'regs um2':>11s} {'placed um2':>11s} {'macros um2':>11s}\n")
        total = collections.Counter()
        for unit in sorted(units):
            record = units[unit]
            out.write(f"{unit:28s} {record['flops']:7d} {record['latches']:8d} {record['cells']:7d} "
                      f"{record['logic_um2']:11,.0f} {record['register_um2']:11,.0f} "
                      f"{record['placed_um2']:11,.0f} {record['macro_um2']:11,.0f}\n")
            total.update(record)
        out.write(f"{'total':28s} {total['flops']:7d} {total['latches']:8d} {total['cells']:7d} "
                  f"{total['logic_um2']:11,.0f} {total['register_um2']:11,.0f} "
                  f"{total['placed_um2']:11,.0f} {total['macro_um2']:11,.0f}\n\n")
        out.write(f"Stores of {args.store_bits} bits or more\n")
        for (unit, name), bits in sorted(stores.items(), key=lambda item: -item[1]):
            if bits >= args.store_bits:
                out.write(f"{unit:28s} {name:60s} {bits:7d}\n")
    print(open(args.out).read())


if __name__ == "__main__":
    main()
