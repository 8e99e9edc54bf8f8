#!/usr/bin/env python3
"""Spare cells of one placed or routed level against the rules of release 2.1."""

import argparse
import bisect
import math
import os
import re
import sys

KINDS = {
    "sky130_fd_sc_hd__dfrtp_1": "flop",
    "sky130_fd_sc_hd__nand2_1": "nand2",
    "sky130_fd_sc_hd__nor2_1": "nor2",
    "sky130_fd_sc_hd__xor2_1": "xor2",
    "sky130_fd_sc_hd__mux2_1": "mux2",
    "sky130_fd_sc_hd__a21oi_1": "aoi21",
    "sky130_fd_sc_hd__o21ai_1": "oai21",
    "sky130_fd_sc_hd__inv_2": "inv2",
    "sky130_fd_sc_hd__inv_4": "inv4",
    "sky130_fd_sc_hd__buf_2": "buf2",
    "sky130_fd_sc_hd__buf_4": "buf4",
}
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
TIE_OUTPUTS = ("LO", "HI")

LEVELS = {
    "stc_part": 100.0,
    "stc_top": 150.0,
}
CHANNEL_UM = 55.0

SPARE_NAME = re.compile(r"spare_([^_]+)_")
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ANTENNACELL", "TIEHIGH", "TIELOW", "ENDCAP"}
PHYSICAL_MASTER = re.compile(r"__(tap\w*|fill_\d+|decap_\d+|diode_\d+|fakediode_\d+|conb_\d+)$")
SUPPLY_USES = {"POWER", "GROUND"}
SWAPPED_ORIENTS = {"E", "W", "FE", "FW", "R90", "R270", "MXR90", "MYR90"}
SHOWN = 5

# A port seen from inside the level
PORT_SIDES = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}


class ReadError(Exception):
    pass


# LEF macros

class Macro:
    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in self.pins.items()
                if pin_direction == direction and use not in SUPPLY_USES]


def read_lef(path, macros):
    try:
        stream = open(path)
    except OSError as error:
        raise ReadError(f"cannot read LEF {path}: {error.strerror}")
    macro = pin = None
    with stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if macro is None:
                if keyword == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                continue
            if keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    macros[macro.name] = macro
                    macro = pin = None
            elif keyword == "PIN" and pin is None:
                pin = words[1]
                macro.pins[pin] = ["INPUT", "SIGNAL"]
            elif pin is not None and keyword in ("DIRECTION", "USE"):
                macro.pins[pin][0 if keyword == "DIRECTION" else 1] = words[1]
            elif pin is None and keyword == "CLASS":
                macro.cell_class = " ".join(words[1:])
            elif pin is None and keyword == "SIZE" and len(words) >= 4:
                macro.width, macro.height = float(words[1]), float(words[3])
    if macro is not None:
        raise ReadError(f"LEF {path} ends inside macro {macro.name}")


# DEF layout

class Component:
    __slots__ = ("name", "master", "box", "halo")

    def __init__(self, name, master, box, halo):
        self.name = name
        self.master = master
        self.box = box
        self.halo = halo

    def centre(self):
        return (self.box[0] + self.box[2]) / 2, (self.box[1] + self.box[3]) / 2


class Layout:
    def __init__(self):
        self.design = ""
        self.components = {}
        self.ports = {}
        self.blockages = []
        self.nets = {}
        self.pin_nets = {}
        self.complete = False


def statements(stream, section):
    """Statements of one section, each as a list of words without its closing semicolon."""
    words = []
    for line in stream:
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "END" and not words:
            if len(parts) > 1 and parts[1] == section:
                return
            raise ReadError(f"unexpected '{line.strip()}' in {section}")
        words.extend(parts)
        if words[-1] == ";" or words[-1].endswith(";"):
            words[-1] = words[-1][:-1]
            yield [word for word in words if word]
            words = []
    raise ReadError(f"file ends inside {section}")


