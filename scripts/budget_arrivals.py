#!/usr/bin/env python3
"""Worst and earliest arrivals at the partition's ports, from make partition-budgets' reports."""
import argparse
import pathlib
import re
import sys

ROW = re.compile(r'^(g_part\[\d\]\.u_part)\s+(\S+)\s+(inp|out)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s')


def read_report(path):
    rows = []
    for line in path.read_text().splitlines():
        match = ROW.match(line)
        if match:
            copy, group, direction, _, budget_max, budget_min, late, early = match.groups()
            rows.append((copy, group, direction, float(budget_max), float(budget_min), late, early))
    if not rows:
        sys.exit(f'FAIL budget arrivals: no port rows in {path}')
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('flat', type=pathlib.Path, help='folder of the flat timing runs')
    args = parser.parse_args()

    late = {}
    early = {}
    for report in sorted(args.flat.glob('*_*/partition_budgets.rpt')):
        run = report.parent.name
        for copy, group, direction, budget_max, budget_min, late_margin, early_margin in read_report(report):
            if late_margin != '-' and run.endswith('ss_100C_1v60'):
                value = budget_max - float(late_margin)
                if group not in late or value > late[group][0]:
                    late[group] = (value, copy, run)
            if early_margin != '-' and run.endswith('ff_n40C_1v95'):
                value = budget_min + float(early_margin)
                if group not in early or value < early[group][0]:
                    early[group] = (value, copy, run)
    if not late or not early:
        sys.exit(f'FAIL budget arrivals: no ss or ff reports under {args.flat}')

    print(f'{"group":<11} {"latest (ns)":>11}  {"at":<28} {"earliest (ns)":>13}  at')
    for group in sorted(set(late) | set(early)):
        latest = late.get(group)
        first = early.get(group)
        text_late = f'{latest[0]:11.3f}  {latest[1] + " " + latest[2]:<28}' if latest else f'{"-":>11}  {"":<28}'
        text_early = f'{first[0]:13.3f}  {first[1]} {first[2]}' if first else f'{"-":>13}'
        print(f'{group:<11} {text_late} {text_early}')


if __name__ == '__main__':
    main()
