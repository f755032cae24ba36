#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_map.py
# Map of cell density, overflow and spare groups
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

BIN_UM = 2.0
SCALE = 4.0
MACRO_PREFIX = "fakeram"


def read_def(path, spare_prefix):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / dbu for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    body = re.search(r"^COMPONENTS\b.*?;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("%s has no COMPONENTS section" % path)
    cells = []
    macros = []
    spares = []
    for name, master, x, y in re.findall(
            r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body.group(1), re.M):
        point = (int(x) / dbu, int(y) / dbu)
        if master.startswith(MACRO_PREFIX):
            macros.append((name, master, point))
        elif spare_prefix and name.startswith(spare_prefix):
            spares.append(point)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(point)
    return die, cells, macros, spares


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_overflow(path):
    boxes = []
    with open(path) as handle:
        for text in handle:
            fields = text.split()
            if len(fields) == 6 and not text.startswith("#"):
                boxes.append([float(value) for value in fields[:4]])
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--overflow", help="overflow report: x0 y0 x1 y1 capacity usage a line")
    parser.add_argument("--spares", help="name prefix of the spare cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, cells, macros, spares = read_def(args.def_path, args.spares)
    sizes = read_sizes(args.lef)
    width = int((die[2] - die[0]) * SCALE)
    height = int((die[3] - die[1]) * SCALE)
    pixels = bytearray([255]) * (width * height * 3)

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * SCALE))
        right = min(width, int((x1 - die[0]) * SCALE) + 1)
        top = max(0, int((die[3] - y1) * SCALE))
        bottom = min(height, int((die[3] - y0) * SCALE) + 1)
        for row in range(top, bottom):
            start = (row * width + left) * 3
            pixels[start:start + (right - left) * 3] = bytes(colour) * (right - left)

    # cell density by bin, grey
    bins = {}
    for x, y in cells:
        key = (int(x // BIN_UM), int(y // BIN_UM))
        bins[key] = bins.get(key, 0) + 1
    top = max(bins.values()) if bins else 1
    for (column, row), count in bins.items():
        shade = int(235 - 175 * count / top)
        fill(column * BIN_UM, row * BIN_UM, (column + 1) * BIN_UM, (row + 1) * BIN_UM, (shade, shade, shade))

    # macros, with a dark edge
    for name, master, (x, y) in macros:
        if master not in sizes:
            raise ValueError("no LEF size for %s" % master)
        w, h = sizes[master]
        fill(x, y, x + w, y + h, (40, 60, 120))
        fill(x + 0.5, y + 0.5, x + w - 0.5, y + h - 0.5, (170, 200, 235))

    # overflowing gcell edges, red, at least 3 um
    if args.overflow:
        for x0, y0, x1, y1 in read_overflow(args.overflow):
            half = max(1.5, (x1 - x0) / 2)
            x = (x0 + x1) / 2
            y = (y0 + y1) / 2
            fill(x - half, y - half, x + half, y + half, (220, 0, 0))

    # spare cells, green
    for x, y in spares:
        fill(x - 0.6, y - 0.6, x + 0.6, y + 0.6, (0, 150, 0))

    header = b"P6 %d %d 255\n" % (width, height)
    result = subprocess.run(["convert", "ppm:-", args.out], input=header + bytes(pixels), capture_output=True)
    if result.returncode != 0:
        sys.stderr.write(result.stderr.decode())
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
