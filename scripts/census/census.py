#!/usr/bin/env python3
"""Census of the top's cells and repair cells from its stage dumps."""

import argparse
import collections
import math
import os
import re
import statistics
import sys

import attribution
import layout

REPAIRS = ("rebuffer", "restructured", "hold", "load", "port buffer")
UTILISATION = 0.60
BIN = 20.0


def table(title, header, rows, notes=()):
    lines = ["", title]
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        lines.append("  " + "  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                                      for index, (value, width) in enumerate(zip(row, widths))))
    lines += ["  " + note for note in notes]
    return lines


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share * len(ordered)) - 1)]


def spread(lengths):
    if not lengths:
        return [0, 0, 0, 0, 0]
    return [len(lengths), round(sum(lengths)), round(statistics.median(lengths)),
            round(percentile(lengths, 0.9)), round(max(lengths))]


def stage_folders(dumps):
    if not os.path.isdir(dumps):
        raise layout.DumpError(f"{dumps}: no folder of stage dumps")
    names = sorted(name for name in os.listdir(dumps)
                   if re.match(r"\d+_\w+$", name) and os.path.isdir(os.path.join(dumps, name)))
    if not names:
        raise layout.DumpError(f"{dumps}: holds no stage dump")
    return names


# Cells of each kind after every stage

def stage_tables(dumps, stages, synth_name, final_name):
    names = {stage: layout.cell_names(os.path.join(dumps, stage)) for stage in stages}
    synthesised = set(names[synth_name])
    kinds = {stage: {name: layout.kind_of(name, master, synthesised) for name, master in cells.items()}
             for stage, cells in names.items()}

    rows = []
    for stage in stages:
        counts = collections.Counter(kinds[stage].values())
        rows.append([stage] + [counts[kind] for kind in layout.KINDS] + [sum(counts.values())])
    lines = table("Placed cells by kind after each stage (taps, fillers and decaps left out)",
                  ["stage"] + layout.KINDS + ["total"], rows)

    # The stage of origin is the first dump that holds the name, which assumes that the flow
    # never reuses a repair cell's name within a run.
    origin = collections.defaultdict(collections.Counter)
    for name, kind in kinds[final_name].items():
        if kind != "synthesised":
            origin[kind][next(stage for stage in stages if name in names[stage])] += 1
    later = stages[1:stages.index(final_name) + 1]
    rows = [[kind] + [origin[kind][stage] for stage in later] for kind in layout.KINDS[1:]]
    lines += table(f"Repair cells of {final_name} by the first dumped stage that holds them",
                   ["kind"] + later, rows)
    return lines, names


# Kinds and units of the final stage

def unit_tables(routed, floorplan_cells):
    db = routed.db
    kinds = collections.Counter(routed.kind.values())
    areas = collections.Counter()
    for name, kind in routed.kind.items():
        areas[kind] += db.cells[name][3]
    rows = [[kind, kinds[kind], round(areas[kind])] for kind in layout.KINDS if kinds[kind]]
    rows.append(["total", sum(kinds.values()), round(sum(areas.values()))])
    notes = []
    if floorplan_cells is not None:
        resized = sum(1 for name, kind in routed.kind.items()
                      if kind == "synthesised" and name in floorplan_cells
                      and floorplan_cells[name] != db.cells[name][0]
                      and floorplan_cells[name].rsplit("_", 1)[0] == db.cells[name][0].rsplit("_", 1)[0])
        notes.append(f"synthesised cells of another drive strength than after the floorplan: {resized}")
    lines = table(f"Placed cells of {db.name} by kind (taps, fillers and decaps left out)",
                  ["kind", "cells", "area um2"], rows, notes)

    synth_cells = [name for name in routed.synth.cells if routed.synth_unit[name] not in ("partition", "sram")]
    before = collections.Counter(routed.synth_unit[name] for name in synth_cells)
    kept = collections.Counter(routed.synth_unit[name] for name, kind in routed.kind.items() if kind == "synthesised")
    remaps = collections.Counter(routed.remap_unit.get(name, "unknown")
                                 for name, kind in routed.kind.items() if kind == "restructured")
    rows = [[unit, before[unit], kept[unit], before[unit] - kept[unit], remaps[unit]] for unit, _ in before.most_common()]
    if remaps["unknown"]:
        rows.append(["unknown", 0, 0, 0, remaps["unknown"]])
    rows.append(["total", sum(before.values()), sum(kept.values()), sum(before.values()) - sum(kept.values()),
                 sum(remaps.values())])
    methods = collections.Counter(routed.method[name] for name in synth_cells)
    lines += table("Synthesised cells by unit", ["unit", "synthesised", "kept", "replaced", "restructured"], rows,
                   ["unit found by " + ", ".join(f"{key} {value}" for key, value in methods.most_common())])
    return lines


