#!/usr/bin/env python3
"""Run-time copies of the macro views that the top's flow reads."""

import argparse
import pathlib
import re
import sys

# The SRAM's only Liberty view caps address and mask slew at 0.04 ns, which no
# standard cell meets at the slow corner and which stops design repair there.
# The limit is taken out of the copy and held by the SDC instead.
PIN_SLEW_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)

# Neither the SRAM LEF nor the partition abstract states antenna gate area, so
# the router would never repair long nets into them.  Each input pin gets the
# gate area of a small standard cell input.
GATE_AREA = 0.06


def strip_pin_slew(text):
    stripped, count = PIN_SLEW_LIMIT.subn("", text)
    if count == 0:
        sys.exit("macro_views: no 0.04 ns pin slew limit found in the Liberty view")
    return stripped


def add_gate_area(text):
    pin = re.compile(r"(PIN\s+(\S+)\s*\n)(.*?)(END\s+\2\s*\n)", re.S)
    count = 0

    def mark(match):
        nonlocal count
        head, name, body, tail = match.groups()
        if not re.search(r"DIRECTION\s+INPUT\s*;", body) or "ANTENNAGATEAREA" in body:
            return match.group(0)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            return match.group(0)
        count += 1
        indent = re.match(r"\s*", body).group(0)
        return f"{head}{indent}ANTENNAGATEAREA {GATE_AREA} ;\n{body}{tail}"

    marked = pin.sub(mark, text)
    if count == 0:
        sys.exit("macro_views: no input pin found in the LEF view")
    return marked, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--lib", action="append", default=[], type=pathlib.Path,
                        help="Liberty view whose 0.04 ns pin slew limit is removed")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="LEF view whose input pins get an antenna gate area")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for lib in args.lib:
        (args.out / lib.name).write_text(strip_pin_slew(lib.read_text()))
    for lef in args.lef:
        text, count = add_gate_area(lef.read_text())
        (args.out / lef.name).write_text(text)
        print(f"{lef.name}: antenna gate area on {count} input pins")


if __name__ == "__main__":
    main()
