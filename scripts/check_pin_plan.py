#!/usr/bin/env python3
"""Holds the committed pin plan to the partition's LEF and to the routed top."""

import argparse
import csv
import sys

from layout_text import components, def_header, def_statements, lef_macro, net_connections, place, side

PARTITION = "stc_part"
FIXED_COLUMNS = ["pin", "direction", "side", "layer", "x_um", "y_um"]

# LEF rounds coordinates to 0.005 um, so a centre can move by that much from the DEF it was
# written from.
TOLERANCE_UM = 0.01


class Report:
    def __init__(self, limit):
        self.limit = limit
        self.count = 0

    def fail(self, text):
        self.count += 1
        if self.count <= self.limit:
            print(f"FAIL pin plan: {text}")


def read_plan(path):
    with open(path, newline="") as file:
        header = file.readline()
        if not header.startswith("#") or "generated" not in header:
            sys.exit(f"check_pin_plan: {path} does not begin with the line that says how it was generated")
        reader = csv.DictReader(file, delimiter="\t")
        columns = reader.fieldnames or []
        if columns[:len(FIXED_COLUMNS)] != FIXED_COLUMNS:
            sys.exit(f"check_pin_plan: {path} has columns {columns}")
        rows = list(reader)
    return columns[len(FIXED_COLUMNS):], rows


def check_lef(rows, size, pins, report):
    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    planned = {row["pin"] for row in rows}
    for name in sorted(set(signal) - planned):
        report.fail(f"{name} is in the LEF and not in the plan")
    for name in sorted(planned - set(signal)):
        report.fail(f"{name} is in the plan and not in the LEF")

    for row in rows:
        pin = signal.get(row["pin"])
        if pin is None:
            continue
        if len(pin["shapes"]) != 1:
            report.fail(f"{row['pin']} has {len(pin['shapes'])} shapes in the LEF, where the plan holds one")
            continue
        layer, box = pin["shapes"][0]
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if pin["direction"].lower() != row["direction"]:
            report.fail(f"{row['pin']} is {pin['direction'].lower()} in the LEF and {row['direction']} in the plan")
        if layer != row["layer"]:
            report.fail(f"{row['pin']} is on {layer} in the LEF and on {row['layer']} in the plan")
        if side(box, size) != row["side"]:
            report.fail(f"{row['pin']} is on the {side(box, size)} side in the LEF and the {row['side']} side in the plan")
        dx = x - float(row["x_um"])
        dy = y - float(row["y_um"])
        if abs(dx) > TOLERANCE_UM or abs(dy) > TOLERANCE_UM:
            report.fail(f"{row['pin']} is at ({x:.3f}, {y:.3f}) in the LEF and at "
                        f"({row['x_um']}, {row['y_um']}) in the plan")


def routing(tokens):
    """Wire segments, via points and patches of one routed net, each with its layer."""
    pieces = []
    if "ROUTED" not in tokens:
        return pieces
    index = tokens.index("ROUTED") + 1
    layer = None
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token in (";", "+"):
            break
        if token == "NEW":
            layer = None
            last = None
            index += 1
        elif layer is None:
            layer = token
            index += 1
        elif token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None:
                pieces.append((layer, (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))))
            else:
                pieces.append((layer, (x, y, x, y)))
            last = (x, y)
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            pieces.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            last = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = close + 1
        else:
            # A via at the last point, which the point itself already counts on this layer
            index += 1
    return pieces


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def check_top(path, copies, rows, size, pins, report):
    units, _ = def_header(path)
    placed = components(path, PARTITION)
    for copy in copies:
        if copy not in placed:
            report.fail(f"{copy} is a column of the plan and is not placed in the top")
    for copy in sorted(set(placed) - set(copies)):
        report.fail(f"{copy} is placed in the top and has no column in the plan")

    # Where each copy's pins must be met, in the top's database units
    wanted = {}
    for row in rows:
        pin = pins.get(row["pin"])
        if pin is None or len(pin["shapes"]) != 1:
            continue
        _, box = pin["shapes"][0]
        half_width = (box[2] - box[0]) / 2
        half_height = (box[3] - box[1]) / 2
        centre = (float(row["x_um"]), float(row["y_um"]))
        for copy in copies:
            if copy not in placed:
                continue
            x, y, orientation = placed[copy]
            corners = [place((centre[0] + sx * half_width, centre[1] + sy * half_height),
                             (x / units, y / units), orientation, size) for sx in (-1, 1) for sy in (-1, 1)]
            target = tuple(round(value * units) for value in (
                min(c[0] for c in corners), min(c[1] for c in corners),
                max(c[0] for c in corners), max(c[1] for c in corners)))
            wanted[(copy, row["pin"])] = (row[copy], row["layer"], target)

    met = set()
    seen = set()
    for tokens in def_statements(path, "NETS"):
        name, pairs = net_connections(tokens)
        ends = [pair for pair in pairs if pair in wanted]
        if not ends:
            continue
        pieces = None
        for end in ends:
            seen.add(end)
            net, layer, target = wanted[end]
            if name != net:
                report.fail(f"{end[0]}/{end[1]} meets top net {name}, where the plan names {net}")
                continue
            if pieces is None:
                pieces = routing(tokens)
            if any(piece_layer == layer and overlaps(box, target) for piece_layer, box in pieces):
                met.add(end)
            else:
                report.fail(f"top net {name} has no {layer} wire on {end[0]}/{end[1]} at "
                            f"({target[0] / units:.3f}, {target[1] / units:.3f}) to "
                            f"({target[2] / units:.3f}, {target[3] / units:.3f})")
    for end, (net, _, _) in sorted(wanted.items()):
        if end not in seen and net != "-":
            report.fail(f"{end[0]}/{end[1]} meets no top net, where the plan names {net}")
        if end in seen and net == "-":
            report.fail(f"{end[0]}/{end[1]} meets a top net, where the plan names none")
    return len(met)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="committed pin plan")
    parser.add_argument("--lef", required=True, help="partition LEF")
    parser.add_argument("--top-def", required=True, help="routed top DEF")
    parser.add_argument("--limit", type=int, default=20, help="differences printed at most")
    args = parser.parse_args()

    copies, rows = read_plan(args.plan)
    size, pins = lef_macro(args.lef, PARTITION)
    report = Report(args.limit)
    check_lef(rows, size, pins, report)
    landed = check_top(args.top_def, copies, rows, size, pins, report)

    if report.count:
        print(f"FAIL pin plan: {report.count} differences ({min(report.count, args.limit)} printed)")
        return 1
    print(f"PASS pin plan: {len(rows)} pins match the LEF within {TOLERANCE_UM} um, and "
          f"{landed} pins of {len(copies)} copies meet their top nets where the plan puts them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