# Repair cells by driver, place and net group

def repair_records(routed, floorplan):
    db = routed.db
    records, trees = [], {}
    for name, kind in routed.kind.items():
        if kind not in REPAIRS:
            continue
        if kind == "restructured":
            root = None
            driver_class = routed.remap_unit.get(name, "unknown")
            ends = [end for net in db.driven[name] if db.nets[net][2]
                    for end in routed.tree(db.nets[net][2][0])[2]]
        else:
            root = routed.root(name)
            driver_class = routed.pin_class(root) if root else "none"
            if root not in trees:
                trees[root] = routed.tree(root) if root else (set(), [], [])
            ends = trees[root][2]
        load_classes = [routed.pin_class(end) for end in ends]
        load_class = collections.Counter(load_classes).most_common(1)[0][0] if load_classes else "none"
        _, x, y, _ = db.cells[name]
        records.append(dict(name=name, kind=kind, driver=driver_class, load=load_class,
                            group=attribution.group_of(driver_class, load_classes, root, routed.reset_roots),
                            region=floorplan.region(x, y), x=x, y=y,
                            length=sum(max(0.0, db.nets[net][1]) for net in db.driven[name]), root=root))
    return records


def repair_tables(routed, floorplan, records):
    lines = ["Regions of the floorplan"] + ["  " + line for line in floorplan.describe()]
    regions = floorplan.REGIONS
    short = ["inputs", "channels", "south", "field", "sides", "north"]

    for kind in ("rebuffer", "restructured", "hold", "load"):
        chosen = [record for record in records if record["kind"] == kind]
        if not chosen:
            continue
        units = collections.Counter(record["driver"] for record in chosen)
        rows = []
        for unit, count in units.most_common():
            mine = [record for record in chosen if record["driver"] == unit]
            places = collections.Counter(record["region"] for record in mine)
            loads = collections.Counter(record["load"] for record in mine).most_common(2)
            rows.append([unit, count] + [places[place] for place in regions]
                        + [", ".join(f"{load} {number}" for load, number in loads)])
        rows.append(["total", len(chosen)]
                    + [sum(1 for record in chosen if record["region"] == place) for place in regions] + [""])
        parts = collections.Counter(record["region"] if record["region"] == "side strips"
                                    else floorplan.field_part(record["x"], record["y"])
                                    for record in chosen if record["region"] in ("macro field", "side strips"))
        lines += table(f"{kind} cells by unit of the original driver, and where they are placed",
                       ["driver unit", "cells"] + short + ["main load units"], rows,
                       ["beside and between the SRAMs: "
                        + (", ".join(f"{part} {number}" for part, number in parts.most_common()) or "none")])

        rows = [[unit] + spread([record["length"] for record in chosen if record["driver"] == unit])
                for unit, _ in units.most_common()]
        rows.append(["total"] + spread([record["length"] for record in chosen]))
        lines += table(f"Routed length of the nets that {kind} cells drive, by driver unit (um)",
                       ["driver unit", "nets", "sum", "median", "90%", "max"], rows)

    area, count = collections.Counter(), collections.Counter()
    for name in routed.kind:
        _, x, y, cell_area = routed.db.cells[name]
        area[floorplan.region(x, y)] += cell_area
        count[floorplan.region(x, y)] += 1
    rows = []
    for region in regions:
        free = floorplan.free_area(region)
        rows.append([region, count[region], round(area[region]), round(free),
                     f"{area[region] / free:.0%}" if free > 0 else "-"])
    lines += table("Top cells by region (outside the partitions and SRAMs)",
                   ["region", "cells", "cell area um2", "free core um2", "utilisation"], rows)
    return lines


