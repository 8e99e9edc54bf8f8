#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan plan."""

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    # odb is only found inside openroad's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
PARTITION = "stc_part"

# Partition outline and utilisation
# The core is rounded up to whole sites and rows and the die adds a margin of whole sites and
# rows, which moves the ratio by about 1%, so 2% is accepted. The outline is sized from the
# synthesised cell area at 50%, and rounding lowers that by under half a point. A band of two
# points either side still catches an outline sized for another utilisation.
ASPECT = 2.0
ASPECT_TOLERANCE = 0.02
UTILISATION_BAND = (0.48, 0.52)
NORTH_CLOCK_OFFSET_UM = 10.0

# Top floorplan
# Below the partitions there is room only for the pin drops and a few rows of input buffers.
CHANNEL_MAX_UM = 40.0
SOUTH_DROP_MAX_UM = 30.0
KEEPOUT_UM = 60.0
SOUTH_CLOCK_OFFSET_UM = 20.0

PIN_EDGE_UM = 1.0

EXPECTED = {
    "stc_part": {"layers": ("met1", "met4"), "chains": {"core_clk": [0, 1]}},
    "stc_top": {"layers": ("met1", "met5"), "chains": {"core_clk": [8, 9, 11], "hclk": [10]}},
}

PASSING = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$")
PLAIN_FLOP = re.compile(r"__e?df\w*_\d+$")

failures = []


