#!/usr/bin/env python3
"""Scan chains traced through a structural netlist, checked against the flow's chain lists."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.X | re.S)

# Cells that pass the scan data on unchanged or inverted
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s(df|edf)\w*_\d+$")


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        if match.lastgroup == "space":
            continue
        value = match.group()
        if match.lastgroup == "escaped":
            value = value[1:]
        yield match.lastgroup, value


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name: (direction, msb, lsb)
        self.widths = {}         # declared buses: name: (msb, lsb)
        self.instances = []      # (cell, instance, {pin bit: net bit})
        self.aliases = []        # (left, right) of assign statements

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse(path):
    """The modules of a netlist as written by a layout tool: declarations, instances and assigns."""
    stream = list(tokens(Path(path).read_text()))
    modules = {}
    index = 0

    def expect(symbol):
        nonlocal index
        if stream[index][1] != symbol:
            raise NetlistError(f"{path}: expected '{symbol}' but found '{stream[index][1]}'")
        index += 1

    def net_expression(module):
        """Bits of a connection, most significant first."""
        nonlocal index
        kind, value = stream[index]
        if value == "{":
            index += 1
            found = []
            while True:
                found += net_expression(module)
                if stream[index][1] == ",":
                    index += 1
                    continue
                expect("}")
                return found
        if kind == "constant":
            index += 1
            return [None] * max(1, int(value.split("'")[0] or 1))
        if kind in ("name", "escaped"):
            index += 1
            if stream[index][1] == "[":
                index += 1
                high = int(stream[index][1])
                index += 1
                if stream[index][1] == ":":
                    low = int(stream[index + 1][1])
                    index += 2
                    expect("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
                expect("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        if value == ")":
            return []
        raise NetlistError(f"{path}: unexpected '{value}' in a connection")

    while index < len(stream):
        kind, value = stream[index]
        if value != "module":
            raise NetlistError(f"{path}: expected a module, found '{value}'")
        module = Module(stream[index + 1][1])
        index += 2
        while stream[index][1] != ";":
            index += 1
        index += 1
        while stream[index][1] != "endmodule":
            kind, value = stream[index]
            if value in ("input", "output", "inout", "wire"):
                index += 1
                msb = lsb = None
                if stream[index][1] == "[":
                    msb, lsb = int(stream[index + 1][1]), int(stream[index + 3][1])
                    index += 5
                while True:
                    name = stream[index][1]
                    index += 1
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if value != "wire":
                        module.ports[name] = (value, msb, lsb)
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                index += 1
                left = net_expression(module)
                expect("=")
                right = net_expression(module)
                expect(";")
                module.aliases += [pair for pair in zip(left, right) if None not in pair]
            else:
                cell = value
                index += 1
                if stream[index][1] == "#":
                    raise NetlistError(f"{path}: parameters on instance of {cell} are not expected in a netlist")
                instance = stream[index][1]
                index += 1
                expect("(")
                pins = {}
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    pins[pin] = net_expression(module)
                    expect(")")
                    if stream[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                module.instances.append((cell, instance, pins))
        index += 1
        modules[module.name] = module
    return modules


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.traced = {}
        self.indexed = {}

    def loads(self, module):
        """Each net's loads that can carry scan data, with the net's own aliases merged."""
        if module.name in self.indexed:
            return self.indexed[module.name]
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[root(left)] = root(right)
        loads = defaultdict(list)
        for cell, instance, pins in module.instances:
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = (pins.get("A") or [None])[0]
                output = (pins.get("X") or pins.get("Y") or [None])[0]
                if net and output:
                    loads[root(net)].append(("buffer", instance, root(output), bool(INVERTER.match(cell))))
            elif SCAN_FLOP.match(cell):
                net = (pins.get("SCD") or [None])[0]
                if net:
                    loads[root(net)].append(("flop", instance, root((pins.get("Q") or [None])[0] or ""), False))
            elif cell in self.modules:
                child = self.modules[cell]
                for name, (direction, msb, lsb) in child.ports.items():
                    if direction != "input" or not name.startswith("scan_in"):
                        continue
                    for bit, net in zip(child.bits(name), pins.get(name, [])):
                        if net:
                            loads[root(net)].append(("block", instance, (cell, bit, pins), False))
        ports = {}
        for name, (direction, msb, lsb) in module.ports.items():
            if direction == "output" and name == "scan_out":
                for bit in module.bits(name):
                    ports[root(bit)] = bit
        self.indexed[module.name] = (loads, ports, root)
        return self.indexed[module.name]

    def scan_flops(self, module_name):
        """Scan flops in a module and in the blocks under it."""
        count = 0
        for cell, _, _ in self.modules[module_name].instances:
            if SCAN_FLOP.match(cell):
                count += 1
            elif cell in self.modules:
                count += self.scan_flops(cell)
        return count

    def trace(self, module_name, start):
        """Flops from an input port bit to an output port: (names, inversions, output bit)."""
        key = (module_name, start)
        if key in self.traced:
            return self.traced[key]
        module = self.modules[module_name]
        loads, ports, root = self.loads(module)
        flops = []
        visited = set()
        inverted = False
        net = root(start)
        while True:
            ends = []
            frontier = [(net, False)]
            seen = set()
            while frontier:
                current, flipped = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in ports and current != root(start):
                    ends.append(("port", ports[current], None, flipped))
                for kind, instance, target, inverts in loads.get(current, []):
                    if kind == "buffer":
                        frontier.append((target, flipped ^ inverts))
                    else:
                        ends.append((kind, instance, target, flipped))
            if len(ends) != 1:
                where = flops[-1] if flops else start
                listed = ", ".join(f"{kind} {name}" for kind, name, _, _ in ends[:4]) or "nothing"
                raise NetlistError(f"{module_name}: the chain from {start} reaches {listed} after {where}")
            kind, name, target, flipped = ends[0]
            inverted ^= flipped
            if kind == "port":
                result = (flops, inverted, name)
                self.traced[key] = result
                return result
            if kind == "flop":
                if name in visited:
                    raise NetlistError(f"{module_name}: the chain from {start} returns to {name}")
                visited.add(name)
                flops.append(name)
                net = target
            else:
                cell, bit, pins = target
                inner, inner_inverted, out_bit = self.trace(cell, bit)
                flops += [f"{name}/{flop}" for flop in inner]
                inverted ^= inner_inverted
                port = out_bit.split("[")[0]
                position = self.modules[cell].bits(port).index(out_bit)
                net = root(pins[port][position])


def chain_index(bit):
    match = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", bit)
    return int(match[1]) if match else 0


def listed_chains(path):
    chains = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise NetlistError(f"{path} line {number}: unreadable: {line!r}")
        chains[int(fields[0])].append(fields[1].replace("\\", ""))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--list", action="append", default=[], metavar="FILE[:BLOCK]",
                        help="a flow's chain list, for the top or, with :BLOCK, for that block's chains")
    parser.add_argument("--out", required=True, help="chain, length and inversion, one line a chain")
    args = parser.parse_args()

    try:
        modules = {}
        for path in args.netlist:
            modules.update(parse(path))
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {', '.join(args.netlist)}")
        design = Design(modules)
        top = modules[args.top]
        inputs = [bit for name, (direction, _, _) in top.ports.items() if direction == "input" and name == "scan_in"
                  for bit in top.bits(name)]
        if not inputs:
            raise NetlistError(f"{args.top} has no scan_in port")
        chains = {}
        for bit in sorted(inputs, key=chain_index):
            flops, inverted, out_bit = design.trace(args.top, bit)
            if chain_index(out_bit) != chain_index(bit) or not out_bit.startswith("scan_out"):
                raise NetlistError(f"chain {bit} ends at {out_bit}")
            chains[chain_index(bit)] = (flops, inverted)

        # The flow's lists: the top's own chains, and a block's chains where they pass its instances
        expected = {}
        blocks = {}
        for entry in args.list:
            path, _, block = entry.partition(":")
            if block:
                blocks[block] = listed_chains(path)
            else:
                expected.update(listed_chains(path))
        cells = {instance: cell for cell, instance, _ in top.instances}
        for chain, (flops, _) in chains.items():
            prefix = flops[0].split("/")[0] if flops else ""
            if cells.get(prefix) in blocks and all(flop.startswith(prefix + "/") for flop in flops):
                inner = [flop[len(prefix) + 1:].replace("\\", "") for flop in flops]
                listed = next((names for names in blocks[cells[prefix]].values() if names[0] == inner[0]), [])
                expected[chain] = [f"{prefix}/{name}" for name in listed]
        failed = False
        for chain, (flops, inverted) in sorted(chains.items()):
            names = [flop.replace("\\", "") for flop in flops]
            note = ""
            if args.list:
                listed = expected.get(chain)
                if listed is None:
                    note = ", in no chain list"
                    failed = True
                elif listed != names:
                    first = next((index for index, pair in enumerate(zip(listed, names)) if pair[0] != pair[1]),
                                 min(len(listed), len(names)))
                    note = f", list has {len(listed)} and differs at flop {first}"
                    failed = True
                else:
                    note = ", as listed"
            print(f"chain {chain}: {len(flops)} flops{', inverted' if inverted else ''}{note}")
        if len(chains) != len(inputs):
            failed = True

        # Every scan flop of the design must sit on a chain
        chained = sum(len(flops) for flops, _ in chains.values())
        present = design.scan_flops(args.top)
        if chained != present:
            print(f"FAIL scan trace: {present - chained} of {present} scan flops are on no chain")
            failed = True
        with open(args.out, "w") as out:
            for chain, (flops, inverted) in sorted(chains.items()):
                out.write(f"{chain} {len(flops)} {int(inverted)}\n")
    except (NetlistError, OSError, IndexError, ValueError) as error:
        print(f"FAIL scan trace: {error}")
        return 1
    if failed:
        print("FAIL scan trace: the netlist's chains differ from the flow's lists")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
