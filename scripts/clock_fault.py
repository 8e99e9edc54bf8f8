#!/usr/bin/env python3
"""Plant a clock fault in a copy of a gate-level netlist, for the flat-timing check's fault run.

The flat-timing check leaves a spare flop's clock pin untimed when it sits on its cluster's tie
net (spare_N_low). This copy moves the clock pin of the first functional flop (a cell named
dfrtp or sdfrtp that is not a spare) onto such a tie net, so that the check must count one
unclocked register and fail.

Usage: clock_fault.py NETLIST COPY
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, copy = sys.argv[1:]
    text = open(source).read()

    ties = re.findall(r"\bwire\s+(spare_[0-9]+_low)\s*;", text)
    if not ties:
        sys.exit(f"clock_fault: no spare tie net (spare_N_low) declared in {source}")
    tie = ties[0]

    # An instance runs from its cell name to the ');' that ends its connections.
    cell = re.compile(r"\b(sky130_fd_sc_hd__s?dfrtp_[0-9]+)\s+(\S+)\s*\((.*?)\);", re.S)
    for match in cell.finditer(text):
        name = match.group(2)
        if re.search(r"(^|[/.])spare_[0-9]+_flop$", name.lstrip("\\")):
            continue
        pins = match.group(3)
        clock = re.search(r"\.CLK\(([^)]*)\)", pins)
        if not clock:
            sys.exit(f"clock_fault: flop {name} has no CLK connection in {source}")
        start = match.start(3) + clock.start(1)
        end = match.start(3) + clock.end(1)
        open(copy, "w").write(text[:start] + tie + text[end:])
        print(f"clock_fault: {name} ({match.group(1)}) clock {clock.group(1).strip()} -> {tie}")
        return
    sys.exit(f"clock_fault: no functional dfrtp or sdfrtp flop in {source}")


if __name__ == "__main__":
    main()
