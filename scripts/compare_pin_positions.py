#!/usr/bin/env python3
"""Compare the partition's pin positions in a pin plan with those of a reference plan."""

import argparse
import sys

FIELDS = ("pin", "direction", "side", "layer", "x_um", "y_um")


def read_plan(path):
    try:
        lines = [line.rstrip("\n") for line in open(path) if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"FAIL pin positions: {error}")
    if not lines:
        sys.exit(f"FAIL pin positions: {path} has no header")
    header = lines[0].split("\t")
    missing = [field for field in FIELDS if field not in header]
    if missing:
        sys.exit(f"FAIL pin positions: {path} lacks the columns {', '.join(missing)}")
    columns = [header.index(field) for field in FIELDS]
    pins = {}
    for number, line in enumerate(lines[1:], start=2):
        cells = line.split("\t")
        if len(cells) != len(header):
            sys.exit(f"FAIL pin positions: {path} line {number} has {len(cells)} fields, not {len(header)}")
        row = tuple(cells[column] for column in columns)
        if row[0] in pins:
            sys.exit(f"FAIL pin positions: {path} lists {row[0]} twice")
        pins[row[0]] = row[1:]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    reference = read_plan(args.reference)
    plan = read_plan(args.plan)
    problems = []
    for pin in sorted(set(reference) | set(plan)):
        if pin not in plan:
            problems.append(f"{pin} is missing")
        elif pin not in reference:
            problems.append(f"{pin} is new")
        elif reference[pin] != plan[pin]:
            problems.append(f"{pin} is {' '.join(plan[pin])}, was {' '.join(reference[pin])}")
    if problems:
        print(f"FAIL pin positions: {len(problems)} of {len(reference)} pins differ from {args.reference}")
        for problem in problems[:20]:
            print(f"  {problem}")
        return 1
    print(f"PASS pin positions: {len(plan)} pins with the direction, side, layer and position of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
