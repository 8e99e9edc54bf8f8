#!/usr/bin/env python3
"""Clock insertion and skew of the assembled core from the flat timing's clock arrivals."""

import argparse
import csv
import statistics
import sys
from pathlib import Path

# The specification's limits, in ns
MAX_INSERTION = 6.0
MAX_SKEW = 0.7

MODES = ("func", "scan")
CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
SKEW_CLOCK = "core_clk"


class Unreadable(Exception):
    pass


def arrivals(path):
    """Rows of one mode and corner: pin, clock, group and late arrival."""
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    with path.open(newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if reader.fieldnames != ["pin", "clock", "group", "late", "early"]:
            raise Unreadable(f"{path}: unexpected columns {reader.fieldnames}")
        rows = []
        for number, row in enumerate(reader, 2):
            try:
                rows.append((row["pin"], row["clock"], row["group"], float(row["late"])))
            except (TypeError, ValueError):
                raise Unreadable(f"{path} line {number}: unreadable arrival") from None
    if not rows:
        raise Unreadable(f"{path} holds no clock pin")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", nargs="?", default="build/flat_timing",
                        help="the flat timing's folder, with one MODE_CORNER folder each")
    args = parser.parse_args()

    failed = False
    print(f"{'mode':6} {'corner':14} {'clock':9} {'group':18} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7}")
    for mode in MODES:
        for corner in CORNERS:
            try:
                rows = arrivals(Path(args.folder) / f"{mode}_{corner}" / "clock_arrivals.tsv")
            except (Unreadable, OSError) as error:
                print(f"FAIL clock insertion: {error}")
                failed = True
                continue

            # Spread of each group, so that a skew can be placed
            groups = {}
            for pin, clock, group, late in rows:
                groups.setdefault((clock, group), []).append(late)
            for (clock, group), values in sorted(groups.items()):
                print(f"{mode:6} {corner:14} {clock:9} {group:18} {len(values):6d} {min(values):7.3f} "
                      f"{statistics.fmean(values):7.3f} {max(values):7.3f}")

            # Insertion at every flop and memory clock pin, of either clock
            worst = max(rows, key=lambda row: row[3])
            verdict = "PASS" if worst[3] <= MAX_INSERTION else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} clock insertion {mode} {corner}: {worst[3]:.3f} ns at {worst[0]} "
                  f"({worst[1]}), limit {MAX_INSERTION}")

            # Skew across the partitions' registers, the top's registers and the memory pins
            core = [row for row in rows if row[1] == SKEW_CLOCK]
            present = {row[2] for row in core}
            if not {"memory", "top"} < present:
                print(f"FAIL clock skew {mode} {corner}: {SKEW_CLOCK} reaches only {sorted(present)}")
                failed = True
                continue
            early = min(core, key=lambda row: row[3])
            late = max(core, key=lambda row: row[3])
            skew = late[3] - early[3]
            verdict = "PASS" if skew <= MAX_SKEW else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} clock skew {mode} {corner}: {skew:.3f} ns on {SKEW_CLOCK}, from {early[0]} "
                  f"at {early[3]:.3f} to {late[0]} at {late[3]:.3f}, limit {MAX_SKEW}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
