#!/usr/bin/env python3
"""Minimum, mean and maximum clock insertion of each clock, from flat timing's clock arrivals."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

COLUMNS = ["pin", "clock", "group", "late", "early"]


class Unreadable(Exception):
    pass


def arrivals(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open(newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise Unreadable(f"{path}: unexpected columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["clock"], row["group"], float(row["late"])))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {number}: unreadable arrival") from None
    if not rows:
        raise Unreadable(f"{path} holds no clock pin")
    return rows


def kind(group):
    if group in ("top", "memory"):
        return group
    return "partitions"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+",
                        help="MODE_CORNER folders of the flat timing, each with its clock_arrivals.tsv")
    args = parser.parse_args()

    failed = False
    print(f"{'folder':22} {'clock':9} {'sinks':12} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for folder in args.folders:
        name = Path(folder).name
        try:
            rows = arrivals(Path(folder) / "clock_arrivals.tsv")
        except (Unreadable, OSError) as error:
            print(f"FAIL insertion statistics: {error}")
            failed = True
            continue

        # Every sink of a clock, then the partitions' registers, the top's and the memory pins
        sets = {}
        for clock, group, late in rows:
            sets.setdefault((clock, "all"), []).append(late)
            sets.setdefault((clock, kind(group)), []).append(late)
        for (clock, sinks), values in sorted(sets.items()):
            print(f"{name:22} {clock:9} {sinks:12} {len(values):6d} {min(values):7.3f} "
                  f"{statistics.fmean(values):7.3f} {max(values):7.3f}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
