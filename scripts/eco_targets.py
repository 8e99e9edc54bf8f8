#!/usr/bin/env python3
"""The ECO's own targets on its routed DEF against the start DEF.

No start cell may move, only fill may be removed, and at most --max-added logic cells may be
added (fill, tap and decap cells are not counted).
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NOT_LOGIC = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap)_")


def components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"FAIL {path} has no COMPONENTS section")
    cells = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        match = PLACEMENT.search(rest)
        cells[name] = (master, match.groups()[1:] if match else None)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--max-added", type=int, default=400)
    args = parser.parse_args()

    start = components(args.start)
    final = components(args.final)
    if not start or not final:
        sys.exit("FAIL a DEF has no cells")

    moved = sorted(name for name in start if name in final and start[name][1] != final[name][1])
    removed = sorted(name for name in start if name not in final)
    removed_logic = [name for name in removed if not NOT_LOGIC.match(start[name][0])]
    added = sorted(name for name in final if name not in start)
    added_logic = [name for name in added if not NOT_LOGIC.match(final[name][0])]

    status = 0
    print(f"start cells {len(start)}, final cells {len(final)}")
    if moved:
        status = 1
        print(f"FAIL moved: {len(moved)} start cells, such as {moved[0]}")
    else:
        print("PASS moved: 0 start cells")
    if removed_logic:
        status = 1
        print(f"FAIL removed: {len(removed_logic)} start cells that are not fill, such as {removed_logic[0]}")
    else:
        print(f"PASS removed: {len(removed)} start cells, all of them fill")
    if len(added_logic) > args.max_added:
        status = 1
        print(f"FAIL added: {len(added_logic)} logic cells, more than {args.max_added}")
    else:
        print(f"PASS added: {len(added_logic)} logic cells of at most {args.max_added}, "
              f"and {len(added) - len(added_logic)} fill cells")
    return status


if __name__ == "__main__":
    sys.exit(main())
