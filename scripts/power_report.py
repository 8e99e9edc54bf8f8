#!/usr/bin/env python3
# Power of a signed-off partition and top by level, unit and register group

import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
TOP_NETS = 20

# Partition units by the first name of an instance, and the registers whose logic is the pairing
PART_UNITS = {
    "input_register": "input",
    "tap": "tap",
    "config_registers": "config",
    "pileup_products": "products",
    "subtract": "subtract",
    "sums": "sums",
    "merge": "merge",
    "divider": "divider",
}
PAIRING_REGISTERS = {"sums.shape", "sums.cold"}
PART_ORDER = ["input", "tap", "config", "products", "subtract", "sums", "pairing", "merge", "divider"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# Sign-off's figures

def read_report(out):
    path = need(out / "report.json")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} can't be read: {error}")
    figures = report.get("figures")
    power = report.get("checks", {}).get("power")
    if not isinstance(figures, dict) or not isinstance(power, dict):
        fail(f"{path} has no figures or no power check")
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return report


def power_scene(report):
    for item in report["checks"]["power"].get("items", []):
        if item.get("name") == "total":
            return item.get("text", "")
    fail(f"the power check of {report.get('name')} has no item 'total'")


# Each block copy counts with its own run's power, as the top's power notes say
def block_notes(report):
    blocks = {}
    for note in report["checks"]["power"].get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            blocks[match.group(1)] = float(match.group(2))
    return blocks


# Per-instance power

def read_instances(out):
    path = need(out / "power" / "instances.tsv")
    text = path.read_text()
    if not text.endswith("\n"):
        fail(f"{path} ends in the middle of a line")
    lines = text.split("\n")[:-1]
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        fail(f"{path} does not start with the header '{header}'")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: a power that is not a number")
        if fields[0] in instances:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], internal, switching, total)
    if not instances:
        fail(f"{path} lists no instance")
    return instances


# Liberty files that power.tcl read

def library_paths(out):
    path = need(out / "power" / "power.tcl")
    text = path.read_text()
    libraries = re.search(r'^set ::so::libs \[list (.*)\]$', text, re.M)
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    if not libraries or not here:
        fail(f"{path} names no Liberty files")
    paths = []
    for name in re.findall(r'"([^"]*)"', libraries.group(1)):
        library = Path(name)
        # Copies of macro views sit beside power.tcl, which may have moved with the run's folder
        if not library.is_file() and name.startswith(here.group(1) + "/"):
            library = out / "power" / library.name
        paths.append(need(library))
    return paths


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.sequential = False
        self.gate = False
        self.macro = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"?([^";]*?)"?\s*;')
_libraries = {}


def read_liberty(path):
    if path in _libraries:
        return _libraries[path]
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    cells = {}
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        if close:
            if not stack:
                fail(f"{path}: a closing brace without a group at offset {match.start()}")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            continue
        if group:
            name = argument.strip().strip('"')
            stack.append((group, name))
            if group == "cell":
                cell = cells[name] = Cell(name)
            elif cell is not None and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            elif cell is not None and group == "memory":
                cell.macro = True
            continue
        if cell is None or not stack:
            continue
        kind, name = stack[-1]
        if kind == "cell":
            if attribute == "clock_gating_integrated_cell":
                cell.gate = True
            elif attribute == "is_macro_cell" and value.strip() == "true":
                cell.macro = True
        elif kind in ("pin", "bus"):
            if attribute == "direction":
                cell.directions.setdefault(name, value.strip())
            elif attribute == "clock" and value.strip() == "true":
                cell.clock_pins.add(name)
            elif attribute == "clock_gate_enable_pin" and value.strip() == "true":
                cell.enable_pins.add(name)
    if stack:
        fail(f"{path} ends inside the group {stack[-1][0]} {stack[-1][1]}")
    if not cells:
        fail(f"{path} holds no cell")
    _libraries[path] = cells
    return cells


def read_libraries(out):
    cells = {}
    for path in library_paths(out):
        cells.update(read_liberty(path))
    return cells


# Toggle rate and static probability of each pin and port

