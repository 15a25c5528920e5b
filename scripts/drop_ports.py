#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : copy of a netlist with output ports made wires
# ============================================================================
"""Copy a flat Verilog netlist with the named output ports of its top module
turned into internal wires. Their drivers stay, so nothing else changes.

Usage: drop_ports.py NETLIST COPY --top MODULE PORT..
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    try:
        text = Path(args.netlist).read_text()
    except OSError as error:
        print(f"drop_ports: cannot read {args.netlist}: {error.strerror}", file=sys.stderr)
        return 2

    header = re.search(r"^module\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        print(f"drop_ports: module {args.top} not found in {args.netlist}", file=sys.stderr)
        return 2
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"drop_ports: {args.top} has no port {' '.join(missing)}", file=sys.stderr)
        return 2
    kept = [name for name in names if name not in args.ports]
    body_start = header.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            print(f"drop_ports: no output declaration of {port}", file=sys.stderr)
            return 2

    new_header = f"module {args.top} (" + ",\n    ".join(kept) + ");"
    Path(args.copy).write_text(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
