#!/usr/bin/env python3
# ============================================================================
# route_gate.py : routed-level gate on router DRC and slack
# ============================================================================

import argparse
import re
import sys


def read_pending(path):
    listed = {}
    with open(path) as stream:
        for line in stream:
            words = line.split(None, 1)
            if words and words[0].startswith("route_"):
                listed[words[0]] = words[1].strip() if len(words) > 1 else ""
    return listed


def read_markers(path):
    """Count the router's markers; any line of another form stops the gate."""
    markers = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if text.startswith("violation type"):
                markers += 1
            elif text and not re.match(r"(srcs|bbox|congestion information)\b", text):
                raise ValueError(f"{path}:{number}: unparsed line: {text[:60]}")
    return markers


def read_slacks(path):
    slacks = {}
    with open(path) as stream:
        text = stream.read()
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
        if match is None:
            raise ValueError(f"{path}: no 'worst slack {kind}' line")
        slacks[kind] = float(match.group(1))
    return slacks


def main():
    parser = argparse.ArgumentParser(description="Fail a routed level on router DRC markers or negative slack.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", required=True, help="the router's DRC report")
    parser.add_argument("--timing", required=True, help="the routed stage's timing summary")
    parser.add_argument("--pending", required=True, help="pending list; route_LEVEL_* rows are open misses")
    args = parser.parse_args()

    try:
        listed = read_pending(args.pending)
        markers = read_markers(args.drc)
        slacks = read_slacks(args.timing)
    except (OSError, ValueError) as error:
        print(f"route_gate: cannot read input: {error}", file=sys.stderr)
        return 2

    # Items and their misses
    items = {
        "drc": (markers, markers > 0, f"{markers} router DRC markers"),
        "setup": (slacks["max"], slacks["max"] < 0, f"setup WNS {slacks['max']:.3f} ns"),
        "hold": (slacks["min"], slacks["min"] < 0, f"hold WNS {slacks['min']:.3f} ns"),
    }
    failed = 0
    for item, (_, missed, note) in items.items():
        key = f"route_{args.level}_{item}"
        if missed and key in listed:
            status = "OPEN"
        elif missed:
            status = "FAIL"
            failed += 1
        elif key in listed:
            status = "FAIL"
            failed += 1
            note += f" ({key} is listed as open but passes)"
        else:
            status = "PASS"
        print(f"{status}  {item:<6} {note}")
    print(f"route gate {args.level}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
