#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and shift testbench
# ============================================================================
"""Trace the scan chains of a stitched netlist and write a shift testbench.

The expected length of a chain is the number of scan flops in its clock
domain, counted apart from the trace, so that the shift still runs, and
fails, where a link is broken. Exit status: 0 when every chain traces
cleanly, 1 on a fault, 2 when an input cannot be read.
"""

import argparse
import re
import sys
from pathlib import Path

# Pattern shifted into every chain: 0011 eight times, eight zeros, a single
# 1 and fifteen zeros. The lone 1 fixes the length exactly.
PATTERN = [int(bit) for bit in "0011" * 8] + [0] * 8 + [1] + [0] * 15

FLOP_OUTPUTS = {"Q": False, "Q_N": True}
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|dlyb|clkbuf)")
INVERT_CELLS = re.compile(r"^sg13g2_(inv|clkinv)")
CLOCK_GATES = re.compile(r"^sg13g2_s?lgcp")
PLAIN_FLOPS = re.compile(r"^sg13g2_(dfrbp|dfrbpq|dfrbpqn)_")
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage1\$")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token.strip() if token.startswith("\\") else token


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bit nets, msb first]})
        self.assigns = {}      # lhs bit -> rhs bit


class Netlist:
    """Structural Verilog: modules of instances, with ports bit-blasted."""

    def __init__(self):
        self.modules = {}
        self.wires = {}

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        stream = list(tokens(text))
        position = 0
        while position < len(stream):
            if stream[position] == "module":
                position = self._module(stream, position + 1)
            else:
                position += 1

    def _module(self, stream, position):
        module = Module(plain(stream[position]))
        ranges = {}
        while stream[position] != ";":
            position += 1
        position += 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                position = self._declaration(stream, position, module, ranges)
            elif word == "assign":
                position = self._assign(stream, position + 1, module, ranges)
            elif word in ("specify", "primitive", "table", "function", "task"):
                end = "end" + word
                while stream[position] != end:
                    position += 1
                position += 1
            elif re.match(r"[A-Za-z_\\]", word) and position + 1 < len(stream):
                position = self._instance(stream, position, module, ranges)
            else:
                position += 1
        self.modules[module.name] = module
        self.wires[module.name] = ranges
        return position + 1

    def _declaration(self, stream, position, module, ranges):
        direction = stream[position]
        position += 1
        msb = lsb = None
        if stream[position] == "[":
            msb, lsb = int(stream[position + 1]), int(stream[position + 3])
            position += 5
        while True:
            name = plain(stream[position])
            if msb is not None:
                ranges[name] = (msb, lsb)
            if direction in ("input", "output", "inout"):
                module.ports[name] = (direction, msb, lsb)
            position += 1
            if stream[position] == ",":
                position += 1
                continue
            while stream[position] != ";":
                position += 1
            return position + 1

    def _expression(self, stream, position, ranges):
        """Bits of a net expression, msb first, and the position after it."""
        word = stream[position]
        if word == "{":
            bits = []
            position += 1
            while stream[position] != "}":
                if stream[position] == ",":
                    position += 1
                    continue
                part, position = self._expression(stream, position, ranges)
                bits += part
            return bits, position + 1
        if re.match(r"\d+'", word):
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            digits = value[1:].replace("_", "")
            number = int(digits, base) if not re.search("[xXzZ]", digits) else 0
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        name = plain(word)
        position += 1
        if position < len(stream) and stream[position] == "[":
            first = int(stream[position + 1])
            if stream[position + 2] == ":":
                last = int(stream[position + 3])
                step = -1 if first > last else 1
                return [f"{name}[{bit}]" for bit in range(first, last + step, step)], position + 5
            return [f"{name}[{first}]"], position + 3
        if name in ranges:
            msb, lsb = ranges[name]
            step = -1 if msb > lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def _assign(self, stream, position, module, ranges):
        left, position = self._expression(stream, position, ranges)
        right, position = self._expression(stream, position + 1, ranges)
        for lhs, rhs in zip(left, right):
            module.assigns[lhs] = rhs
        while stream[position] != ";":
            position += 1
        return position + 1

    def _instance(self, stream, position, module, ranges):
        cell = plain(stream[position])
        position += 1
        if stream[position] == "#":
            depth = 0
            position += 1
            while True:
                depth += {"(": 1, ")": -1}.get(stream[position], 0)
                position += 1
                if depth == 0:
                    break
        name = plain(stream[position])
        position += 1
        if stream[position] != "(":
            while stream[position] != ";":
                position += 1
            return position + 1
        position += 1
        pins = {}
        while stream[position] != ")":
            if stream[position] == ".":
                pin = stream[position + 1]
                position += 3
                if stream[position] == ")":
                    bits = []
                else:
                    bits, position = self._expression(stream, position, ranges)
                pins[pin] = bits
                position += 1
            else:
                position += 1
        module.instances[name] = (cell, pins)
        while stream[position] != ";":
            position += 1
        return position + 1


