#!/usr/bin/env python3
"""Write the wiring of a metal-only fix into the patched DEF.

The new and cut nets take the wiring that the scratch routing gave them. A joined tapped net
takes its wiring from the scratch routing too, which must still hold every shape that it had.
A branched tapped net keeps its own wiring and gains that of its branch nets, as further
paths of the same net.
"""
import argparse
import re
import sys


def net_entries(lines):
    """Line spans of the NETS section's entries, by net name."""
    entries = {}
    start = lines.index("NETS", 0) if "NETS" in lines else None
    inside = False
    name = None
    for number, line in enumerate(lines):
        if re.match(r"^NETS \d+ ;", line):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"^\s+- (\S+)", line)
        if match:
            name = match.group(1)
            first = number
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = (first, number)
            name = None
    del start
    return entries


def routing(lines, span):
    """The entry's routing statements, from '+ ROUTED' to the closing ';'."""
    first, last = span
    body = lines[first:last + 1]
    for offset, line in enumerate(body):
        if re.match(r"^\s+\+ (ROUTED|FIXED|COVER)\b", line):
            statements = body[offset:]
            statements[-1] = re.sub(r"\s*;\s*$", "", statements[-1])
            return [s for s in statements if s.strip()]
    return []


def header(lines, span):
    """The entry without its routing, and without the closing ';'."""
    first, last = span
    body = lines[first:last + 1]
    kept = []
    for line in body:
        if re.match(r"^\s+\+ (ROUTED|FIXED|COVER)\b", line):
            break
        kept.append(line)
    else:
        kept[-1] = re.sub(r"\s*;\s*$", "", kept[-1])
    return [k for k in kept if k.strip()]


def shapes(statements):
    """Segments and vias of routing statements: (layer, x0, y0, x1, y1) or (via, x, y)."""
    found = []
    for line in statements:
        match = re.match(r"^\s+(?:\+ ROUTED|NEW) (\S+)(?: TAPER)? (.*)$", line)
        if not match:
            raise ValueError(f"unparsed routing statement: {line.strip()}")
        layer, rest = match.groups()
        points = []
        x = y = None
        for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        via = re.search(r"\)\s+(\w+)\s*$", rest)
        for first, second in zip(points, points[1:]):
            found.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
        if via:
            found.append((via.group(1), points[-1][0], points[-1][1]))
        if "RECT" in rest:
            found.append((layer, "rect", rest.strip()))
    return found


def covered(shape, others):
    """A shape is kept if the same shape is there, or a segment is covered by collinear ones."""
    if shape in others:
        return True
    if len(shape) != 5:
        return False
    layer, x0, y0, x1, y1 = shape
    if x0 == x1:
        spans = sorted((o[2], o[4]) for o in others if len(o) == 5 and o[0] == layer and o[1] == o[3] == x0)
        low, high = y0, y1
    elif y0 == y1:
        spans = sorted((o[1], o[3]) for o in others if len(o) == 5 and o[0] == layer and o[2] == o[4] == y0)
        low, high = x0, x1
    else:
        return False
    reach = low
    for start, end in spans:
        if start <= reach:
            reach = max(reach, end)
    return reach >= high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("joins")
    parser.add_argument("branches")
    parser.add_argument("out")
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    scratch = open(args.scratch).read().split("\n")
    patched_nets = net_entries(patched)
    scratch_nets = net_entries(scratch)

    rerouted = []
    for line in open(args.nets):
        kind, name = line.split()
        if kind in ("new", "cut"):
            rerouted.append(name)
    joins = [line.strip() for line in open(args.joins) if line.strip()]
    branches = {}
    for line in open(args.branches):
        branch, net = line.split()[:2]
        branches.setdefault(net, []).append(branch)

    def defname(name):
        return name.replace("[", "\\[").replace("]", "\\]") if name not in patched_nets else name

    replace = {}
    failed = False
    for name in rerouted:
        key = name if name in patched_nets else defname(name)
        if key not in patched_nets or key not in scratch_nets:
            print(f"FAIL splice: net {name} is missing from a DEF")
            failed = True
            continue
        wires = routing(scratch, scratch_nets[key])
        if not wires:
            print(f"FAIL splice: net {name} has no wiring after routing")
            failed = True
        replace[key] = header(patched, patched_nets[key]) + wires
    for name in joins:
        if name not in patched_nets or name not in scratch_nets:
            print(f"FAIL splice: joined net {name} is missing from a DEF")
            failed = True
            continue
        old = routing(patched, patched_nets[name])
        new = routing(scratch, scratch_nets[name])
        lost = [shape for shape in shapes(old) if not covered(shape, shapes(new))]
        if lost:
            print(f"FAIL splice: joined net {name} lost {len(lost)} of its shapes, first {lost[0]}")
            failed = True
        replace[name] = header(patched, patched_nets[name]) + new
    for name, names in branches.items():
        key = name if name in patched_nets else defname(name)
        if key not in patched_nets:
            print(f"FAIL splice: tapped net {name} is missing from the patched DEF")
            failed = True
            continue
        span = patched_nets[key]
        entry = header(patched, span) + routing(patched, span)
        rule = any("NONDEFAULTRULE" in line for line in entry)
        for branch in names:
            if branch not in scratch_nets:
                print(f"FAIL splice: branch {branch} is missing from the routed scratch DEF")
                failed = True
                continue
            wires = routing(scratch, scratch_nets[branch])
            if not wires:
                print(f"FAIL splice: branch {branch} has no wiring after routing")
                failed = True
            for line in wires:
                # A branch is drawn at the default rule, also on a net with a wider one.
                line = re.sub(r"^(\s+)\+ ROUTED ", r"\1NEW ", line)
                if rule:
                    line = re.sub(r"^(\s+NEW \S+)( )", r"\1 TAPER ", line)
                entry.append(line)
        replace[key] = entry
    if failed:
        sys.exit(1)

    out = []
    skip_until = -1
    starts = {span[0]: (name, span) for name, span in patched_nets.items() if name in replace}
    for number, line in enumerate(patched):
        if number <= skip_until:
            continue
        if number in starts:
            name, span = starts[number]
            entry = replace[name]
            entry[-1] = entry[-1] + " ;"
            out.extend(entry)
            skip_until = span[1]
            continue
        out.append(line)
    open(args.out, "w").write("\n".join(out))
    print(f"splice: {len(rerouted)} nets rerouted, {sum(len(v) for v in branches.values())} branches "
          f"on {len(branches)} tapped nets")


if __name__ == "__main__":
    main()