def group_tables(records, stage_names, stages, smallest=10):
    groups = collections.defaultdict(list)
    for record in records:
        groups[record["group"]].append(record)
    ordered = sorted(groups, key=lambda group: -len(groups[group]))
    shown = [group for group in ordered if len(groups[group]) >= smallest]
    rest = [record for group in ordered[len(shown):] for record in groups[group]]
    rows = []
    for group, mine in [(group, groups[group]) for group in shown] + \
            [(f"{len(ordered) - len(shown)} groups of fewer than {smallest} cells", rest)]:
        kinds = collections.Counter(record["kind"] for record in mine)
        places = collections.Counter(record["region"] for record in mine).most_common(2)
        rows.append([group, len(mine)] + [kinds[kind] for kind in REPAIRS]
                    + [round(sum(record["length"] for record in mine)),
                       ", ".join(f"{place} {number}" for place, number in places)])
    rows.append(["total", len(records)] + [sum(1 for record in records if record["kind"] == kind) for kind in REPAIRS]
                + [round(sum(record["length"] for record in records)), ""])
    lines = table("Repair cells by net group (length is of the nets that they drive)",
                  ["net group", "cells", "rebuffer", "restructured", "hold", "load", "port", "length um",
                   "main places"], rows)

    origin = collections.defaultdict(collections.Counter)
    for record in records:
        first = next(stage for stage in stages if record["name"] in stage_names[stage])
        group = record["group"] if record["group"] in shown else "smaller groups"
        origin[group][first] += 1
        origin["total"][first] += 1
    rows = [[group] + [origin[group][stage] for stage in stages[1:]]
            for group in shown + ["smaller groups", "total"]]
    lines += table("Repair cells by net group and the first dumped stage that holds them",
                   ["net group"] + stages[1:], rows)
    return lines


# Spread of the units