def report(rule, ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {rule}: {text}")
    if not ok:
        failures.append(rule)


def microns(value, block):
    return value / block.getDbUnitsPerMicron()


# Flow settings

def flow_settings(root, level, results):
    config = os.path.join(root, "flow", level, "config.mk")
    flow_home = os.environ.get("FLOW_HOME", "")
    if not os.path.isfile(config) or not flow_home:
        raise RuntimeError(f"cannot read {config} with FLOW_HOME '{flow_home}'")
    names = "PLATFORM MIN_ROUTING_LAYER MAX_ROUTING_LAYER TECH_LEF SC_LEF ADDITIONAL_LEFS SCAN_CHAINS"
    printer = (
        "include $(DESIGN_CONFIG)\n"
        "PLATFORM_DIR ?= $(FLOW_HOME)/platforms/$(PLATFORM)\n"
        "include $(PLATFORM_DIR)/config.mk\n"
        "$(foreach name,$(NAMES),$(info $(name)=$($(name))))\n"
        "all: ; @:\n"
    )
    result = subprocess.run(
        ["make", "-s", "-f", "-", f"DESIGN_CONFIG={config}", f"PROJECT_DIR={root}",
         f"RESULTS_DIR={results}", f"NAMES={names}"],
        input=printer, capture_output=True, text=True, cwd=root)
    if result.returncode:
        raise RuntimeError(f"make could not read {config}: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("=")
        settings[name] = value.strip()
    missing = [name for name in names.split() if name not in settings]
    if missing:
        raise RuntimeError(f"no value printed for {' '.join(missing)}")
    return settings


def scan_chain_setting(text):
    chains = {}
    for clock, numbers in re.findall(r"(\S+)\s*\{([^}]*)\}", text):
        chains[clock] = [int(number) for number in numbers.split()]
    return chains


# Design database

def load(settings, def_path):
    lefs = [settings["TECH_LEF"], settings["SC_LEF"]] + settings["ADDITIONAL_LEFS"].split()
    for path in lefs + [def_path]:
        if not os.path.isfile(path):
            raise RuntimeError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    if odb.read_def(db.getTech(), def_path) is None or db.getChip() is None:
        raise RuntimeError(f"cannot read {def_path}")
    block = db.getChip().getBlock()
    if block is None or not block.getInsts():
        raise RuntimeError(f"{def_path} holds no placed design")
    return db, block


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def passing_cell(inst):
    return PASSING.search(inst.getMaster().getName()) is not None


def single_pins(inst, output):
    pins = [iterm for iterm in inst.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")
            and (iterm.isOutputSignal() if output else iterm.isInputSignal())]
    return pins[0] if len(pins) == 1 else None


def source_port(net, limit=64):
    """Name of the input port above a net, through buffers, inverters and clock gates."""
    for _ in range(limit):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.findITerm("GCLK") is not None and inst.findITerm("CLK") is not None:
            net = inst.findITerm("CLK").getNet()
        elif passing_cell(inst):
            pin = single_pins(inst, output=False)
            net = pin.getNet() if pin else None
        else:
            return None
    return None


def loads(net):
    """Input pins and output ports below a net, through buffers and inverters."""
    pins, ports, seen, nets = [], [], set(), [net]
    while nets:
        net = nets.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        ports.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if passing_cell(inst):
                output = single_pins(inst, output=True)
                if output is not None:
                    nets.append(output.getNet())
            else:
                pins.append(iterm)
    return pins, ports


def pin_box(bterm):
    boxes = [bpin.getBBox() for bpin in bterm.getBPins()]
    if not boxes:
        return None
    return (min(box.xMin() for box in boxes), min(box.yMin() for box in boxes),
            max(box.xMax() for box in boxes), max(box.yMax() for box in boxes))


def pin_edge(block, bterm):
    box = pin_box(bterm)
    if box is None:
        return None
    die = block.getDieArea()
    distances = {
        "west": box[0] - die.xMin(),
        "south": box[1] - die.yMin(),
        "east": die.xMax() - box[2],
        "north": die.yMax() - box[3],
    }
    edge = min(distances, key=distances.get)
    return edge if microns(distances[edge], block) <= PIN_EDGE_UM else None


def pin_x(block, bterm):
    box = pin_box(bterm)
    return microns((box[0] + box[2]) / 2, block)


def signal_ports(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_edges(block, rule, ports, edge):
    wrong = [bterm.getName() for bterm in ports if pin_edge(block, bterm) != edge]
    text = f"{len(ports)} pins, {len(ports) - len(wrong)} on the {edge} edge"
    if wrong:
        text += f", off it: {' '.join(sorted(wrong)[:6])}" + (" ..." if len(wrong) > 6 else "")
    report(rule, bool(ports) and not wrong, text)


def check_layers(block, settings, level):
    low, high = EXPECTED[level]["layers"]
    tech = block.getDataBase().getTech()
    top = tech.findLayer(high).getRoutingLevel()

    def too_high(layer):
        return layer is not None and layer.getRoutingLevel() > top

    pins_above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if too_high(box.getTechLayer()):
                    pins_above.add(bterm.getName())
    wires_above = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if sbox.isVia():
                    via = sbox.getTechVia() or sbox.getBlockVia()
                    layer = via.getTopLayer() if via else None
                else:
                    layer = sbox.getTechLayer()
                if too_high(layer):
                    wires_above.add(net.getName())
    settings_ok = settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high
    text = (f"MIN_ROUTING_LAYER {settings['MIN_ROUTING_LAYER']}, MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}"
            f" (planned {low} to {high}), {len(pins_above)} pins and {len(wires_above)} supply nets above {high}")
    if pins_above or wires_above:
        text += f": {' '.join(sorted(pins_above | wires_above)[:6])}"
    report("routing layers", settings_ok and not pins_above and not wires_above, text)


# Scan chains

def check_chains(block, settings, level):
    expected = EXPECTED[level]["chains"]
    configured = scan_chain_setting(settings["SCAN_CHAINS"])
    report("scan settings", configured == expected,
           f"SCAN_CHAINS '{settings['SCAN_CHAINS']}', planned "
           + " ".join(f"{clock} {{{' '.join(map(str, chains))}}}" for clock, chains in expected.items()))

    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    plain_flops = [inst for inst in block.getInsts()
                   if PLAIN_FLOP.search(inst.getMaster().getName()) and inst.findITerm("SCD") is None]
    # Spare flops stay off the chains by design (scripts/check_spares.py checks their ties)
    spare_flops = [inst for inst in plain_flops if inst.getName().startswith("spare_")]
    plain_flops = [inst for inst in plain_flops if not inst.getName().startswith("spare_")]
    partitions = partitions_by_module(block) if level == "stc_top" else []
    clock_of = {chain: clock for clock, chains in expected.items() for chain in chains}
    chains = sorted(clock_of)
    if level == "stc_top":
        chains = list(range(8)) + chains

    on_chain = {}
    problems = []
    lengths = []
    for chain in chains:
        start = block.findBTerm(f"scan_in[{chain}]")
        if start is None:
            problems.append(f"no port scan_in[{chain}]")
            continue
        net = start.getNet()
        flops, through, end = [], [], None
        for _ in range(len(scan_flops) + 16):
            pins, ports = loads(net)
            steps = [pin for pin in pins if pin.getMTerm().getName() == "SCD"
                     or (pin.getInst().getMaster().getName() == PARTITION
                         and pin.getMTerm().getName().startswith("scan_in"))]
            steps += [port for port in ports if port.getName().startswith("scan_out")]
            if len(steps) != 1:
                problems.append(f"chain {chain} branches or breaks after {len(flops)} flops")
                break
            step = steps[0]
            if isinstance(step, odb.dbBTerm):
                end = step.getName()
                break
            inst = step.getInst()
            if inst.getMaster().getName() == PARTITION:
                index = bit_index(step.getMTerm().getName())
                through.append((inst, index))
                net = inst.findITerm(f"scan_out[{index}]").getNet()
                continue
            if inst.getId() in on_chain:
                problems.append(f"chain {chain} meets {inst.getName()} of chain {on_chain[inst.getId()]}")
                break
            on_chain[inst.getId()] = chain
            flops.append(inst)
            net = inst.findITerm("Q").getNet()
        if end is None:
            continue
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")

        if chain in clock_of:
            clocks = {source_port(flop.findITerm("CLK").getNet()) for flop in flops}
            if clocks != {clock_of[chain]}:
                problems.append(f"chain {chain} clocked by {' '.join(sorted(map(str, clocks)))}")
            if through:
                problems.append(f"chain {chain} passes through a partition")
            lengths.append(f"{chain}: {len(flops)} on {clock_of[chain]}")
        else:
            module, index = divmod(chain, 2)
            own = module < len(partitions) and [(inst.getId(), j) for inst, j in through] == [
                (partitions[module].getId(), index)]
            if flops or not own:
                problems.append(f"chain {chain} is not chain {index} of partition {module} alone")
            lengths.append(f"{chain}: through P{module}")

    off_chain = [inst.getName() for inst in scan_flops if inst.getId() not in on_chain]
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0].getName()}")
    unshifted = [inst.getName() for inst in scan_flops if source_port(inst.findITerm("SCE").getNet()) != "scan_en"]
    if unshifted:
        problems.append(f"{len(unshifted)} scan flops with SCE not from scan_en, such as {unshifted[0]}")
    text = f"{len(chains)} chains ({', '.join(lengths)}), {len(scan_flops)} scan flops"
    if spare_flops:
        text += f", {len(spare_flops)} spare flops off the chains"
    if problems:
        text += "; " + "; ".join(problems)
    report("scan chains", not problems, text)


# Partition

def check_partition(block, synth_path):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_w, die_h = microns(die.dx(), block), microns(die.dy(), block)
    core_w, core_h = microns(core.dx(), block), microns(core.dy(), block)
    low, high = ASPECT * (1 - ASPECT_TOLERANCE), ASPECT * (1 + ASPECT_TOLERANCE)
    report("outline", low <= die_h / die_w <= high and low <= core_h / core_w <= high,
           f"die {die_w:.2f} x {die_h:.2f} um (1:{die_h / die_w:.3f}), core {core_w:.2f} x {core_h:.2f} um"
           f" (1:{core_h / core_w:.3f}), accepted 1:{low:.2f} to 1:{high:.2f}")

    # Utilisation at floorplan is the synthesised netlist over the core, as the outline was sized.
    db = block.getDataBase()
    if not os.path.isfile(synth_path):
        raise RuntimeError(f"cannot read {synth_path}")
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    synth_area, unknown = 0.0, set()
    with open(synth_path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
                continue
            master = db.findMaster(match.group(1))
            if master is None:
                unknown.add(match.group(1))
                continue
            synth_area += microns(master.getWidth(), block) * microns(master.getHeight(), block)
    if unknown or synth_area == 0.0:
        raise RuntimeError(f"{synth_path}: no LEF view for {' '.join(sorted(unknown)) or 'any cell'}")
    placed_area = sum(microns(inst.getMaster().getWidth(), block) * microns(inst.getMaster().getHeight(), block)
                      for inst in block.getInsts() if inst.getMaster().getType() == "CORE")
    core_area = core_w * core_h
    start = synth_area / core_area
    report("utilisation", UTILISATION_BAND[0] <= start <= UTILISATION_BAND[1],
           f"{100 * start:.1f}% at floorplan ({synth_area:.0f} of {core_area:.0f} um2), accepted"
           f" {100 * UTILISATION_BAND[0]:.0f}% to {100 * UTILISATION_BAND[1]:.0f}%;"
           f" {100 * placed_area / core_area:.1f}% as placed")

    # Pins
    ports = signal_ports(block)
    cells = sorted((bterm for bterm in ports if bterm.getName().startswith("cell_in")),
                   key=lambda bterm: bit_index(bterm.getName()))
    check_edges(block, "cell_in pins", cells, "south")
    positions = [pin_x(block, bterm) for bterm in cells]
    ordered = all(left < right for left, right in zip(positions, positions[1:]))
    report("cell_in order", bool(cells) and ordered,
           f"bits 0 to {len(cells) - 1} {'rise' if ordered else 'do not rise'} from west to east")
    check_edges(block, "north pins", [bterm for bterm in ports if not bterm.getName().startswith("cell_in")],
                "north")
    clock = block.findBTerm("core_clk")
    middle = microns((die.xMin() + die.xMax()) / 2, block)
    offset = abs(pin_x(block, clock) - middle) if clock and pin_box(clock) else float("inf")
    report("core_clk pin", pin_edge(block, clock) == "north" and offset <= NORTH_CLOCK_OFFSET_UM,
           f"on the {pin_edge(block, clock) if clock else 'no'} edge, {offset:.2f} um from its middle"
           f" (at most {NORTH_CLOCK_OFFSET_UM:.0f})")


# Top

def partitions_by_module(block):
    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != PARTITION:
            continue
        iterm = inst.findITerm("cell_in[0]")
        port = source_port(iterm.getNet()) if iterm else None
        match = re.match(r"mod(\d+)_cells", port or "")
        if not match:
            raise RuntimeError(f"partition {inst.getName()} takes cell_in from {port}")
        partitions[int(match.group(1))] = inst
    if sorted(partitions) != list(range(len(partitions))):
        raise RuntimeError(f"partitions serve modules {sorted(partitions)}")
    return [partitions[module] for module in sorted(partitions)]


def gap(first, second):
    """Clear distance between two boxes in DBU, 0 where they touch or overlap."""
    dx = max(second.xMin() - first.xMax(), first.xMin() - second.xMax(), 0)
    dy = max(second.yMin() - first.yMax(), first.yMin() - second.yMax(), 0)
    return (dx * dx + dy * dy) ** 0.5


def check_top(block):
    die = block.getDieArea()
    core = block.getCoreArea()

    # Partitions
    partitions = partitions_by_module(block)
    boxes = [inst.getBBox() for inst in partitions]
    orients = {inst.getOrient() for inst in partitions}
    bottoms = {box.yMin() for box in boxes}
    drop = microns(min(bottoms) - die.yMin(), block)
    channels = [microns(right.xMin() - left.xMax(), block) for left, right in zip(boxes, boxes[1:])]
    ok = (len(partitions) == 4 and orients == {"R0"} and len(bottoms) == 1 and drop <= SOUTH_DROP_MAX_UM
          and all(0 <= channel <= CHANNEL_MAX_UM + 1e-3 for channel in channels))
    report("partitions", ok,
           f"{len(partitions)} in module order from the west, {' '.join(sorted(orients))},"
           f" {'one row' if len(bottoms) == 1 else 'not in one row'} {drop:.2f} um above the south edge"
           f" (at most {SOUTH_DROP_MAX_UM:.0f}), channels {' '.join(f'{c:.2f}' for c in channels)} um"
           f" (at most {CHANNEL_MAX_UM:.0f})")

    # SRAM rows
    # The table takes LANES / 4 macros, and LANES follows from the width of a module input.
    lanes = sum(1 for bterm in block.getBTerms() if bterm.getName().startswith("mod0_cells")) // 7
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == SRAM]
    rows = {}
    for inst in srams:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    levels = sorted(rows)
    per_row = lanes // 8
    shape_ok = (lanes in (16, 24) and len(srams) == 2 * per_row and len(levels) == 2
                and all(len(rows[level]) == per_row for level in levels))
    report("sram rows", shape_ok,
           f"{len(srams)} macros in rows of {' and '.join(str(len(rows[level])) for level in levels)}"
           f" at y {' and '.join(f'{microns(level, block):.2f}' for level in levels)} um,"
           f" planned two rows of {per_row} for LANES = {lanes}")

    # dout1 must face the channel between the two rows.
    master = block.getDataBase().findMaster(SRAM)
    lef_y = [box.yMin() + box.yMax() for mterm in master.getMTerms() if mterm.getName().startswith("dout1")
             for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    lef_edge = "north" if lef_y and sum(lef_y) / len(lef_y) / 2 > master.getHeight() / 2 else "south"
    wrong = []
    if shape_ok:
        for level, facing in zip(levels, ("north", "south")):
            for inst in rows[level]:
                box = inst.getBBox()
                pins = [iterm.getBBox() for iterm in inst.getITerms()
                        if iterm.getMTerm().getName().startswith("dout1")]
                y = sum((pin.yMin() + pin.yMax()) / 2 for pin in pins) / max(len(pins), 1)
                edge = "north" if box.yMax() - y < y - box.yMin() else "south"
                if not pins or edge != facing:
                    wrong.append(f"{inst.getName()} ({inst.getOrient()}) faces {edge}")
    orientations = " ".join(inst.getOrient() for level in levels for inst in sorted(
        rows[level], key=lambda inst: inst.getBBox().xMin()))
    report("sram orientation", shape_ok and not wrong,
           f"dout1 on the {lef_edge} edge in the LEF, placed {orientations}"
           + (f"; {'; '.join(wrong)}" if wrong else ", every dout1 faces the channel between the rows"))

    # Keep-outs
    macros = srams + partitions
    closest = []
    for inst in srams:
        box = inst.getBBox()
        edge = min(box.xMin() - core.xMin(), box.yMin() - core.yMin(),
                   core.xMax() - box.xMax(), core.yMax() - box.yMax())
        others = [gap(box, other.getBBox()) for other in macros if other is not inst]
        closest.append((microns(min([edge] + others), block), inst.getName()))
    spacing, name = min(closest) if closest else (0.0, "none")
    report("keep-outs", bool(srams) and spacing >= KEEPOUT_UM - 1e-3,
           f"closest {spacing:.2f} um ({name}) to another macro or the core edge, at least {KEEPOUT_UM:.0f}")

    # Pins by edge
    ports = signal_ports(block)
    groups = {
        "south": lambda name: name.startswith("mod") or name == "core_clk",
        "north": lambda name: name.startswith("slot_") or name.startswith("fast_cmd"),
        "east": lambda name: name.startswith("h"),
        "west": lambda name: name in ("core_rst_n", "scan_en", "test_mode") or name.startswith("scan_"),
    }
    for edge, member in groups.items():
        check_edges(block, f"{edge} pins", [bterm for bterm in ports if member(bterm.getName())], edge)
    stray = [bterm.getName() for bterm in ports if not any(member(bterm.getName()) for member in groups.values())]
    report("planned pins", not stray, f"{len(ports)} signal ports, {len(stray)} with no planned edge"
           + (f": {' '.join(stray[:6])}" if stray else ""))

    spans = []
    for module in range(4):
        xs = [pin_x(block, bterm) for bterm in ports
              if bterm.getName().startswith(f"mod{module}_") and pin_box(bterm)]
        spans.append((min(xs), max(xs)) if xs else None)
    ordered = all(spans) and all(left[1] < right[0] for left, right in zip(spans, spans[1:]))
    report("module order", ordered, "mod0 to mod3 from west to east: "
           + ", ".join(f"{span[0]:.1f} to {span[1]:.1f}" if span else "none" for span in spans))

    clock = block.findBTerm("core_clk")
    middle = microns((die.xMin() + die.xMax()) / 2, block)
    x = pin_x(block, clock) if clock and pin_box(clock) else float("inf")
    channel = (microns(boxes[1].xMax(), block), microns(boxes[2].xMin(), block)) if len(boxes) == 4 else (0, 0)
    report("core_clk pin", pin_edge(block, clock) == "south" and abs(x - middle) <= SOUTH_CLOCK_OFFSET_UM
           and channel[0] <= x <= channel[1],
           f"at x {x:.2f} um on the {pin_edge(block, clock) if clock else 'no'} edge, {abs(x - middle):.2f} um from"
           f" its middle (at most {SOUTH_CLOCK_OFFSET_UM:.0f}), P1 to P2 channel {channel[0]:.2f} to {channel[1]:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(EXPECTED))
    parser.add_argument("--def", dest="def_path", help="placed DEF (default build/LEVEL/3_place.def)")
    parser.add_argument("--synth", help="synthesised netlist of the partition (default build/stc_part/synth.v)")
    parser.add_argument("--root", default=".", help="project root")
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    def_path = args.def_path or os.path.join(root, "build", args.level, "3_place.def")

    try:
        # The flow's settings name the views under the level's results, the DEF's folder
        settings = flow_settings(root, args.level, os.path.dirname(os.path.abspath(def_path)))
        db, block = load(settings, def_path)
        print(f"{args.level}: {def_path}")
        if args.level == "stc_part":
            check_partition(block, args.synth or os.path.join(root, "build", args.level, "synth.v"))
        else:
            check_top(block)
        check_layers(block, settings, args.level)
        check_chains(block, settings, args.level)
    except Exception as error:
        report("read", False, str(error))

    print(f"{args.level}: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ", floorplan as planned"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
