#!/usr/bin/env python3
"""Placed cells of the routed levels, without tap and filler cells."""

import argparse
import re
import sys
from collections import Counter

TAP = re.compile(r"sky130_fd_sc_hd__tapvpwrvgnd_\d+$")
FILLER = re.compile(r"sky130_fd_sc_hd__(fill|decap)_\d+$")
KIT_CELL = re.compile(r"sky130_fd_sc_hd__")


def components(path):
    masters = Counter()
    inside = False
    declared = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-":
                masters[words[2]] += 1
    if declared is None or sum(masters.values()) != declared:
        sys.exit(f"{path}: read {sum(masters.values())} components, the DEF declares {declared}")
    return masters


def classify(masters):
    counts = Counter()
    for master, number in masters.items():
        if TAP.match(master):
            counts["tap"] += number
        elif FILLER.match(master):
            counts["filler"] += number
        elif KIT_CELL.match(master):
            counts["placed"] += number
        else:
            counts["block " + master] += number
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="routed DEF of the partition")
    parser.add_argument("--top", required=True, help="routed DEF of the top")
    parser.add_argument("--part-master", default="stc_part")
    arguments = parser.parse_args()

    part = classify(components(arguments.part))
    top = classify(components(arguments.top))
    copies = top.get("block " + arguments.part_master, 0)
    if copies == 0:
        sys.exit(f"{arguments.top} holds no {arguments.part_master}")

    print(f"{'level':10} {'placed':>8} {'tap':>8} {'filler':>8}  blocks")
    for name, counts in (("stc_part", part), ("stc_top", top)):
        blocks = ", ".join(f"{key[6:]} x {value}" for key, value in sorted(counts.items())
                           if key.startswith("block "))
        print(f"{name:10} {counts['placed']:8d} {counts['tap']:8d} {counts['filler']:8d}  {blocks or '-'}")
    total = top["placed"] + copies * part["placed"]
    print(f"core: {total} placed cells ({top['placed']} in the top and {copies} x {part['placed']} "
          f"in the partitions), without tap and filler cells")


if __name__ == "__main__":
    main()