def rectangles_of_polygon(points):
    """Rectangles covering a rectilinear polygon, one row of them per band between its corners."""
    heights = sorted({y for _, y in points})
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    rectangles = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            rectangles.append((left, low, right, high))
    return rectangles


def read_points(words, start, scale):
    """Points in parentheses from words[start], with '*' repeating the last coordinate."""
    points = []
    index = start
    while index + 3 < len(words) and words[index] == "(":
        x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1]) / scale
        y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2]) / scale
        points.append((x, y))
        index += 4
    return points, index


def read_component(words, scale, macros):
    name, master = words[1], words[2]
    if master not in macros:
        raise ReadError(f"unknown master {master} of {name}")
    macro = macros[master]
    box = halo = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            x, y = int(words[index + 2]) / scale, int(words[index + 3]) / scale
            width, height = macro.width, macro.height
            if words[index + 5] in SWAPPED_ORIENTS:
                width, height = height, width
            box = (x, y, x + width, y + height)
        elif word == "HALO":
            first = index + 2 if words[index + 1] == "SOFT" else index + 1
            halo = [int(value) / scale for value in words[first:first + 4]]
    if box is not None and halo is not None:
        halo = (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])
    return Component(name, master, box, halo)


def read_blockage(words, scale):
    if words[1] != "PLACEMENT":
        return []
    rectangles = []
    index = 2
    while index < len(words):
        if words[index] in ("RECT", "POLYGON"):
            points, end = read_points(words, index + 1, scale)
            if words[index] == "RECT" and len(points) == 2:
                (x0, y0), (x1, y1) = points
                rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[index] == "POLYGON" and len(points) >= 4:
                rectangles.extend(rectangles_of_polygon(points))
            index = end
        else:
            index += 1
    return rectangles


def read_port(words):
    direction = "INPUT"
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[index + 1]
    return words[1], direction


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")


def read_nets(stream, layout):
    """Connection lists of every net. Wiring is skipped up to the semicolon that ends the net."""
    nets = layout.nets
    net = None
    wiring = False
    for line in stream:
        if wiring:
            if ";" in line:
                wiring = False
                net = None
            continue
        text = line.strip()
        if net is None:
            if text.startswith("END NETS"):
                return
            if not text.startswith("-"):
                continue
            parts = text.split(None, 2)
            net = parts[1]
            nets[net] = []
            text = parts[2] if len(parts) > 2 else ""
        plus = text.find("+")
        semicolon = text.find(";")
        cut = min(position for position in (plus, semicolon, len(text)) if position >= 0)
        for instance, pin in CONNECTION.findall(text[:cut]):
            if instance == "PIN":
                nets[net].append((None, pin))
            elif instance != "*":
                nets[net].append((instance, pin))
        if semicolon >= 0:
            net = None
        elif plus >= 0:
            wiring = True
    raise ReadError("file ends inside NETS")


