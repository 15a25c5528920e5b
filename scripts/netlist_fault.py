#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : one deliberate fault in a copy of a netlist
# ============================================================================
"""Copy a flat netlist with one fault, as the bad input of a check.

  --invert PORT      the gate in front of output PORT, or in front of the
                     flop that drives it, becomes its complement
  --unreset PORT     the flop behind output PORT loses its reset (RESET_B high)
  --break-chain N    the middle flop of scan chain N takes a constant on SCD

Exit status: 0 with the copy written, 2 when the fault cannot be placed.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_flush import (ChainError, InputError, INVERT_CELLS, Level, Netlist,  # noqa: E402
                        PASS_CELLS, read_directions)


class FaultError(Exception):
    pass


# Cells and their complements, with the output pin of each
COMPLEMENTS = {
    "buf": ("inv", "X", "Y"), "and2": ("nand2", "X", "Y"), "and3": ("nand3", "X", "Y"),
    "and4": ("nand4", "X", "Y"), "or2": ("nor2", "X", "Y"), "or3": ("nor3", "X", "Y"),
    "or4": ("nor4", "X", "Y"), "a21o": ("a21oi", "X", "Y"), "xor2": ("xnor2", "X", "Y"),
}
COMPLEMENTS.update({pair[0]: (name, pair[2], pair[1]) for name, pair in list(COMPLEMENTS.items())})


def complement(cell):
    match = re.match(r"^(sg13g2_)([a-z0-9]+?)_(\d+)$", cell)
    if not match or match.group(2) not in COMPLEMENTS:
        return None
    other, pin, other_pin = COMPLEMENTS[match.group(2)]
    return f"{match.group(1)}{other}_1", pin, other_pin


def instance_span(text, name):
    """Start and end of the statement of an instance."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    match = re.search(r"^\s*\S+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        raise FaultError(f"instance {name} not found in the text")
    return match.start(), text.index(";", match.end()) + 1


def escape(net):
    base = re.sub(r"\[\d+\]$", "", net)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", base):
        return net
    return "\\" + net + " "


def set_pin(statement, pin, net):
    result, count = re.subn(r"\." + pin + r"\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", statement, count=1)
    if count != 1:
        raise FaultError(f"pin {pin} not found in: {statement.strip()[:80]}")
    return result


def driver_of_port(level, port):
    net = port
    driver = level.drivers.get(net)
    if driver is None:
        raise FaultError(f"output {port} has no driver")
    return driver


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", default=[])
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--invert", metavar="PORT")
    fault.add_argument("--unreset", metavar="PORT")
    fault.add_argument("--break-chain", type=int, metavar="N")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
        netlist = Netlist()
        netlist.read(args.netlist)
        level = Level(netlist, args.top, read_directions(args.cells), {}, {})

        if args.invert:
            name, pin, _ = driver_of_port(level, args.invert)
            cell, pins = level.module.instances[name]
            flop = None
            if "D" in pins and complement(cell) is None:
                flop = name
                name, pin, _ = level.drivers[pins["D"][0]]
                cell, pins = level.module.instances[name]
            swap = complement(cell)
            if swap is not None:
                other, output, other_output = swap
                start, end = instance_span(text, name)
                statement = text[start:end].replace(cell, other, 1)
                statement = re.sub(r"\." + output + r"\s*\(", f".{other_output}(", statement, count=1)
                note = f"{cell} {name} in front of {args.invert} replaced by {other}"
            elif flop is not None:
                # No complement in the library: an inverter goes in front of D
                start, end = instance_span(text, flop)
                net = level.module.instances[flop][1]["D"][0]
                inverted = "fault_inverted_d"
                statement = (f"\n  wire {inverted};\n"
                             f"  sg13g2_inv_1 fault_inverter (.A({escape(net)}), .Y({inverted}));\n"
                             + set_pin(text[start:end], "D", inverted))
                note = f"inverter added in front of D of {flop}, which drives {args.invert}"
            else:
                raise FaultError(f"{cell} {name} in front of {args.invert} has no complement in the table")

        elif args.unreset:
            name, pin, _ = driver_of_port(level, args.unreset)
            while True:
                cell, pins = level.module.instances[name]
                if not (PASS_CELLS.match(cell) or INVERT_CELLS.match(cell)):
                    break
                name, pin, _ = level.drivers[pins["A"][0]]
            if "RESET_B" not in pins:
                raise FaultError(f"{args.unreset} is driven by {cell} {name}, which has no reset")
            start, end = instance_span(text, name)
            statement = set_pin(text[start:end], "RESET_B", "1'b1")
            note = f"flop {name} behind {args.unreset} has RESET_B tied high"

        else:
            level.chain_clocks = {args.break_chain: None}
            flops, _ = level.trace(args.break_chain)
            name = flops[len(flops) // 2]
            start, end = instance_span(text, name)
            statement = set_pin(text[start:end], "SCD", "1'b0")
            note = f"flop {len(flops) // 2 + 1} of {len(flops)} on chain {args.break_chain}, {name}, has SCD tied low"

    except (InputError, FaultError, ChainError, OSError) as error:
        print(f"netlist_fault: {error}", file=sys.stderr)
        return 2

    header = f"// Generated by scripts/netlist_fault.py from {args.netlist}: {note}.\n"
    Path(args.copy).write_text(header + text[:start] + statement + text[end:])
    print(f"netlist_fault: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
