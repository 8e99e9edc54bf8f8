#!/usr/bin/env python3
"""Lists the partitions' port connections in the routed top whose wire runs far longer than the pin distance."""

import argparse
import heapq
import itertools
import os
import re
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    # odb is only found inside openroad's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", "-threads", "1", __file__] + sys.argv[1:])

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import PARTITION, flow_settings, load, passing_cell, single_pins  # noqa: E402

BUCKET = 2000
HOPS_MAX = 64


class Problem(Exception):
    pass


def microns(value):
    return value / 1000.0


def box_of(term):
    box = term.getBBox()
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def centre(term):
    x0, y0, x1, y1 = box_of(term)
    return (x0 + x1) // 2, (y0 + y1) // 2


def term_name(term):
    if isinstance(term, odb.dbBTerm):
        return f"port {term.getName()}"
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}".replace("\\", "")


def term_text(term):
    x, y = centre(term)
    text = term_name(term)
    if isinstance(term, odb.dbITerm) and term.getInst().getMaster().getName() != PARTITION:
        text += f" ({term.getInst().getMaster().getName().replace('sky130_fd_sc_hd__', '')})"
    return f"{text} at {microns(x):.0f},{microns(y):.0f}"


# Routed wire of one net

def wire_graph(net):
    """Wire length between neighbouring route points, keyed by (layer, x, y), and from each pin to the points on it."""
    wire = net.getWire()
    if wire is None:
        raise Problem(f"net {net.getName()} has no routing")
    segments, edges = [], defaultdict(dict)
    paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        node = (path.layer.getName(), path.point.getX(), path.point.getY())
        edges.setdefault(node, {})
        while paths.getNextShape(shape):
            end = (shape.layer.getName(), shape.point.getX(), shape.point.getY())
            if shape.shape.isVia():
                edges[node][end] = edges[end][node] = 0
            else:
                segments.append((node, end))
                edges.setdefault(end, {})
            node = end

    # Segments are cut at every route point that lies on them
    rows, columns = defaultdict(set), defaultdict(set)
    for layer, x, y in edges:
        rows[layer, y].add(x)
        columns[layer, x].add(y)
    for (layer, x0, y0), (_, x1, y1) in segments:
        if y0 == y1:
            points = [(layer, x, y0) for x in sorted(rows[layer, y0]) if min(x0, x1) <= x <= max(x0, x1)]
        else:
            points = [(layer, x0, y) for y in sorted(columns[layer, x0]) if min(y0, y1) <= y <= max(y0, y1)]
        for first, second in zip(points, points[1:]):
            edges[first][second] = edges[second][first] = abs(first[1] - second[1]) + abs(first[2] - second[2])

    # A route may enter a pin at one point and leave it at another, so every pin joins the points on it.
    buckets = defaultdict(list)
    for node in list(edges):
        buckets[node[1] // BUCKET, node[2] // BUCKET].append(node)
    for term in list(net.getITerms()) + list(net.getBTerms()):
        x0, y0, x1, y1 = box_of(term)
        pin = term_name(term)
        edges.setdefault(pin, {})
        for i, j in itertools.product(range(x0 // BUCKET, x1 // BUCKET + 1), range(y0 // BUCKET, y1 // BUCKET + 1)):
            for node in buckets[i, j]:
                if x0 <= node[1] <= x1 and y0 <= node[2] <= y1:
                    edges[pin][node] = edges[node][pin] = 0
    return edges


def distances(edges, start):
    reached = {start: 0}
    order = itertools.count()
    queue = [(0, next(order), start)]
    while queue:
        length, _, node = heapq.heappop(queue)
        if length > reached[node]:
            continue
        for neighbour, step in edges[node].items():
            if length + step < reached.get(neighbour, float("inf")):
                reached[neighbour] = length + step
                heapq.heappush(queue, (length + step, next(order), neighbour))
    return reached


class Router:
    """Routed length from a net's driver to one of its loads, each net read once."""

    def __init__(self):
        self.reached = {}

    def length(self, net, driver, load):
        if net.getId() not in self.reached:
            edges = wire_graph(net)
            if not edges[term_name(driver)]:
                raise Problem(f"no route of net {net.getName()} lands on its driver {term_name(driver)}")
            self.reached[net.getId()] = distances(edges, term_name(driver))
        reached = self.reached[net.getId()]
        if term_name(load) not in reached:
            raise Problem(f"no route of net {net.getName()} leads from {term_name(driver)} to {term_name(load)}")
        return reached[term_name(load)]


# Chains of buffers and inverters
# A chain is a list of hops (net, driver, load) from the real driver to the real load.

def net_driver(net):
    drivers = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers += [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1:
        raise Problem(f"net {net.getName()} has {len(drivers)} drivers")
    return drivers[0]


def chain_to_driver(iterm):
    hops, load = [], iterm
    while len(hops) < HOPS_MAX:
        net = load.getNet()
        driver = net_driver(net)
        hops.insert(0, (net, driver, load))
        if isinstance(driver, odb.dbBTerm) or not passing_cell(driver.getInst()):
            return [hops]
        load = single_pins(driver.getInst(), output=False)
        if load is None or load.getNet() is None:
            raise Problem(f"the chain breaks at {term_name(driver)}")
    raise Problem(f"more than {HOPS_MAX} buffers")


def chains_to_loads(iterm):
    chains, pending = [], [(iterm, [])]
    while pending:
        driver, hops = pending.pop()
        net = driver.getNet()
        loads = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
        loads += [pin for pin in net.getITerms() if pin.isInputSignal()
                  and pin.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if not loads:
            raise Problem(f"net {net.getName()} after {term_name(driver)} has no load")
        for load in loads:
            chain = hops + [(net, driver, load)]
            output = None
            if isinstance(load, odb.dbITerm) and passing_cell(load.getInst()):
                output = single_pins(load.getInst(), output=True)
            if output is None or output.getNet() is None:
                chains.append(chain)
            elif len(chain) < HOPS_MAX:
                pending.append((output, chain))
            else:
                raise Problem(f"more than {HOPS_MAX} buffers")
    return chains


# Connections of the partition pins

class Connection:
    def __init__(self, partition, iterm, hops, router):
        self.copy = partition.getName().replace("\\", "")
        self.pin = iterm.getMTerm().getName()
        self.group = re.sub(r"\[\d+\]$", "", self.pin)
        self.stops = [hops[0][1]] + [load for _, _, load in hops]
        self.lengths = [microns(router.length(*hop)) for hop in hops]
        self.length = sum(self.lengths)
        (x0, y0), (x1, y1) = centre(self.stops[0]), centre(self.stops[-1])
        self.distance = microns(abs(x0 - x1) + abs(y0 - y1))
        self.end = self.stops[0] if iterm.isInputSignal() else self.stops[-1]

    def ratio(self):
        return self.length / max(self.distance, 1.0)

    def excess(self):
        return self.length - self.distance


def connections(block, router):
    found, errors, clocks = [], [], 0
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION),
                        key=lambda inst: inst.getName())
    if not partitions:
        raise Problem(f"no instance of {PARTITION}")
    for partition in partitions:
        for iterm in partition.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            try:
                if iterm.getNet() is None:
                    raise Problem("the pin is not connected")
                # The clock tree is judged by the insertion and skew checks.
                if iterm.getNet().getSigType() == "CLOCK":
                    clocks += 1
                    continue
                chains = chain_to_driver(iterm) if iterm.isInputSignal() else chains_to_loads(iterm)
                found += [Connection(partition, iterm, hops, router) for hops in chains]
            except Problem as problem:
                errors.append(f"{term_name(iterm)}: {problem}")
    return found, errors, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", help="routed DEF of the top (default build/stc_top/6_final.def)")
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--ratio", type=float, default=3.0,
                        help="listed above this routed length over pin distance (default 3)")
    parser.add_argument("--excess", type=float, default=300.0,
                        help="listed above this routed length less pin distance, in um (default 300)")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    def_path = args.def_path or os.path.join(root, "build", "stc_top", "6_final.def")

    try:
        # The flow's settings name the macro views under the DEF's folder
        settings = flow_settings(root, "stc_top", os.path.dirname(os.path.abspath(def_path)))
        db, block = load(settings, def_path)
        found, errors, clocks = connections(block, Router())
    except (Problem, RuntimeError) as error:
        print(f"FAIL port detours: {error}")
        sys.exit(1)
    print(f"stc_top: {def_path}")

    def detour(connection):
        return connection.ratio() > args.ratio and connection.excess() > args.excess

    # Detours, worst first
    listed = sorted(filter(detour, found), key=Connection.excess, reverse=True)
    for connection in listed:
        print(f"DETOUR {connection.copy}/{connection.pin} and {term_name(connection.end)}:"
              f" {connection.length:.0f} um routed for {connection.distance:.0f} um"
              f" ({connection.ratio():.1f} times, {connection.excess():.0f} um over)")
        print(f"    from {term_text(connection.stops[0])}")
        for length, stop in zip(connection.lengths, connection.stops[1:]):
            print(f"    {length:6.0f} um to {term_text(stop)}")
    for error in errors:
        print(f"ERROR {error}")

    # Summary by copy and by port group
    for key in ("copy", "group"):
        for name in sorted({getattr(connection, key) for connection in found}):
            mine = [connection for connection in found if getattr(connection, key) == name]
            worst = max(mine, key=Connection.ratio)
            print(f"{key} {name}: {len(mine)} connections, {sum(map(detour, mine))} listed,"
                  f" worst ratio {worst.ratio():.2f} ({worst.copy}/{worst.pin}, {worst.length:.0f} um"
                  f" for {worst.distance:.0f} um)")
    print(f"{len(found)} connections, {len(listed)} over {args.ratio:g} times and {args.excess:g} um above"
          f" the pin distance, {len(errors)} errors, {clocks} clock pins left to the clock tree checks")
    ok = not listed and not errors
    print(f"{'PASS' if ok else 'FAIL'} port detours")
    sys.exit(0 if ok else 1)


if __name__ == "__main__":
    main()