def read_def(path, macros):
    layout = Layout()
    scale = None
    try:
        stream = open(path, errors="replace")
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN" and len(words) > 1:
                layout.design = words[1]
            elif keyword == "UNITS" and len(words) > 3:
                scale = float(words[3])
            elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and scale is None:
                raise ReadError(f"{path} has no UNITS before {keyword}")
            elif keyword == "COMPONENTS":
                for statement in statements(stream, keyword):
                    component = read_component(statement, scale, macros)
                    layout.components[component.name] = component
            elif keyword == "PINS":
                for statement in statements(stream, keyword):
                    name, direction = read_port(statement)
                    layout.ports[name] = direction
            elif keyword == "BLOCKAGES":
                for statement in statements(stream, keyword):
                    layout.blockages.extend(read_blockage(statement, scale))
            elif keyword == "NETS":
                read_nets(stream, layout)
            elif keyword == "END" and len(words) > 1 and words[1] == "DESIGN":
                layout.complete = True
            elif keyword in ("SPECIALNETS", "VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                             "SLOTS", "SCANCHAINS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES"):
                skip_section(stream, keyword)
    if not layout.complete:
        raise ReadError(f"{path} has no END DESIGN")
    if not layout.components:
        raise ReadError(f"{path} has no components")
    for net, connections in layout.nets.items():
        for connection in connections:
            layout.pin_nets[connection] = net
    return layout


def skip_section(stream, section):
    for line in stream:
        if "END" in line and line.split()[:2] == ["END", section]:
            return
    raise ReadError(f"file ends inside {section}")


# Cells of the level

class Level:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.spares = {}
        self.ties = []
        self.logic = []
        self.blocks = []
        for component in layout.components.values():
            macro = macros[component.master]
            if macro.cell_class.split()[:1] == ["BLOCK"]:
                self.blocks.append(component)
            elif component.name.startswith("spare_"):
                if component.master == TIE_MASTER:
                    self.ties.append(component)
                else:
                    self.spares[component.name] = component
            elif macro.cell_class.split()[:1] == ["CORE"] and not self.physical(component.master, macro):
                self.logic.append(component)

    @staticmethod
    def physical(master, macro):
        words = macro.cell_class.split()
        return bool(set(words[1:]) & PHYSICAL_CLASSES) or PHYSICAL_MASTER.search(master) is not None

    def kind(self, component):
        return KINDS.get(component.master)

    def direction(self, instance, pin):
        if instance is None:
            if pin not in self.layout.ports:
                raise ReadError(f"port {pin} is not in PINS")
            return PORT_SIDES.get(self.layout.ports[pin], "INOUT")
        master = self.macros[self.layout.components[instance].master]
        if pin not in master.pins:
            raise ReadError(f"pin {pin} of {instance} is not in the LEF of {master.name}")
        return master.pins[pin][0]

    def drivers(self, net):
        """Pins that can drive a net: cell outputs, bidirectional pins and input ports."""
        return [(instance, pin) for instance, pin in self.layout.nets.get(net, [])
                if self.direction(instance, pin) in ("OUTPUT", "INOUT")]

    def clusters(self):
        names = list(self.spares) + [tie.name for tie in self.ties]
        return {match.group(1) for match in map(SPARE_NAME.match, names) if match}


def pin_text(connection):
    instance, pin = connection
    return f"port {pin}" if instance is None else f"{instance}/{pin}"


def plural(count, word):
    return f"{count} {word}" + ("" if count == 1 else "s")


def listing(items):
    shown = ", ".join(items[:SHOWN])
    return shown + (f" and {len(items) - SHOWN} more" if len(items) > SHOWN else "")


class Verdict:
    def __init__(self):
        self.failed = []

    def rule(self, name, faults, passed_text, failed_text):
        if faults:
            print(f"FAIL {name}: {failed_text}: {listing(faults)}")
            self.failed.append(name)
        else:
            print(f"PASS {name}: {passed_text}")


# Kinds and clusters

def kind_faults(level):
    present = {level.kind(spare) for spare in level.spares.values()}
    missing = [kind for kind in KINDS.values() if kind not in present]
    strangers = [f"{spare.name} ({spare.master})" for spare in level.spares.values() if level.kind(spare) is None]
    return [f"no {kind}" for kind in missing] + [f"{text} is of no kind" for text in strangers]


# Reach from every logic cell

def nearest(xs, points, x, y):
    """Distance from (x, y) to the nearest of the points, which are sorted by x."""
    best = float("inf")
    start = bisect.bisect_left(xs, x)
    for step, stop in ((1, len(points)), (-1, -1)):
        index = start if step == 1 else start - 1
        while index != stop:
            px, py = points[index]
            dx = abs(px - x)
            if dx >= best:
                break
            best = min(best, math.hypot(dx, py - y))
            index += step
    return best


def inside(point, area):
    return area[0] <= point[0] <= area[2] and area[1] <= point[1] <= area[3]


def reach(level, areas):
    """Worst distance from a logic cell to the nearest spare of each kind, with that cell, for
    the cells outside the blocked areas and for those inside."""
    free, blocked = [], []
    for cell in level.logic:
        if cell.box is not None:
            centre = cell.centre()
            (blocked if any(inside(centre, area) for area in areas) else free).append((centre, cell.name))
    return worst_distances(level, free), worst_distances(level, blocked)


def worst_distances(level, centres):
    worst = {}
    for kind in KINDS.values():
        points = sorted(spare.centre() for spare in level.spares.values()
                        if level.kind(spare) == kind and spare.box is not None)
        if not points:
            continue
        xs = [x for x, _ in points]
        distance, cell = 0.0, ""
        for (x, y), name in centres:
            best = nearest(xs, points, x, y)
            if best > distance:
                distance, cell = best, f"{name} at ({x:.1f}, {y:.1f})"
        worst[kind] = (distance, cell)
    return worst


# Ties, clock pins and open outputs

def tie_faults(level):
    faults = []
    tie_names = {tie.name for tie in level.ties}
    spare_inputs = set()
    for spare in level.spares.values():
        macro = level.macros[spare.master]
        for pin in macro.signal_pins("INPUT"):
            spare_inputs.add((spare.name, pin))
            net = level.layout.pin_nets.get((spare.name, pin))
            drivers = level.drivers(net) if net else []
            tied = (len(drivers) == 1 and drivers[0][0] in tie_names and drivers[0][1] in TIE_OUTPUTS)
            if not tied:
                sources = ", ".join(pin_text(driver) for driver in drivers) or "nothing"
                faults.append(f"{spare.name}/{pin} not tied (net {net}, driven by {sources})" if net
                              else f"{spare.name}/{pin} not tied (no net)")
        for pin in macro.signal_pins("OUTPUT") + macro.signal_pins("INOUT"):
            net = level.layout.pin_nets.get((spare.name, pin))
            others = [other for other in level.layout.nets.get(net, []) if other != (spare.name, pin)]
            if others:
                faults.append(f"{spare.name}/{pin} not open (net {net} reaches {pin_text(others[0])})")
    for tie in level.ties:
        for pin in level.macros[tie.master].signal_pins("OUTPUT"):
            net = level.layout.pin_nets.get((tie.name, pin))
            strays = [other for other in level.layout.nets.get(net, [])
                      if other != (tie.name, pin) and other not in spare_inputs]
            if strays:
                faults.append(f"{tie.name}/{pin} drives {pin_text(strays[0])} beside spare inputs")
    return faults


# Blockages and channels between macros

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channels(level, width):
    """Gaps narrower than width between macros that face each other with overlapping spans."""
    gaps = []
    blocks = [block.box for block in level.blocks if block.box is not None]
    for i, a in enumerate(blocks):
        for b in blocks[i + 1:]:
            low, high = max(a[1], b[1]), min(a[3], b[3])
            left, right = (a, b) if a[0] <= b[0] else (b, a)
            if low < high and 0 < right[0] - left[2] < width:
                gaps.append((left[2], low, right[0], high))
            low, high = max(a[0], b[0]), min(a[2], b[2])
            lower, upper = (a, b) if a[1] <= b[1] else (b, a)
            if low < high and 0 < upper[1] - lower[3] < width:
                gaps.append((low, lower[3], high, upper[1]))
    return gaps


def channel_faults(level, gaps):
    blocked = level.layout.blockages + [component.halo for component in level.layout.components.values()
                                        if component.halo is not None]
    faults = []
    for spare in list(level.spares.values()) + level.ties:
        if spare.box is None:
            faults.append(f"{spare.name} not placed")
        elif any(overlaps(spare.box, area) for area in blocked):
            faults.append(f"{spare.name} in a placement blockage")
        elif any(overlaps(spare.box, gap) for gap in gaps):
            faults.append(f"{spare.name} in a channel between macros")
    return blocked, faults


# Report

def check(layout, macros, reach_um, channel_um, def_path):
    level = Level(layout, macros)
    name = os.path.basename(def_path)
    if not level.spares and not level.ties:
        print(f"FAIL spares: no spare cell in {layout.design} ({name})")
        return 1
    verdict = Verdict()
    gaps = channels(level, channel_um)
    blocked, placed = channel_faults(level, gaps)
    worst, worst_blocked = reach(level, blocked + gaps)
    inside_count = sum(1 for cell in level.logic if cell.box is not None
                       and any(inside(cell.centre(), area) for area in blocked + gaps))
    counts = {kind: 0 for kind in KINDS.values()}
    for spare in level.spares.values():
        kind = level.kind(spare)
        if kind:
            counts[kind] += 1
    clusters = level.clusters()
    print(f"Spare cells of {layout.design} in {name}: {plural(len(level.spares), 'spare')} and "
          f"{plural(len(level.ties), 'tie cell')} in {plural(len(clusters), 'cluster')}, "
          f"{plural(len(level.logic), 'logic cell')}")
    print(f"{'kind':<8}{'count':>6}{'worst um':>10}  worst cell")
    for kind, count in counts.items():
        distance, cell = worst.get(kind, (None, ""))
        shown = f"{distance:10.1f}" if distance is not None else f"{'-':>10}"
        print(f"{kind:<8}{count:>6}{shown}  {cell}")
    print(f"{'tie':<8}{len(level.ties):>6}")
    if inside_count:
        far_kind, (far_distance, far_cell) = max(worst_blocked.items(), key=lambda item: item[1][0])
        print(f"{plural(inside_count, 'logic cell')} in blocked areas, where no spare may stand, are not held "
              f"to the reach: worst {far_distance:.1f} um ({far_kind}, {far_cell})")

    verdict.rule("kinds", kind_faults(level), f"all {len(KINDS)} kinds in {plural(len(clusters), 'cluster')}",
                 "kinds missing or unknown")

    # Farthest first, so that the kind to mend leads the list
    ordered = sorted(worst.items(), key=lambda item: -item[1][0])
    far = [f"{kind} {distance:.1f} um from {cell}" for kind, (distance, cell) in ordered if distance > reach_um]
    far += [f"no placed {kind}" for kind in KINDS.values() if kind not in worst]
    verdict.rule("reach", far,
                 f"every logic cell outside the blocked areas within {reach_um:g} um of each kind"
                 + (f" (worst {ordered[0][1][0]:.1f} um, {ordered[0][0]})" if ordered else ""),
                 f"kinds beyond {reach_um:g} um")

    ties = tie_faults(level)
    verdict.rule("ties", ties,
                 "spare inputs tied, the flops' clock pins too, outputs open, "
                 "tie cells feed spare inputs only", plural(len(ties), "fault"))

    verdict.rule("channels", placed,
                 f"no spare in {len(blocked)} placement blockages or {len(gaps)} channels "
                 f"under {channel_um:g} um between macros", f"{plural(len(placed), 'spare')} in blocked areas")
    return 1 if verdict.failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of one level")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF, repeated")
    parser.add_argument("--reach", type=float, help="largest distance in um from a logic cell to each kind")
    parser.add_argument("--channel", type=float, default=CHANNEL_UM,
                        help="gap in um between macros below which it is a channel")
    arguments = parser.parse_args()

    try:
        macros = {}
        for lef in arguments.lef:
            read_lef(lef, macros)
        layout = read_def(arguments.def_path, macros)
    except (ValueError, IndexError) as error:
        print(f"FAIL read: a malformed statement in {arguments.def_path} or its LEFs ({error})")
        return 1
    except ReadError as error:
        print(f"FAIL read: {error}")
        return 1

    try:
        reach_um = arguments.reach if arguments.reach is not None else LEVELS.get(layout.design)
        if reach_um is None:
            raise ReadError(f"no reach known for design {layout.design}")
        status = check(layout, macros, reach_um, arguments.channel, arguments.def_path)
    except ReadError as error:
        print(f"FAIL read: {error}")
        return 1
    return status


if __name__ == "__main__":
    sys.exit(main())
