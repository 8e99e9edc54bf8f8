"""Stage dumps of the top layout, with the names, kinds and regions of its cells."""

import collections
import os
import re

PARTITION = "stc_part"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
BLOCKS = (PARTITION, SRAM)

# The floorplan keeps 60 um of free core around every SRAM. The strip under row A is counted
# with the macro field, because its cells serve the SRAM pins on that edge.
MACRO_CLEARANCE = 60.0

REPAIR_KINDS = [
    ("rebuffer", r"rebuffer\d+$"),
    ("restructured", r"remap\d+$"),
    ("hold", r"hold\d+$"),
    ("load", r"(load_slew|max_cap|wire)\d+$"),
    ("port buffer", r"(input|output)\d+$"),
    ("clock", r"clkbuf_"),
    ("antenna buffer", r"(antbuf|antload)\d+$"),
    ("antenna diode", r"ANTENNA_"),
]
KINDS = ["synthesised"] + [kind for kind, _ in REPAIR_KINDS] + ["tie", "other"]
BUFFER_MASTER = re.compile(
    r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|bufinv|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


class DumpError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    """Top unit of a hierarchical name, or None for a flat one."""
    match = re.match(r"(u_[a-z_]+|g_part\[\d+\]|g_memory\[\d+\])[._/]", plain(name))
    if not match:
        return None
    unit = match.group(1)
    if unit.startswith("g_part"):
        return "partition"
    if unit.startswith("g_memory"):
        return "sram"
    return unit


def block_pin_group(pin):
    """partition.obj_data for g_part[2].u_part/obj_data[17], and so on."""
    inst, _, mterm = plain(pin).rpartition("/")
    base = re.sub(r"\[\d+\]$", "", mterm)
    return ("partition." if "g_part" in inst else "sram.") + base


def port_group(port):
    port = plain(port)
    if re.match(r"mod\d_cells", port):
        return "port.module_inputs"
    if port.startswith(("slot_", "fast_cmd")):
        return "port.north"
    if port.startswith("h"):
        return "port.ahb"
    return "port." + re.sub(r"\[\d+\]$", "", port)


def kind_of(name, master, synthesised):
    if name in synthesised:
        return "synthesised"
    for kind, pattern in REPAIR_KINDS:
        if re.match(pattern, name):
            return kind
    if master.endswith("conb_1"):
        return "tie"
    return "other"


def line_counts(folder):
    """Lines of each file of a dump, as the dump wrote them."""
    path = os.path.join(folder, "counts.tsv")
    if not os.path.isfile(path):
        raise DumpError(f"{folder}: incomplete dump, counts.tsv missing")
    counts = {}
    for fields in rows_of(path, 2):
        if not fields[1].isdigit():
            raise DumpError(f"{path}: bad count {fields[1]!r} for {fields[0]}")
        counts[fields[0]] = int(fields[1])
    return counts


def dump_rows(folder, name, columns, counts):
    """Fields of a dump file that holds exactly the lines that the dump counted."""
    path = os.path.join(folder, name)
    if name not in counts:
        raise DumpError(f"{path}: not counted in counts.tsv")
    rows = rows_of(path, columns, may_be_empty=counts[name] == 0)
    if len(rows) != counts[name]:
        raise DumpError(f"{path}: {len(rows)} lines, the dump wrote {counts[name]}")
    return rows


def rows_of(path, columns, may_be_empty=False):
    """Fields of every line of a text file, which must hold at least the given number."""
    if not os.path.isfile(path):
        raise DumpError(f"{path}: missing")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise DumpError(f"{path}: unreadable ({error})")
    if not lines and not may_be_empty:
        raise DumpError(f"{path}: empty")
    rows = []
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) < columns:
            raise DumpError(f"{path}:{number}: {len(fields)} fields, expected {columns}")
        rows.append(fields)
    return rows


def cell_names(folder):
    """Names and masters of the cells of a stage, without the partitions and SRAMs."""
    rows = dump_rows(folder, "cells.tsv", 6, line_counts(folder))
    return {plain(name): master for name, master, *_ in rows if master not in BLOCKS}