def read_directions(paths):
    """Pin directions of the library cells, from their Verilog models."""
    directions = {}
    for path in paths:
        try:
            text = Path(path).read_text(errors="replace")
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"//[^\n]*", "", text)
        for block in re.finditer(r"^\s*module\s+(\w+)(.*?)\bendmodule", text, re.S | re.M):
            cell = directions.setdefault(block.group(1), {})
            for kind, names in re.findall(r"\b(input|output)\b\s*(?:\[[^\]]*\])?\s*([^;]*);", block.group(2)):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if re.match(r"^\w+$", pin) and pin not in ("wire", "reg"):
                        cell[pin] = kind
    return directions


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Level:
    """One module with its drivers and the chains through it."""

    def __init__(self, netlist, module_name, directions, chain_clocks, blocks):
        if module_name not in netlist.modules:
            raise InputError(f"module {module_name} is not in the netlist")
        self.module = netlist.modules[module_name]
        self.directions = directions
        self.chain_clocks = chain_clocks   # chain -> clock port, or (instance, chain)
        self.blocks = blocks               # module name -> Level
        self.drivers = {}
        for name, (cell, pins) in self.module.instances.items():
            for pin, bits in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    continue
                for index, net in enumerate(bits):
                    self.drivers[net] = (name, pin, self.bit_of(cell, pin, len(bits), index))
        for lhs, rhs in self.module.assigns.items():
            self.drivers[lhs] = ("=", rhs, None)

    def pin_direction(self, cell, pin):
        if cell in self.blocks:
            entry = self.blocks[cell].module.ports.get(pin)
            return entry[0] if entry else None
        return self.directions.get(cell, {}).get(pin)

    def bit_of(self, cell, pin, width, index):
        if cell in self.blocks:
            _, msb, lsb = self.blocks[cell].module.ports[pin]
            if msb is None:
                return None
            return msb - index if msb >= lsb else msb + index
        return None

    def port_bits(self, name):
        direction, msb, lsb = self.module.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb > lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def scan_flops(self):
        return [name for name, (cell, pins) in self.module.instances.items()
                if "SCD" in pins and cell not in self.blocks]

    def plain_flops(self):
        return [name for name, (cell, pins) in self.module.instances.items() if PLAIN_FLOPS.match(cell)]

    def clock_port(self, net):
        """The input port behind a clock net, through buffers and gates."""
        for _ in range(64):
            if net in self.module.ports or re.sub(r"\[\d+\]$", "", net) in self.module.ports:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin, _ = driver
            if name == "=":
                net = pin
                continue
            cell, pins = self.module.instances[name]
            if CLOCK_GATES.match(cell):
                net = pins["CLK"][0]
            elif PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
                net = pins["A"][0]
            else:
                return None
        return None

    def expected_length(self, chain):
        target = self.chain_clocks[chain]
        if isinstance(target, tuple):
            instance, inner = target
            cell = self.module.instances[instance][0]
            return self.blocks[cell].expected_length(inner)
        return sum(1 for name in self.scan_flops()
                   if self.clock_port(self.module.instances[name][1]["CLK"][0]) == target)

    def trace(self, chain, scan_in="scan_in", scan_out="scan_out"):
        """Flops of a chain from its output back to scan_in, and its polarity."""
        out_bits = {int(re.search(r"\[(\d+)\]$", bit).group(1)): bit for bit in self.port_bits(scan_out)}
        in_bits = {bit: int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in self.port_bits(scan_in)}
        net = out_bits[chain]
        flops = []
        inverted = False
        seen = set()
        while True:
            if net in in_bits:
                if in_bits[net] != chain:
                    raise ChainError(f"chain {chain} starts at scan_in[{in_bits[net]}]")
                return list(reversed(flops)), inverted
            if net in seen:
                raise ChainError(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net.startswith("1'b"):
                raise ChainError(f"chain {chain} is broken: tied to constant {net}"
                                 f" after {len(flops)} flops traced from scan_out[{chain}]")
            driver = self.drivers.get(net)
            if driver is None:
                raise ChainError(f"chain {chain} is broken: net {net} has no driver"
                                 f" ({len(flops)} flops traced from scan_out[{chain}])")
            name, pin, bit = driver
            if name == "=":
                net = pin
                continue
            cell, pins = self.module.instances[name]
            if cell in self.blocks:
                block = self.blocks[cell]
                if pin != scan_out:
                    raise ChainError(f"chain {chain} is broken: net {net} comes from {name}/{pin}[{bit}]")
                inner, inner_inverted = block.trace(bit)
                flops += [f"{name}/{flop}" for flop in reversed(inner)]
                inverted ^= inner_inverted
                net = self.pin_net(name, scan_in, bit)
            elif pin in FLOP_OUTPUTS and "SCD" in pins:
                flops.append(name)
                inverted ^= FLOP_OUTPUTS[pin]
                net = pins["SCD"][0]
            elif PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
                inverted ^= bool(INVERT_CELLS.match(cell))
                net = pins["A"][0]
            else:
                raise ChainError(f"chain {chain} is broken: net {net} comes from {cell} {name}/{pin}"
                                 f" ({len(flops)} flops traced from scan_out[{chain}])")

    def pin_net(self, instance, pin, bit):
        cell, pins = self.module.instances[instance]
        _, msb, lsb = self.blocks[cell].module.ports[pin]
        bits = pins[pin]
        index = msb - bit if msb >= lsb else bit - msb
        return bits[index]


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_bench(path, level, lengths, inversions, clocks, chain_clocks, period):
    module = level.module
    pattern = "".join(str(bit) for bit in PATTERN)
    chains = sorted(lengths)
    lines = [
        "// Generated by scripts/scan_flush.py from the stitched netlist: scan shift testbench.",
        "`timescale 1ns/10ps",
        "",
        "module scan_tb;",
        "",
        f"    localparam int    CHAINS  = {len(chains)};",
        f"    localparam int    LENGTH  [CHAINS] = '{{{', '.join(str(lengths[c]) for c in chains)}}};",
        f"    localparam bit    INVERT  [CHAINS] = '{{{', '.join(str(int(inversions[c])) for c in chains)}}};",
        f"    localparam int    CLOCK   [CHAINS] = '{{{', '.join(str(clocks.index(chain_clocks[c])) for c in chains)}}};",
        f"    localparam int    BITS    = {len(PATTERN)};",
        f"    localparam string PATTERN = \"{pattern}\";",
        "",
    ]
    for port, (direction, msb, lsb) in sorted(module.ports.items()):
        declared = "" if msb is None else f" [{msb}:{lsb}]"
        if port in clocks:
            lines.append(f"    logic {port} = 1'b0;")
        else:
            lines.append(f"    {'logic' if direction == 'input' else 'wire '}{declared} {port};")
    lines += ["", "    // Inputs held for shift"]
    for port, (direction, msb, lsb) in sorted(module.ports.items()):
        if direction != "input" or port in clocks or port == "scan_in":
            continue
        value = "'1" if port in ("scan_en", "scan_mode", "rst_n", "ring_rst_n") else "'0"
        lines.append(f"    initial {port} = {value};")
    # A clock declared with its start value makes no edge at time 0
    lines += ["", "    // Clocks"]
    for clock in clocks:
        lines.append(f"    initial forever #({period / 2}) {clock} = ~{clock};")
    connections = ",\n".join(f"        .{port}({port})" for port in sorted(module.ports))
    lines += [
        "",
        f"    {module.name} dut (",
        connections,
        "    );",
        "",
        "    function automatic logic stream(int index);",
        "        return (index >= 1 && index <= BITS) ? logic'(PATTERN[index - 1] == \"1\") : 1'b0;",
        "    endfunction",
        "",
        "    // Shift and compare",
        "    int errors [CHAINS];",
        "    int ones   [CHAINS];",
        "    int cycle  [CHAINS];",
        "    bit done   [CHAINS];",
    ]
    clock_list = ", ".join(clocks)
    lines += [
        "    initial begin",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "            errors[c] = 0; ones[c] = 0; cycle[c] = 0; done[c] = 0;",
        "        end",
        "        for (int c = 0; c < CHAINS; c++) scan_in[c] = stream(1);",
        "    end",
        "",
    ]
    for index, clock in enumerate(clocks):
        lines += [
            f"    always @(negedge {clock}) begin",
            "        for (int c = 0; c < CHAINS; c++) begin",
            f"            if (CLOCK[c] != {index} || done[c]) continue;",
            "            cycle[c]++;",
            "            if (cycle[c] - LENGTH[c] + 1 >= 1) begin",
            "                automatic logic want = stream(cycle[c] - LENGTH[c] + 1) ^ INVERT[c];",
            "                if (scan_out[c] !== want) begin",
            "                    if (errors[c] < 5)",
            "                        $display(\"chain %0d: shift %0d: scan_out %b, expected %b\", c, cycle[c], scan_out[c], want);",
            "                    errors[c]++;",
            "                end",
            "                else if (want ^ INVERT[c]) ones[c]++;",
            "            end",
            "            scan_in[c] = stream(cycle[c] + 1);",
            "            if (cycle[c] >= LENGTH[c] + BITS + 4) done[c] = 1;",
            "        end",
            "    end",
            "",
        ]
    lines += [
        "    initial begin",
        "        automatic int failed = 0;",
        "        wait (done.and());",
        "        for (int c = 0; c < CHAINS; c++) begin",
        "            $display(\"chain %0d: length %0d, %0d shifts, %0d ones seen, %0d mismatches\",",
        "                     c, LENGTH[c], cycle[c], ones[c], errors[c]);",
        "            if (errors[c] != 0) failed++;",
        "        end",
        "        if (failed != 0) $error(\"scan flush failed on %0d of %0d chains\", failed, CHAINS);",
        "        else $display(\"scan flush passed on %0d chains\", CHAINS);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def chain_map(specs):
    """CHAIN=CLOCK or CHAIN=INSTANCE:CHAIN."""
    result = {}
    for spec in specs:
        chain, target = spec.split("=", 1)
        if ":" in target:
            instance, inner = target.split(":")
            result[int(chain)] = (instance, int(inner))
        else:
            result[int(chain)] = target
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="stitched netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", action="append", default=[], metavar="N=CLOCK|N=INSTANCE:M")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="netlist of a sub-block whose chains the level's chains pass")
    parser.add_argument("--block-chain", action="append", default=[], metavar="MODULE:N=CLOCK")
    parser.add_argument("--cells", action="append", default=[], help="Verilog models of the library cells")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period, ns")
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--report", help="chain report to write")
    args = parser.parse_args()

    lines = []

    def say(text):
        print(text)
        lines.append(text)

    try:
        directions = read_directions(args.cells)
        netlist = Netlist()
        netlist.read(args.netlist)
        blocks = {}
        for spec in args.block:
            module, path = spec.split("=", 1)
            netlist.read(path)
            specs = [entry.split(":", 1)[1] for entry in args.block_chain if entry.split(":", 1)[0] == module]
            blocks[module] = Level(netlist, module, directions, chain_map(specs), {})
        level = Level(netlist, args.top, directions, chain_map(args.chain), blocks)
    except InputError as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        return 2

    chains = level.chain_clocks
    failed = False
    lengths, inversions, on_chain = {}, {}, {}

    # Trace
    for chain in sorted(chains):
        expected = level.expected_length(chain)
        lengths[chain] = expected
        inversions[chain] = False
        try:
            flops, inverted = level.trace(chain)
        except ChainError as error:
            say(f"chain {chain}: FAIL {error}; expected {expected} flops")
            failed = True
            continue
        inversions[chain] = inverted
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        status = "ok" if len(flops) == expected else "FAIL"
        polarity = ", inverted" if inverted else ""
        say(f"chain {chain}: {status} {len(flops)} flops traced, {expected} in its domain{polarity}")

        # Own flops of another clock, and a synchronizer's first stage last
        if not isinstance(chains[chain], tuple):
            foreign = [flop for flop in flops if "/" not in flop and
                       level.clock_port(level.module.instances[flop][1]["CLK"][0]) != chains[chain]]
            if foreign:
                say(f"chain {chain}: FAIL {len(foreign)} flops not clocked by {chains[chain]}, such as {foreign[0]}")
                status = "FAIL"
        if flops and SYNC_FIRST_STAGE.search(flops[-1].split("/")[-1]):
            say(f"chain {chain}: FAIL ends on a synchronizer's first stage, {flops[-1]}")
            status = "FAIL"
        failed |= status != "ok"

    # Flops off their chains
    plain_count = len(level.plain_flops())
    if plain_count:
        say(f"FAIL {plain_count} flops without scan, such as {level.plain_flops()[0]}")
        failed = True
    own = level.scan_flops()
    missing = [flop for flop in own if flop not in on_chain]
    doubled = [flop for flop, found in on_chain.items() if len(found) > 1]
    if missing:
        say(f"FAIL {len(missing)} scan flops on no complete chain, such as {missing[0]}")
        failed = True
    if doubled:
        say(f"FAIL {len(doubled)} flops on several chains, such as {doubled[0]}")
        failed = True

    say(f"total: {sum(lengths.values())} flops on {len(chains)} chains")

    if args.bench:
        chain_clocks = {}
        for chain, target in chains.items():
            if isinstance(target, tuple):
                instance, inner = target
                cell = level.module.instances[instance][0]
                target = blocks[cell].chain_clocks[inner]
            chain_clocks[chain] = target
        clocks = sorted(set(chain_clocks.values()))
        if len(level.port_bits("scan_in")) != len(chains):
            say(f"FAIL scan_in has {len(level.port_bits('scan_in'))} bits for {len(chains)} chains")
            return 1
        write_bench(args.bench, level, lengths, inversions, clocks, chain_clocks, args.period)
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
