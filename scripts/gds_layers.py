#!/usr/bin/env python3
"""Layers whose flattened geometry differs between two GDS files of one top cell."""

import argparse
import os
import re
import sys
import time

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.tech", "klayout", "tech",
                          "sky130A.lyp")


def kit_layer_names(path):
    names = {}
    text = open(path).read()
    for body in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>\s*([^<\s]+)", body)
        source = re.search(r"<source>\s*(\d+)/(\d+)", body)
        if name and source:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
    return names


def read_layout(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit(f"gds_layers: no cell {top_name} in {path}")
    return layout, top


# Cells with differing content
# Every cell below the top is compared by name with its namesake, subtree included. An instance
# placed alike in both files, of a cell that is the same in both, adds the same shapes on both
# sides, so it is never flattened (the standard cells, SRAMs, partitions and most vias). What is
# compared as geometry is each cell's own shapes and the instances found on one side alone. A
# cell that differs but is placed alike is compared inside itself, and its difference is then
# placed at each of its instances.

def differing_cells(layout_a, top_a, layout_b, top_b):
    differing = set()
    current = [None]

    def begin_cell(cell_a, cell_b):
        current[0] = (cell_a or cell_b).name

    def mark(*args):
        differing.add(current[0])

    def only(cell):
        differing.add(cell.name)

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_cell_in_a_only = only
    diff.on_cell_in_b_only = only
    for event in ("on_bbox_differs", "on_begin_inst_differences", "on_begin_polygon_differences",
                  "on_begin_path_differences", "on_begin_box_differences", "on_begin_edge_differences",
                  "on_begin_text_differences", "on_per_layer_bbox_differs", "on_layer_in_a_only",
                  "on_layer_in_b_only"):
        setattr(diff, event, mark)
    # Silent would stop at the first difference
    diff.compare(top_a, top_b, 0)
    differing.discard(top_a.name)

    # A cell also differs where one of its children does
    for layout, top in ((layout_a, top_a), (layout_b, top_b)):
        for index in top.called_cells():
            cell = layout.cell(index)
            if cell.name in differing:
                continue
            if any(layout.cell(child).name in differing for child in cell.called_cells()):
                differing.add(cell.name)
    return differing


def instance_keys(cell):
    keys = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        if array.is_complex():
            placement = (str(array.cplx_trans),)
        else:
            trans = array.trans
            placement = (trans.disp.x, trans.disp.y, trans.rot, trans.is_mirror())
        if array.is_regular_array():
            placement += (str(array.a), str(array.b), array.na, array.nb)
        keys.append((instance, (instance.cell.name,) + placement))
    return keys


class CellPair:
    """A cell of the start file and its namesake in the fixed file, with what differs between them."""

    def __init__(self, layout_a, cell_a, layout_b, cell_b, differing):
        self.layouts = (layout_a, layout_b)
        self.cells = (cell_a, cell_b)
        instances = [instance_keys(cell) for cell in self.cells]
        keys = [{key for instance, key in side} for side in instances]
        self.holders = []
        self.unmatched = []
        for side, layout in enumerate(self.layouts):
            holder = layout.create_cell(self.cells[side].name + "__unmatched")
            for instance, key in instances[side]:
                if key not in keys[1 - side]:
                    holder.insert(instance.cell_inst)
            self.holders.append(holder)
            self.unmatched.append(holder.child_instances())

        # Instances placed alike in both files, of a cell that differs, are compared inside that cell
        self.children = [(key[0], instance.cell_inst) for instance, key in instances[0]
                         if key[0] in differing and key in keys[1]]

    def own_region(self, side, number):
        layout, cell, holder = self.layouts[side], self.cells[side], self.holders[side]
        index = layout.layer(*number)
        region = db.Region(cell.shapes(index))
        region.insert(layout.begin_shapes(holder, index))
        return region

    def own_texts(self, side, number):
        layout, cell, holder = self.layouts[side], self.cells[side], self.holders[side]
        index = layout.layer(*number)
        texts = {(shape.text.string, shape.text.x, shape.text.y) for shape in cell.shapes(index).each(db.Shapes.STexts)}
        iterator = layout.begin_shapes(holder, index)
        iterator.shape_flags = db.Shapes.STexts
        while not iterator.at_end():
            text = iterator.shape().text.transformed(iterator.trans())
            texts.add((text.string, text.x, text.y))
            iterator.next()
        return texts


class Comparison:
    def __init__(self, layout_a, top_a, layout_b, top_b):
        self.layouts = (layout_a, layout_b)
        self.differing = differing_cells(layout_a, top_a, layout_b, top_b)
        self.pairs = {}
        self.results = {}
        self.top = self.pair(top_a.name)

    def pair(self, name):
        if name not in self.pairs:
            cells = [layout.cell(name) for layout in self.layouts]
            self.pairs[name] = CellPair(self.layouts[0], cells[0], self.layouts[1], cells[1], self.differing)
        return self.pairs[name]

    def candidate(self, name, number):
        """Region that holds every difference of one layer in cell NAME, and the count of labels that differ."""
        if (name, number) in self.results:
            return self.results[(name, number)]
        pair = self.pair(name)
        region = pair.own_region(0, number) ^ pair.own_region(1, number)
        labels = len(pair.own_texts(0, number) ^ pair.own_texts(1, number))
        for child, array in pair.children:
            child_region, child_labels = self.candidate(child, number)
            if child_region.is_empty() and not child_labels:
                continue
            for trans in array.each_cplx_trans():
                region.insert(child_region.transformed(trans))
                labels += child_labels
        self.results[(name, number)] = (region, labels)
        return region, labels


def flat_window(layout, top, index, window):
    iterator = db.RecursiveShapeIterator(layout, top, index, window, True)
    return db.Region(iterator) & window


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="GDS before the change")
    parser.add_argument("fixed", help="GDS after the change")
    parser.add_argument("--top", default="stc_top")
    parser.add_argument("--allow", nargs="*", default=[],
                        help="layers that may change, by the kit's name (met1.drawing) or as LAYER/DATATYPE")
    parser.add_argument("--layer-table", default=KIT_LAYERS)
    args = parser.parse_args()

    started = time.time()
    names = kit_layer_names(args.layer_table)
    by_name = {name: number for number, name in names.items()}
    allowed = set()
    for entry in args.allow:
        match = re.fullmatch(r"(\d+)/(\d+)", entry)
        if match:
            allowed.add((int(match.group(1)), int(match.group(2))))
        elif entry in by_name:
            allowed.add(by_name[entry])
        else:
            raise SystemExit(f"gds_layers: {entry} is not a layer of {args.layer_table}")

    layout_a, top_a = read_layout(args.start, args.top)
    layout_b, top_b = read_layout(args.fixed, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
        raise SystemExit(f"gds_layers: database units differ ({layout_a.dbu} and {layout_b.dbu})")
    dbu = layout_a.dbu

    comparison = Comparison(layout_a, top_a, layout_b, top_b)
    print(f"Cells that differ below {args.top}: {', '.join(sorted(comparison.differing)) or 'none'}")
    print(f"Instances of {args.top} found in one file alone: {comparison.top.unmatched[0]} in {args.start}, "
          f"{comparison.top.unmatched[1]} in {args.fixed}")

    numbers = {(info.layer, info.datatype) for layout in (layout_a, layout_b)
               for info in (layout.get_info(index) for index in layout.layer_indexes())}
    rows = []
    for number in sorted(numbers):
        candidate, labels = comparison.candidate(args.top, number)
        area = 0.0
        polygons = 0
        if not candidate.is_empty():
            # New shapes can fall on metal of unchanged cells, so the whole hierarchy is
            # compared again inside the boxes of the candidate difference.
            window = db.Region([polygon.bbox() for polygon in candidate.merged().each()]).merged()
            exact = (flat_window(layout_a, top_a, layout_a.layer(*number), window)
                     ^ flat_window(layout_b, top_b, layout_b.layer(*number), window))
            exact.merge()
            area = exact.area() * dbu * dbu
            polygons = exact.count()
        if polygons or labels:
            rows.append((names.get(number, f"{number[0]}/{number[1]}"), number, area, polygons, labels, number in allowed))

    print()
    print(f"{'Layer':<16} {'GDS':>7} {'Changed um2':>13} {'Polygons':>9} {'Labels':>7}  Allowed")
    for name, number, area, polygons, labels, ok in rows:
        print(f"{name:<16} {number[0]:>3}/{number[1]:<3} {area:>13.3f} {polygons:>9} {labels:>7}  "
              f"{'yes' if ok else 'NO'}")
    if not rows:
        print("(no layer differs)")
    print()

    refused = [name for name, number, area, polygons, labels, ok in rows if not ok]
    seconds = time.time() - started
    if refused:
        print(f"FAIL layers: changed outside the allowed list: {', '.join(refused)} ({seconds:.0f} s)")
        return 1
    print(f"PASS layers: {len(rows)} layers changed, all allowed ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