class Stage:
    """Cells, nets, pins and outlines of one stage dump."""

    def __init__(self, folder):
        self.folder = folder
        self.name = os.path.basename(os.path.normpath(folder))
        if not os.path.isdir(folder):
            raise DumpError(f"{folder}: no dump of stage {self.name}")
        counts = line_counts(folder)

        self.cells = {}
        for name, master, x, y, area, _ in dump_rows(folder, "cells.tsv", 6, counts):
            self.cells[plain(name)] = (master, float(x), float(y), float(area))

        self.nets = {}
        self.driven = collections.defaultdict(list)
        self.loaded = collections.defaultdict(list)
        for name, kind, length, drivers, loads in dump_rows(folder, "nets.tsv", 5, counts):
            name = plain(name)
            drivers = [plain(pin) for pin in drivers.split()]
            loads = [plain(pin) for pin in loads.split()]
            self.nets[name] = (kind, float(length), drivers, loads)
            for pin in drivers:
                self.driven[pin.rpartition("/")[0]].append(name)
            for pin in loads:
                self.loaded[pin.rpartition("/")[0]].append(name)

        self.pins = {}
        for name, _, x, y in dump_rows(folder, "ports.tsv", 4, counts):
            self.pins["PORT/" + plain(name)] = (float(x), float(y))
        for name, x, y in dump_rows(folder, "block_pins.tsv", 3, counts):
            self.pins[plain(name)] = (float(x), float(y))

        self.die = self.core = None
        self.blocks = []
        for fields in dump_rows(folder, "outline.tsv", 5, counts):
            box = tuple(float(value) for value in fields[1:5])
            if fields[0] == "die":
                self.die = box
            elif fields[0] == "core":
                self.core = box
            elif fields[0] == "block" and len(fields) >= 7:
                self.blocks.append((plain(fields[5]), fields[6], box))
        if self.core is None:
            raise DumpError(f"{folder}/outline.tsv: no core box")

    def where(self, pin):
        """Place of a pin: the port or block pin, else the centre of its cell."""
        if pin in self.pins:
            return self.pins[pin]
        cell = self.cells.get(pin.rpartition("/")[0])
        return (cell[1], cell[2]) if cell else None


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return box_area((max(first[0], second[0]), max(first[1], second[1]),
                     min(first[2], second[2]), min(first[3], second[3])))


class Floorplan:
    """Regions of the top core, found from the partitions, the SRAMs and the core box.

    The SRAMs stand in two rows, A to the south and B to the north. The macro field spans
    them in x, from the top of the south band to the top of row B, and the side strips lie
    beside it.
    """

    REGIONS = ["input strip", "partition channels", "south band", "macro field", "side strips", "north band"]

    def __init__(self, stage, south_band=None):
        partitions = [box for _, master, box in stage.blocks if master == PARTITION]
        srams = [box for _, master, box in stage.blocks if master == SRAM]
        if not partitions or not srams:
            raise DumpError(f"{stage.folder}/outline.tsv: partitions or SRAMs not found")
        self.core = stage.core
        self.blocks = partitions + srams
        self.partition_bottom = min(box[1] for box in partitions)
        self.partition_top = max(box[3] for box in partitions)

        self.row_a = min(box[1] for box in srams)
        self.row_a_top = max(box[3] for box in srams if box[1] == self.row_a)
        self.row_b = max(box[1] for box in srams)
        self.field_top = max(box[3] for box in srams)
        self.field_x = (min(box[0] for box in srams), max(box[2] for box in srams))
        if south_band is None:
            self.south_top = self.row_a - MACRO_CLEARANCE
        else:
            self.south_top = self.partition_top + south_band

        # Gaps between the SRAM columns
        edges = sorted({(box[0], box[2]) for box in srams})
        self.column_gaps = [(left[1], right[0]) for left, right in zip(edges, edges[1:]) if right[0] > left[1]]
        self.centre = (self.core[0] + self.core[2]) / 2

    def region(self, x, y):
        if y < self.partition_bottom:
            return "input strip"
        if y < self.partition_top:
            return "partition channels"
        if y < self.south_top:
            return "south band"
        if y >= self.field_top:
            return "north band"
        if x < self.field_x[0] or x > self.field_x[1]:
            return "side strips"
        return "macro field"

    def field_part(self, x, y):
        if y < self.row_a:
            return "below row A"
        if self.row_a_top <= y < self.row_b:
            return "row channel"
        if any(low <= x <= high for low, high in self.column_gaps):
            return "column gap"
        return "macro edges"

    def boxes(self):
        left, bottom, right, top = self.core
        field_left, field_right = self.field_x
        return {
            "input strip": [(left, bottom, right, self.partition_bottom)],
            "partition channels": [(left, self.partition_bottom, right, self.partition_top)],
            "south band": [(left, self.partition_top, right, self.south_top)],
            "macro field": [(field_left, self.south_top, field_right, self.field_top)],
            "side strips": [(left, self.south_top, field_left, self.field_top),
                            (field_right, self.south_top, right, self.field_top)],
            "north band": [(left, self.field_top, right, top)],
        }

    def free_area(self, region):
        """Core area of a region outside the partitions and SRAMs, in um2."""
        return sum(box_area(box) - sum(overlap(box, block) for block in self.blocks)
                   for box in self.boxes()[region])

    def describe(self):
        gaps = ", ".join(f"{low:.2f} to {high:.2f}" for low, high in self.column_gaps) or "none"
        return [
            f"core x {self.core[0]:.2f} to {self.core[2]:.2f}, y {self.core[1]:.2f} to {self.core[3]:.2f} um",
            f"partitions y {self.partition_bottom:.2f} to {self.partition_top:.2f}",
            f"south band y {self.partition_top:.2f} to {self.south_top:.2f}",
            f"SRAM row A at y {self.row_a:.2f}, row B at y {self.row_b:.2f}, top {self.field_top:.2f}",
            f"macro field x {self.field_x[0]:.2f} to {self.field_x[1]:.2f}, column gaps x {gaps}",
        ]
