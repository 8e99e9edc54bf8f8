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

# The SRAM LEF states no antenna gate area, so the router would never repair
# long nets into it.  Each input pin without one gets the gate area of a small
# standard cell input.  A partition abstract written from a routed layout
# states its own, which is kept.  It states that area for one layer, which the
# router's antenna check counts only from that layer up, while the sign-off's
# check counts it on every layer.  The copy states it without a layer, so that
# both judge a top-level wire on met2 or met3 alike.
LAYER_GATE_AREA = re.compile(r"^(\s*ANTENNAGATEAREA\s+[0-9.]+)\s+LAYER\s+\S+\s*;", re.M)
GATE_AREA = 0.06


def strip_pin_slew(text):
    stripped, count = PIN_SLEW_LIMIT.subn("", text)
    if count == 0:
        sys.exit("macro_views: no 0.04 ns pin slew limit found in the Liberty view")
    return stripped


def add_gate_area(text):
    pin = re.compile(r"(PIN\s+(\S+)\s*\n)(.*?)(END\s+\2\s*\n)", re.S)
    inputs = 0
    count = 0

    def mark(match):
        nonlocal inputs, count
        head, name, body, tail = match.groups()
        if not re.search(r"DIRECTION\s+INPUT\s*;", body):
            return match.group(0)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            return match.group(0)
        inputs += 1
        if "ANTENNAGATEAREA" in body:
            return match.group(0)
        count += 1
        indent = re.match(r"\s*", body).group(0)
        return f"{head}{indent}ANTENNAGATEAREA {GATE_AREA} ;\n{body}{tail}"

    marked = LAYER_GATE_AREA.sub(r"\1 ;", pin.sub(mark, text))
    if inputs == 0:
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
        print(f"{lef.name}: antenna gate area added on {count} input pins")


if __name__ == "__main__":
    main()