def read_activity(out):
    path = need(out / "activity" / "activity.tcl")
    activity = {}
    complete = False
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if line.startswith("set "):
            match = pattern.fullmatch(line)
            if not match:
                fail(f"{path}:{number}: can't read '{line[:80]}'")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: a rate or probability that is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
        elif line.startswith("foreach {objects setter}"):
            complete = True
    # The loop that applies the figures comes last, so a cut file lacks it
    if not complete or not activity:
        fail(f"{path} is cut short: the loop that applies the activity is missing")
    return activity


def clock_ports(out):
    path = need(out / "power" / "mode.sdc")
    ports = re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", path.read_text(), re.M)
    if not ports:
        fail(f"{path} creates no clock on a port")
    return ports


# Routed netlist

NETLIST_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}


def constant_bits(token):
    match = re.fullmatch(r"(\d+)'[sS]?([bBoOdDhH])(.+)", token)
    return ["'const"] * int(match.group(1))


def read_netlist(path, top):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)^\s*//.*$", " ", text)
    tokens = [token[1:] if token.startswith("\\") else token for token in NETLIST_TOKEN.findall(text)]
    netlist = Netlist()
    position = 0
    found = False

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position] != value:
            near = " ".join(tokens[position:position + 6])
            fail(f"{path}: '{value}' expected near '{near}'")
        position += 1

    def bits(name, select=None):
        if select is not None:
            high, low = select
        elif name in netlist.ranges:
            high, low = netlist.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                position += 1
                inner = expression()
                expect("}")
                return inner * count
            result = []
            while True:
                result += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return result
        if "'" in token:
            position += 1
            return constant_bits(token)
        if not re.fullmatch(r"[^\s(){},;]+", token) or token[0].isdigit():
            fail(f"{path}: a connection can't be read near '{' '.join(tokens[position:position + 6])}'")
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                low = int(tokens[position + 1])
                position += 2
            expect("]")
            return bits(token, (high, low))
        return bits(token)

    def declaration_range():
        nonlocal position
        if tokens[position] != "[":
            return None
        high, low = int(tokens[position + 1]), int(tokens[position + 3])
        if tokens[position + 2] != ":":
            fail(f"{path}: a range can't be read near '{' '.join(tokens[position:position + 6])}'")
        position += 4
        expect("]")
        return high, low

    while position < len(tokens):
        token = tokens[position]
        if token != "module":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        if name != top:
            continue
        found = True
        while True:
            if position >= len(tokens):
                fail(f"{path}: module {top} has no endmodule")
            keyword = tokens[position]
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                select = declaration_range()
                while True:
                    name = tokens[position]
                    position += 1
                    if select:
                        netlist.ranges[name] = select
                    if keyword != "wire":
                        netlist.ports[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
                continue
            if keyword == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    fail(f"{path}: an assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
                continue
            cell, instance = keyword, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                pins[pin] = [] if tokens[position] == ")" else expression()
                expect(")")
                if tokens[position] == ",":
                    position += 1
            position += 1
            expect(";")
            if instance in netlist.instances:
                fail(f"{path}: instance {instance} appears twice")
            netlist.instances[instance] = (cell, pins)
        break
    if not found:
        fail(f"{path} has no module {top}")
    if not netlist.instances:
        fail(f"{path}: module {top} has no instance")
    return netlist


# One level of the design, with its connections and classes

class Level:
    def __init__(self, name, out, netlist_path):
        self.name = name
        self.out = out
        self.report = read_report(out)
        self.figures = self.report["figures"]
        self.power = read_instances(out)
        self.cells = read_libraries(out)
        self.activity = read_activity(out)
        self.clocks = clock_ports(out)
        self.netlist = read_netlist(netlist_path, self.report.get("top", name))
        self.period_ns = self.figures.get("period_core_clk_ns") or self.figures.get("period_ns")
        if not isinstance(self.period_ns, (int, float)):
            fail(f"{out}/report.json has no period_ns")
        self.connect()
        self.trace_clocks()

    def resolve(self, net):
        while net in self.netlist.aliases:
            net = self.netlist.aliases[net]
        return net

    def connect(self):
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.kinds = {}
        for name, (cell_name, pins) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None:
                fail(f"{self.name}: cell {cell_name} of {name} is in no Liberty file that power.tcl read")
            if name not in self.power:
                fail(f"{self.name}: {name} of the netlist is missing from instances.tsv")
            if cell.macro:
                kind = "macro"
            elif cell.gate:
                kind = "gate"
            elif cell.sequential:
                kind = "register"
            elif cell.outputs():
                kind = "logic"
            else:
                kind = "physical"
            self.kinds[name] = kind
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    fail(f"{self.name}: pin {pin} of {name} is not a pin of {cell_name}")
                for index, net in enumerate(nets):
                    if net == "'const":
                        continue
                    net = self.resolve(net)
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        if net in self.drivers:
                            fail(f"{self.name}: net {net} has two drivers")
                        self.drivers[net] = (name, bit)
                        self.outputs[name].append((bit, net))
                    else:
                        self.loads[net].append((name, bit))
                        self.inputs[name].append((bit, net))
        for port, direction in self.netlist.ports.items():
            for net in self.port_bits(port):
                net = self.resolve(net)
                if direction == "input":
                    self.drivers[net] = (None, net)
                else:
                    self.loads[net].append((None, net))
        for name in self.power:
            self.kinds.setdefault(name, "physical")

    def port_bits(self, port):
        if port not in self.netlist.ranges:
            return [port]
        high, low = self.netlist.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{index}]" for index in range(high, low + step, step)]

    # Clock network: every cell that a clock port reaches before a register or a macro
    def trace_clocks(self):
        self.clock_nets = {}
        self.clock_cells = {}
        queue = collections.deque()
        for port in self.clocks:
            if port not in self.netlist.ports:
                fail(f"{self.name}: the clock port {port} is not a port of the netlist")
            self.clock_nets[self.resolve(port)] = None
            queue.append(self.resolve(port))
        while queue:
            net = queue.popleft()
            owner = self.clock_nets[net]
            for name, pin in self.loads.get(net, []):
                if name is None or name in self.clock_cells:
                    continue
                kind = self.kinds[name]
                if kind == "gate" and pin in self.cells[self.netlist.instances[name][0]].clock_pins:
                    self.clock_cells[name] = owner
                    gate_owner = name
                elif kind == "logic":
                    self.clock_cells[name] = owner
                    gate_owner = owner
                else:
                    continue
                for _, output in self.outputs[name]:
                    if output not in self.clock_nets:
                        self.clock_nets[output] = gate_owner
                        queue.append(output)

    def category(self, name):
        kind = self.kinds[name]
        if kind == "macro":
            return "macros"
        if name in self.clock_cells:
            return "clock"
        if kind == "register":
            return "registers"
        return "logic"

    # Clock gate that clocks a register, through the buffers and inverters of the tree
    def enable_of(self, name):
        cell = self.cells[self.netlist.instances[name][0]]
        nets = [net for pin, net in self.inputs[name] if pin in cell.clock_pins]
        if not nets:
            return "none"
        net = nets[0]
        for _ in range(1000):
            driver, _ = self.drivers.get(net, (None, None))
            if driver is None:
                return "none"
            if self.kinds[driver] == "gate":
                return driver
            if driver not in self.clock_cells:
                return "tied"
            clock_inputs = [input_net for _, input_net in self.inputs[driver] if input_net in self.clock_nets]
            if not clock_inputs:
                return driver
            net = clock_inputs[0]
        fail(f"{self.name}: the clock of {name} can't be traced back")

    def pin_activity(self, key):
        if key not in self.activity:
            fail(f"{self.name}: the activity file has no figure for {key}")
        return self.activity[key]


def total_mw(level):
    return sum(entry[3] for entry in level.power.values()) * 1e3


def check_total(label, computed, signed_off):
    difference = computed - signed_off
    if abs(difference) > TOLERANCE * abs(signed_off):
        fail(f"{label}: the instances add up to {computed:.4f} mW, sign-off says {signed_off:.4f} mW "
             f"(difference {difference:+.4f} mW, {100 * difference / signed_off:+.3f}%)")
    return difference


# Units

def register_group(name):
    return re.sub(r"\[\d+\]$", "", name.split("$", 1)[0])


def unit_of(level, name):
    if name.startswith("spare_") or "." not in name:
        return "other"
    first = re.sub(r"\[\d+\]$", "", name.split(".", 1)[0])
    if level.name == "stc_part":
        return PART_UNITS.get(first, "other")
    return first


def endpoint_unit(level, name):
    if level.name == "stc_part" and register_group(name) in PAIRING_REGISTERS:
        return "pairing"
    return unit_of(level, name)


# An output port takes the unit of the register that drives it through buffers alone
def port_unit(level, net):
    for _ in range(1000):
        driver, _ = level.drivers.get(net, (None, None))
        if driver is None:
            return "other"
        kind = level.kinds[driver]
        if kind in ("register", "macro"):
            return unit_of(level, driver)
        inputs = level.inputs[driver]
        if kind != "logic" or len(inputs) != 1:
            return "other"
        net = inputs[0][1]
    return "other"


def attribute_logic(level):
    reach = {}

    def direct(net):
        units = set()
        pending = []
        for name, _ in level.loads.get(net, []):
            if name is None:
                units.add(port_unit(level, net))
                continue
            kind = level.kinds[name]
            if kind in ("register", "gate", "macro"):
                units.add(endpoint_unit(level, name))
            elif name in level.clock_cells:
                units.add("clock")
            elif kind == "logic":
                pending.append(name)
        return units, pending

    for start in level.netlist.instances:
        if level.kinds[start] != "logic" or start in level.clock_cells or start in reach:
            continue
        stack = [(start, None)]
        active = set()
        while stack:
            name, units = stack[-1]
            if units is None:
                active.add(name)
                units = set()
                pending = []
                for _, net in level.outputs[name]:
                    direct_units, direct_pending = direct(net)
                    units |= direct_units
                    pending += direct_pending
                stack[-1] = (name, (units, pending))
                continue
            units, pending = units
            if pending:
                following = pending.pop()
                if following in reach:
                    units |= reach[following]
                elif following in active:
                    fail(f"{level.name}: a combinational loop runs through {following}")
                else:
                    stack.append((following, None))
                continue
            stack.pop()
            active.discard(name)
            reach[name] = frozenset(units)
            if stack:
                stack[-1][1][0].update(units)
    return reach


def unit_table(level):
    reach = attribute_logic(level)
    rows = collections.defaultdict(lambda: collections.Counter())
    unattributed = collections.Counter()
    counts = collections.Counter()
    for name, (cell, internal, switching, total) in level.power.items():
        watts = total
        category = level.category(name)
        if category == "macros":
            continue
        if category == "clock":
            owner = level.clock_cells[name]
            if level.kinds[name] == "gate":
                rows[unit_of(level, name)]["clock"] += watts
            elif owner is not None:
                rows[unit_of(level, owner)]["clock"] += watts
            else:
                rows["clock"]["clock"] += watts
        elif category == "registers":
            rows[unit_of(level, name)]["registers"] += watts
        elif level.kinds[name] == "logic" and reach.get(name):
            units = reach[name]
            for unit in units:
                rows[unit]["logic"] += watts / len(units)
        else:
            rows["other"]["logic"] += watts
            key = (level.kinds[name], cell.split("__")[-1].rsplit("_", 1)[0])
            unattributed[key] += watts
            counts[key] += 1
    return rows, unattributed, counts


# Register groups

def register_groups(level):
    groups = {}
    for name, kind in level.kinds.items():
        if kind != "register" or name not in level.netlist.instances:
            continue
        enable = level.enable_of(name)
        group_name = register_group(name)
        if enable == "tied":
            group_name = re.sub(r"^spare_\d+_", "spare_*_", group_name)
        group = groups.setdefault(group_name, {"count": 0, "cells": collections.Counter(),
                                                           "watts": 0.0, "enables": collections.Counter()})
        cell = level.power[name][0]
        group["count"] += 1
        group["cells"][cell.split("__")[-1]] += 1
        group["watts"] += level.power[name][3]
        group["enables"][enable] += 1
    rows = []
    for group_name, group in groups.items():
        enables = group["enables"]
        shares = []
        pulses = []
        for enable, count in enables.items():
            if enable == "none":
                shares.append((1.0, count))
                pulses.append((1.0, count))
            elif enable == "tied":
                shares.append((0.0, count))
                pulses.append((0.0, count))
            else:
                shares.append((level.pin_activity(f"{enable}.GATE")[1], count))
                clock_rate = level.pin_activity(f"{enable}.CLK")[0]
                gated_rate = level.pin_activity(f"{enable}.GCLK")[0]
                pulses.append((gated_rate / clock_rate if clock_rate else 0.0, count))
        share = sum(value * count for value, count in shares) / group["count"]
        pulse = sum(value * count for value, count in pulses) / group["count"]
        enable = next(iter(enables)) if len(enables) == 1 else f"{len(enables)} enables"
        cells = " ".join(f"{cell}:{count}" for cell, count in sorted(group["cells"].items()))
        rows.append((group_name, group["count"], cells, group["watts"], enable, share, pulse))
    rows.sort(key=lambda row: -row[3])
    return rows


# Nets that toggle most, by the power their toggling costs

def busy_nets(level, reach, limit):
    rows = []
    missing = 0
    for name, kind in level.kinds.items():
        if kind not in ("logic", "register") or name in level.clock_cells or name not in level.netlist.instances:
            continue
        outputs = level.outputs[name]
        rates = []
        for pin, net in outputs:
            key = f"{name}.{pin}"
            if key not in level.activity:
                missing += 1
                rates = None
                break
            rates.append(level.activity[key])
        if not rates:
            continue
        _, internal, switching, _ = level.power[name]
        total_rate = sum(rate for rate, _ in rates)
        for (pin, net), (rate, probability) in zip(outputs, rates):
            share = rate / total_rate if total_rate else 1 / len(outputs)
            if kind == "register":
                unit = unit_of(level, name)
            else:
                unit = "+".join(sorted(reach.get(name, {"other"})))
            rows.append((net, level.netlist.instances[name][0].split("__")[-1], unit,
                         rate * level.period_ns * 1e-9, probability, len(level.loads.get(net, [])),
                         switching * share, internal * share))
    rows.sort(key=lambda row: -(row[6] + row[7]))
    return rows[:limit], missing


# Text tables in reStructuredText's simple form

def table(headers, rows, right):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        parts = []
        for index, value in enumerate(values):
            parts.append(value.rjust(widths[index]) if index in right else value.ljust(widths[index]))
        return "  ".join(parts).rstrip()

    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule])


