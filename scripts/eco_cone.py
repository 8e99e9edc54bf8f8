#!/usr/bin/env python3
"""Copy the fan-in cones of new registers from a synthesised netlist into an ECO patch.

The patch is written as Tcl for an ECO script with flow/eco/patch_procs.tcl: one eco_cell line per cell and one
eco_source line per net that the cone takes from the routed design. A cone ends at a register,
a macro or a port, which keep their names between the two netlists. The new registers' clock,
reset and set pins join the net that a register of the routed design has on the same pin.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(sky130_\w+|stc_part|sky130_sram_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df|dl|sdl)")
CONTROL_PINS = ("CLK", "GATE", "RESET_B", "SET_B")


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        cells[clean(name)] = (master, {pin: clean(net) for pin, net in CONNECTION.findall(body)})
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="regular expression of the new registers")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outputs = lef_outputs(args.lef)
    cells = read_netlist(args.netlist)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                drivers[net] = (name, pin)

    pattern = re.compile(args.registers)
    targets = sorted(name for name, (master, _) in cells.items()
                     if pattern.search(name) and SEQUENTIAL.match(master))
    if not targets:
        sys.exit(f"FAIL no register matches {args.registers}")

    # Walk back from the new registers' data pins to the cone's ends
    cone = set(targets)
    sources = {}
    pending = []
    for name in targets:
        master, pins = cells[name]
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                continue
            if pin in CONTROL_PINS:
                continue
            pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            sys.exit(f"FAIL constant {net} in the cone; ties are cells in this netlist")
        driver = drivers.get(net)
        if driver is None:
            sources[net] = ("port", net)
            continue
        name, pin = driver
        master, pins = cells[name]
        if name in cone:
            continue
        if SEQUENTIAL.match(master) or not master.startswith("sky130_fd_sc_hd__"):
            sources[net] = ("instance", name, pin)
            continue
        cone.add(name)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs.get(master, ()):
                pending.append(input_net)

    # Control pins of the new registers: the net of a kept register on the same pin
    kept_by_net = defaultdict(list)
    for name, (master, pins) in cells.items():
        if name in cone or not SEQUENTIAL.match(master):
            continue
        for pin in CONTROL_PINS:
            if pin in pins:
                kept_by_net[(pins[pin], pin)].append(name)
    controls = {}
    for name in targets:
        master, pins = cells[name]
        for pin in CONTROL_PINS:
            if pin in pins and pins[pin] not in sources:
                siblings = kept_by_net.get((pins[pin], pin), [])
                if not siblings:
                    sys.exit(f"FAIL no kept register shares {name} pin {pin}")
                # the kept register nearest in the hierarchy, which is likely near in the layout
                sibling = max(sorted(siblings), key=lambda other: len(os.path.commonprefix([name, other])))
                controls[pins[pin]] = ("sibling", sibling, pin)

    # Net names: routed nets by their source, new ones numbered
    names = {}
    for number, net in enumerate(sorted(sources) + sorted(controls)):
        names[net] = f"{args.prefix}_in{number}"
    internal = 0
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/eco_cone.py from {args.netlist}: the cones of /{args.registers}/\n")
        for net in sorted(sources):
            kind = sources[net]
            if kind[0] == "port":
                out.write(f"eco_source {names[net]} port {{{kind[1]}}}\n")
            else:
                out.write(f"eco_source {names[net]} pin {{{kind[1]}}} {kind[2]}\n")
        for net in sorted(controls):
            kind = controls[net]
            out.write(f"eco_source {names[net]} sink {{{kind[1]}}} {kind[2]}\n")
        cell_number = 0
        for name in sorted(cone):
            master, pins = cells[name]
            connections = []
            for pin in sorted(pins):
                net = pins[pin]
                if net not in names:
                    names[net] = f"{args.prefix}_n{internal}"
                    internal += 1
                connections.append(f"{pin} {names[net]}")
            if name in targets:
                instance = name
            else:
                instance = f"{args.prefix}_c{cell_number}"
                cell_number += 1
            out.write(f"eco_cell {master} {{{instance}}} {{{' '.join(connections)}}}\n")
    print(f"cone: {len(targets)} registers, {len(cone) - len(targets)} gates, "
          f"{len(sources)} routed sources, {len(controls)} control nets")


if __name__ == "__main__":
    main()
