#!/usr/bin/env python3
"""Total net capacitance of hand-off SPEF files against sign-off's, per level and corner."""
import argparse
import pathlib
import sys

UNITS = {'PF': 1.0, 'FF': 1e-3, 'NF': 1e3}


def total_capacitance(path):
    scale = None
    total = 0.0
    nets = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith('*C_UNIT'):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith('*D_NET'):
                if scale is None:
                    raise ValueError(f'{path}: a net before *C_UNIT')
                total += float(line.split()[2]) * scale
                nets += 1
    if not nets:
        raise ValueError(f'{path}: no *D_NET')
    return total, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--pair', nargs=3, action='append', required=True,
                        metavar=('NAME', 'HANDOFF', 'SIGNOFF'))
    parser.add_argument('--tolerance', type=float, default=1.0, help='percent')
    args = parser.parse_args()

    failed = False
    for name, handoff, signoff in args.pair:
        try:
            ours, our_nets = total_capacitance(handoff)
            theirs, their_nets = total_capacitance(signoff)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f'FAIL parasitics {name}: {error}')
            failed = True
            continue
        difference = 100.0 * (ours - theirs) / theirs
        verdict = 'PASS' if abs(difference) <= args.tolerance and our_nets == their_nets else 'FAIL'
        failed |= verdict == 'FAIL'
        print(f'{verdict} parasitics {name}: hand-off {ours:.3f} pF on {our_nets} nets, '
              f'sign-off {theirs:.3f} pF on {their_nets} nets, {difference:+.2f}%')
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