def heading(text, mark):
    return f"{text}\n{mark * len(text)}"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def uw(watts):
    return f"{watts * 1e6:.1f}"


# Macro power that sign-off adds from the configuration

def macro_additions(root, config):
    merged = {}
    seen = set()

    def load(path):
        full = root / path
        if full in seen:
            return
        seen.add(full)
        need(full)
        try:
            data = tomllib.loads(full.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{full} can't be read: {error}")
        includes = data.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(include)
        for cell, value in data.get("power", {}).get("macro_mw", {}).items():
            merged[cell] = float(value)

    load(config)
    return merged


def level_rows(level):
    split = collections.Counter()
    for name, entry in level.power.items():
        split[level.category(name)] += entry[3]
    return split


def build(arguments):
    part = Level("stc_part", arguments.part, arguments.part_netlist or arguments.part / "layout" / "final.v")
    top = Level("stc_top", arguments.top, arguments.top_netlist or arguments.top / "layout" / "final.v")
    additions = macro_additions(arguments.root, arguments.config)

    # Totals against sign-off
    part_total = total_mw(part)
    part_signed = part.figures["power_mw"]
    part_difference = check_total("stc_part", part_total, part_signed)
    blocks = block_notes(top.report)
    if "stc_part" not in blocks:
        fail(f"{arguments.top}/report.json does not say how stc_part counts at the top")
    if abs(blocks["stc_part"] - round(part_signed, 2)) > 0.006:
        fail(f"the top counts stc_part with {blocks['stc_part']} mW, the partition's run gives {part_signed:.2f} mW")
    macro_counts = collections.Counter()
    macro_watts = collections.Counter()
    for name, kind in top.kinds.items():
        if kind == "macro":
            cell = top.power[name][0]
            macro_counts[cell] += 1
            macro_watts[cell] += top.power[name][3]
    for cell in macro_counts:
        if cell == "stc_part":
            macro_watts[cell] += macro_counts[cell] * part_signed * 1e-3
        elif cell in blocks:
            fail(f"the top counts {cell} with its own run, which this report does not read")
        else:
            macro_watts[cell] += macro_counts[cell] * additions.get(cell, 0.0) * 1e-3
    top_split = level_rows(top)
    top_split["macros"] = sum(macro_watts.values())
    top_total = sum(top_split.values()) * 1e3
    top_signed = top.figures["power_mw"]
    top_difference = check_total("stc_top", top_total, top_signed)
    part_split = level_rows(part)

    text = [heading("Power by level, unit and register group", "=")]
    text.append("")
    text.append(f"Sign-off runs {arguments.part} and {arguments.top}, at the power check's scene: "
                f"{power_scene(part.report)} (stc_part), {power_scene(top.report)} (stc_top). "
                "Clock is every cell that a clock port reaches before a register or macro, clock gates included. "
                "Registers are flip-flops, scan flops included. Logic is everything else, tie, filler and "
                "antenna cells included.")
    text.append("")

    # Levels
    text.append(heading("Levels", "-"))
    text.append("")
    rows = []
    for label, split, signed, difference in (("stc_part", part_split, part_signed, part_difference),
                                             ("stc_top", top_split, top_signed, top_difference)):
        total = sum(split.values())
        rows.append([label, mw(total), mw(split["clock"]), mw(split["registers"]), mw(split["logic"]),
                     mw(split["macros"]), f"{signed:.3f}", f"{difference:+.4f}"])
    for label, level in (("stc_part (sign-off's groups)", part), ("stc_top (sign-off's groups)", top)):
        figures = level.figures
        rows.append([label, f"{figures['power_mw']:.3f}", f"{figures['clock_power_mw']:.3f}",
                     f"{figures['sequential_power_mw']:.3f}", f"{figures['combinational_power_mw']:.3f}",
                     f"{figures['macro_power_mw']:.3f}", "", ""])
    text.append(table(["level", "total mW", "clock", "registers", "logic", "macros", "sign-off mW", "difference"],
                      rows, right=set(range(1, 8))))
    text.append("")
    text.append("The top's macros, each copy counted as sign-off counts it:")
    text.append("")
    rows = []
    for cell in sorted(macro_counts, key=lambda cell: -macro_watts[cell]):
        count = macro_counts[cell]
        if cell == "stc_part":
            basis = "the partition's own run"
        elif cell in additions:
            basis = f"Liberty plus power.macro_mw of {additions[cell]:g} mW each"
        else:
            basis = "Liberty"
        rows.append([cell, count, f"{macro_watts[cell] * 1e3 / count:.3f}", mw(macro_watts[cell]), basis])
    own = sum(value for key, value in top_split.items() if key != "macros")
    rows.append(["stc_top's own cells", "", "", mw(own), "its instances"])
    rows.append(["stc_top", "", "", f"{top_total:.3f}", f"sign-off {top_signed:.3f}"])
    text.append(table(["part", "copies", "mW each", "mW", "basis"], rows, right={1, 2, 3}))
    text.append("")

    # Units and register groups of each level
    for level, order in ((part, PART_ORDER), (top, None)):
        units, unattributed, counts = unit_table(level)
        total = sum(level_rows(level).values()) - level_rows(level)["macros"]
        text.append(heading(f"{level.name} units", "-"))
        text.append("")
        rule = ("A register counts for the unit of its instance name. A logic cell counts for the units of the "
                "registers, clock gates, macro pins and output ports that its fan-out reaches through "
                "combinational cells, split equally among them")
        if level.name == "stc_part":
            rule += ", and logic that reaches only sums.shape and sums.cold counts as pairing"
        else:
            rule += ", and logic that ends at a macro's pins counts for the macro's instance name"
        rule += (". A clock gate and the tree below it count for the gate's unit, the rest of the tree for "
                 "clock. An output port counts for the register that drives it through buffers. "
                 "Other holds tie, filler and antenna cells, spare cells and logic that reaches no endpoint.")
        text.append(rule)
        text.append("")
        names = sorted(units, key=lambda unit: -sum(units[unit].values()))
        if order:
            names = [unit for unit in order if unit in units] + [unit for unit in names if unit not in order]
        names = [unit for unit in names if unit not in ("clock", "other")] + \
            [unit for unit in ("clock", "other") if unit in units]
        rows = []
        for unit in names:
            row = units[unit]
            unit_total = sum(row.values())
            rows.append([unit, mw(row["registers"]), mw(row["logic"]), mw(row["clock"]), mw(unit_total),
                         f"{100 * unit_total / total:.1f}"])
        rows.append(["all", mw(sum(units[unit]["registers"] for unit in units)),
                     mw(sum(units[unit]["logic"] for unit in units)),
                     mw(sum(units[unit]["clock"] for unit in units)), mw(total), "100.0"])
        text.append(table(["unit", "registers mW", "logic mW", "clock mW", "total mW", "%"], rows,
                          right={1, 2, 3, 4, 5}))
        text.append("")
        if unattributed:
            text.append("Not attributed (in other):")
            text.append("")
            rows = [[kind, cell, counts[(kind, cell)], f"{watts * 1e6:.2f}"] for (kind, cell), watts in
                    sorted(unattributed.items(), key=lambda item: -item[1])]
            text.append(table(["kind", "cell", "count", "uW"], rows, right={2, 3}))
            text.append("")

        text.append(heading(f"{level.name} register groups", "-"))
        text.append("")
        text.append("A register is named without its bit index and cell suffix. Its enable is the clock gate "
                    "that its clock pin reaches back to through the tree (none: the clock port, tied: a "
                    "constant). Loads is the share of the workload's cycles in which the group loads: 1.0 "
                    "without a gate, else the static probability of the gate's GATE pin in the activity file. "
                    "Pulses is the gate's GCLK toggle rate over its CLK toggle rate, as a check.")
        text.append("")
        groups = register_groups(level)
        if arguments.groups and level.name == "stc_top":
            groups = groups[:arguments.groups]
        rows = [[name, count, cells, uw(watts), enable, f"{share:.3f}", f"{pulse:.3f}"]
                for name, count, cells, watts, enable, share, pulse in groups]
        text.append(table(["register", "count", "cells", "uW", "enable", "loads", "pulses"], rows,
                          right={1, 3, 5, 6}))
        text.append("")

        nets, missing = busy_nets(level, attribute_logic(level), TOP_NETS)
        text.append(heading(f"{level.name} nets that toggle most", "-"))
        text.append("")
        text.append(f"The {TOP_NETS} data nets of most power: the switching power of the net, charged by its driver "
                    "over the wire and the load pins, and the driver's internal power, both shared among a "
                    "driver's outputs by toggle rate. Toggles are per core_clk cycle.")
        if missing:
            text.append(f"{missing} drivers have an output pin without activity and are left out.")
        text.append("")
        rows = [[net, cell, unit, f"{toggles:.3f}", f"{probability:.3f}", fanout, uw(switching), uw(internal)]
                for net, cell, unit, toggles, probability, fanout, switching, internal in nets]
        text.append(table(["net", "driver", "unit", "toggles", "static", "fanout", "switching uW",
                           "internal uW"], rows, right={3, 4, 5, 6, 7}))
        text.append("")
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by level, unit and register group.")
    parser.add_argument("--part", type=Path, required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off folder")
    parser.add_argument("--part-netlist", type=Path, help="default: PART/layout/final.v")
    parser.add_argument("--top-netlist", type=Path, help="default: TOP/layout/final.v")
    parser.add_argument("--root", type=Path, default=Path("."), help="project root of the configuration")
    parser.add_argument("--config", default="signoff/stc_top.toml", help="the top's sign-off configuration")
    parser.add_argument("--groups", type=int, default=0, help="the top's register groups listed (0: all)")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        report = build(arguments)
    except Failure as error:
        print(f"FAIL power report: {error}")
        return 1
    except OSError as error:
        print(f"FAIL power report: {error}")
        return 1
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(report)
    print(f"PASS power report: {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
