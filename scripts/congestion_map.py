#!/usr/bin/env python3
"""Picture of the global router's congestion report: tracks over capacity per gcell, with the macros."""

import argparse
import re
import struct
import sys
import zlib

PIXELS_PER_GCELL = 2
FULL_RED_TRACKS = 6
OUTLINE = (0, 0, 160)


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = tuple(map(float, size.groups()))
    return sizes


def read_def(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not die:
        sys.exit("congestion_map: no DIEAREA in the DEF")
    width, height = int(die.group(3)) / units, int(die.group(4)) / units
    boxes = []
    pattern = r"^\s*- \S+ (\S+) .*?\+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)"
    for master, x, y, orientation in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        boxes.append((x, y, x + w, y + h))
    return width, height, boxes


def read_congestion(path, gcell, columns, rows):
    over = [[0] * columns for _ in range(rows)]
    text = open(path).read()
    found = 0
    for tracks, x1, y1, x2, y2 in re.findall(
            r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        found += 1
        column = int((float(x1) + float(x2)) / 2 / gcell)
        row = int((float(y1) + float(y2)) / 2 / gcell)
        if 0 <= column < columns and 0 <= row < rows:
            over[row][column] += int(tracks)
    if found == 0 and "violation type" in text:
        sys.exit("congestion_map: the report has violations but none could be read")
    return over


def png(pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros to outline")
    parser.add_argument("--gcell", type=float, default=6.9, help="gcell size in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, boxes = read_def(args.def_file, macro_sizes(args.lef))
    columns, rows = int(width / args.gcell) + 1, int(height / args.gcell) + 1
    over = read_congestion(args.report, args.gcell, columns, rows)

    scale = PIXELS_PER_GCELL
    pixels = [[(255, 255, 255)] * (columns * scale) for _ in range(rows * scale)]
    for row in range(rows):
        for column in range(columns):
            tracks = over[row][column]
            if tracks <= 0:
                continue
            share = min(tracks / FULL_RED_TRACKS, 1.0)
            colour = (255, int(220 * (1 - share)), 0)
            for dy in range(scale):
                for dx in range(scale):
                    pixels[len(pixels) - 1 - (row * scale + dy)][column * scale + dx] = colour

    def at(x, y):
        return int(x / args.gcell * scale), len(pixels) - 1 - int(y / args.gcell * scale)

    for x1, y1, x2, y2 in boxes:
        left, bottom = at(x1, y1)
        right, top = at(x2, y2)
        for x in range(max(left, 0), min(right, len(pixels[0]) - 1) + 1):
            for y in (bottom, top):
                if 0 <= y < len(pixels):
                    pixels[y][x] = OUTLINE
        for y in range(max(top, 0), min(bottom, len(pixels) - 1) + 1):
            for x in (left, right):
                if 0 <= x < len(pixels[0]):
                    pixels[y][x] = OUTLINE

    with open(args.out, "wb") as out:
        out.write(png(pixels))
    total = sum(map(sum, over))
    print(f"congestion_map: {total} tracks over capacity in {sum(v > 0 for r in over for v in r)} gcells, "
          f"{len(boxes)} macros, {args.out}")


if __name__ == "__main__":
    main()
