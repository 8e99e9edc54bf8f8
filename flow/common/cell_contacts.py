#!/usr/bin/env python3
"""Run-time copy of the standard-cell LEF with the contacts under met1 pins as obstructions."""

# The cells' LEF shows a met1 pin such as SET_B of sdfstp, but not the mcon under it that ties
# it to the cell's li1. The router reached such pins with a li1-to-met1 via at the pin's edge,
# 0.13 um beside that contact, and the two cuts merged into one shape 0.30 um long, which
# breaks ct.1 (mcon length). With each such contact as an obstruction on mcon, the router keeps
# its own cuts at the spacing rule from it.

import argparse
import re
import sys

import klayout.db as db


def pin_rects(body):
    """met1 rectangles of each signal pin, in um."""
    rects = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, text = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)\s*;", text):
            continue
        layer = None
        for line in text.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found and layer == "met1":
                rects.setdefault(name, []).append(db.DBox(*map(float, found.groups())))
    return rects


def contacts(layout, cell_name, mcon):
    cell = layout.cell(cell_name)
    if cell is None:
        return []
    shapes = []
    iterator = cell.begin_shapes_rec(mcon)
    while not iterator.at_end():
        shapes.append(iterator.shape().dbbox().transformed(iterator.dtrans()))
        iterator.next()
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    mcon = layout.find_layer(67, 44)
    if mcon is None:
        sys.exit("cell_contacts: no mcon layer (67/44) in the cell library's GDS")

    text = open(args.lef).read()
    macro = re.compile(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", re.S | re.M)
    cells = 0
    added = 0

    def mark(match):
        nonlocal cells, added
        name, body = match.groups()
        pins = pin_rects(body)
        if not pins:
            return match.group(0)
        under = []
        for shape in contacts(layout, name, mcon):
            if any(rect.overlaps(shape) for rects in pins.values() for rect in rects):
                under.append(shape)
        if not under:
            return match.group(0)
        cells += 1
        added += len(under)
        rects = "".join(f"      RECT {s.left:.3f} {s.bottom:.3f} {s.right:.3f} {s.top:.3f} ;\n" for s in under)
        layer = f"      LAYER mcon ;\n{rects}"
        body, count = re.subn(r"^(\s*OBS\s*\n)", lambda head: head.group(1) + layer, body, count=1, flags=re.M)
        if count == 0:
            sys.exit(f"cell_contacts: {name} has no obstructions to add the contacts to")
        return f"MACRO {name}\n{body}END {name}"

    marked = macro.sub(mark, text)
    if cells == 0:
        sys.exit("cell_contacts: no contact found under a met1 pin")
    with open(args.out, "w") as out:
        out.write(marked)
    print(f"cell_contacts: {added} contacts under met1 pins of {cells} cells made obstructions")


if __name__ == "__main__":
    main()