def spread_tables(routed, floorplan):
    db = routed.db
    units = collections.defaultdict(list)
    for name in routed.synth.cells:
        unit = routed.synth_unit[name]
        if unit not in ("partition", "sram") and name in db.cells:
            units[unit].append(db.cells[name])
    rows = []
    for unit, cells in sorted(units.items(), key=lambda item: -len(item[1])):
        xs = [cell[1] for cell in cells]
        ys = [cell[2] for cell in cells]
        need = sum(cell[3] for cell in cells) / UTILISATION
        core = (percentile(xs, 0.9) - percentile(xs, 0.1)) * (percentile(ys, 0.9) - percentile(ys, 0.1))
        bins = len({(int(x // BIN), int(y // BIN)) for x, y in zip(xs, ys)}) * BIN * BIN
        places = collections.Counter(floorplan.region(x, y) for x, y in zip(xs, ys)).most_common(3)
        rows.append([unit, len(cells), round(need * UTILISATION),
                     f"{statistics.mean(xs):.0f},{statistics.mean(ys):.0f}",
                     f"{percentile(xs, 0.1):.0f}-{percentile(xs, 0.9):.0f}",
                     f"{percentile(ys, 0.1):.0f}-{percentile(ys, 0.9):.0f}",
                     f"{core / need:.1f}", f"{bins / need:.1f}",
                     ", ".join(f"{place} {number}" for place, number in places)])
    lines = table(f"Synthesised cells of each unit in {db.name} (um; core is the box of the 10% to 90% "
                  f"percentiles, need the cell area at {UTILISATION:.0%}, bins the {BIN:.0f} um squares "
                  "that hold any)",
                  ["unit", "cells", "area um2", "centroid", "core x", "core y", "core/need", "bins/need", "places"],
                  rows)

    reach = collections.defaultdict(list)
    for net, (kind, _, drivers, loads) in routed.synth.nets.items():
        if not drivers or not loads or kind == "CLOCK":
            continue
        driver = drivers[0]
        inst = driver.rpartition("/")[0]
        if inst == "PORT":
            unit = layout.port_group(driver[5:])
        elif routed.synth_unit.get(inst) in ("partition", "sram"):
            unit = layout.block_pin_group(driver)
        else:
            unit = routed.synth_unit.get(inst)
        if unit in ("port.scan_en", "port.test_mode", "port.core_clk", "port.hclk"):
            continue
        if inst != "PORT" and routed.kind.get(inst, "synthesised") != "synthesised":
            continue
        start = db.where(driver)
        ends = [db.where(end) for end in routed.tree(driver)[2]] if start else []
        ends = [end for end in ends if end]
        if ends:
            reach[unit].append(max(abs(end[0] - start[0]) + abs(end[1] - start[1]) for end in ends))
    rows = [[unit, len(values), round(statistics.median(values)), round(percentile(values, 0.9)),
             round(max(values)), sum(value > 500 for value in values), sum(value > 1000 for value in values)]
            for unit, values in sorted(reach.items(), key=lambda item: -percentile(item[1], 0.9))]
    lines += table(f"Distance from each synthesised net's driver to its farthest load in {db.name}, through "
                   "the repair buffers (um, Manhattan), by driver unit",
                   ["unit", "nets", "median", "90%", "max", ">500", ">1000"], rows)
    return lines


# Failing setup endpoints

def pin_unit(pin):
    pin = layout.plain(pin)
    if "/" not in pin:
        return layout.port_group(pin)
    unit = layout.unit_of(pin)
    if unit in ("partition", "sram"):
        return layout.block_pin_group(pin)
    return unit or "flat cell"


def timing_tables(dumps, stages):
    timed = [stage for stage in stages if os.path.exists(os.path.join(dumps, stage, "timing.txt"))]
    if not timed:
        return None
    rows, failing = [], {}
    for stage in timed:
        folder = os.path.join(dumps, stage)
        text = "\n".join("\t".join(fields) for fields in layout.rows_of(os.path.join(folder, "timing.txt"), 1))
        figures = [re.search(pattern + r"\s+(-?\d+\.\d+)", text)
                   for pattern in ("worst slack max", "tns max", "worst slack min")]
        if not all(figures):
            raise layout.DumpError(f"{folder}/timing.txt: worst slack or TNS missing")
        report = os.path.join(folder, "failing_setup.rpt")
        if not os.path.isfile(report):
            raise layout.DumpError(f"{report}: missing")
        paths = []
        with open(report) as handle:
            for line in handle:
                points = re.findall(r"(\S+) \([^)]*\)", line)
                slack = re.search(r"(-?\d+\.\d+)\s*$", line)
                if len(points) == 2 and slack:
                    paths.append((points[0], points[1], float(slack.group(1))))
        failing[stage] = paths
        parasitics = re.search(r"^parasitics\s+(.*)$", text, re.MULTILINE)
        rows.append([stage] + [figure.group(1) for figure in figures] + [len(paths),
                     os.path.basename(parasitics.group(1)) if parasitics else "unknown"])
    lines = table("Setup and hold of each stage (ideal clocks before the clock tree, propagated after it)",
                  ["stage", "worst setup", "setup TNS", "worst hold", "failing", "parasitics"], rows)

    for stage in timed:
        by_end = collections.defaultdict(list)
        for start, end, slack in failing[stage]:
            by_end[pin_unit(end)].append((slack, start))
        if not by_end:
            continue
        rows = []
        for unit, found in sorted(by_end.items(), key=lambda item: sum(slack for slack, _ in item[1])):
            starts = collections.Counter(pin_unit(start) for _, start in found).most_common(3)
            rows.append([unit, len(found), f"{min(slack for slack, _ in found):.3f}",
                         f"{sum(slack for slack, _ in found):.1f}",
                         ", ".join(f"{start} {number}" for start, number in starts)])
        lines += table(f"Failing setup endpoints of {stage} by endpoint unit",
                       ["endpoint unit", "count", "worst", "TNS", "main startpoint units"], rows)
    return lines


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write("\n".join(lines).lstrip("\n") + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dumps", help="folder with one dump folder per stage")
    parser.add_argument("--out", required=True, help="folder for the tables")
    parser.add_argument("--synth", default="1_synth", help="stage of the synthesised netlist")
    parser.add_argument("--final", default="6_final", help="stage whose repair cells are traced")
    parser.add_argument("--south-band", type=float,
                        help="height of the south band above the partitions in um, in place of "
                             f"the edge {layout.MACRO_CLEARANCE:.0f} um below SRAM row A")
    args = parser.parse_args()

    try:
        stages = stage_folders(args.dumps)
        for stage in (args.synth, args.final):
            if stage not in stages:
                raise layout.DumpError(f"{args.dumps}: no dump of stage {stage}")
        os.makedirs(args.out, exist_ok=True)

        lines, stage_names = stage_tables(args.dumps, stages, args.synth, args.final)
        write(args.out, "stages.txt", lines)

        synth = layout.Stage(os.path.join(args.dumps, args.synth))
        routed = attribution.Routed(synth, layout.Stage(os.path.join(args.dumps, args.final)))
        floorplan = layout.Floorplan(routed.db, args.south_band)
        floorplan_cells = stage_names.get("2_floorplan")
        write(args.out, "units.txt", unit_tables(routed, floorplan_cells))

        records = repair_records(routed, floorplan)
        write(args.out, "repair.txt", repair_tables(routed, floorplan, records))
        write(args.out, "groups.txt", group_tables(records, stage_names, stages[:stages.index(args.final) + 1]))
        write(args.out, "spread.txt", spread_tables(routed, floorplan))
        with open(os.path.join(args.out, "repair_cells.tsv"), "w") as handle:
            for record in records:
                handle.write("\t".join(str(record[key]) for key in
                                       ("name", "kind", "driver", "load", "group", "region", "x", "y", "length",
                                        "root")) + "\n")

        lines = timing_tables(args.dumps, stages)
        if lines:
            write(args.out, "timing.txt", lines)
    except layout.DumpError as error:
        sys.exit(f"census: {error}")
    print(f"census: {len(stages)} stages, {len(records)} repair cells of {args.final}, tables in {args.out}")


if __name__ == "__main__":
    main()
