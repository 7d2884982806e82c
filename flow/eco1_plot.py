#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco1_plot.py
# Map of the band with the cells of ECO 1
# ----------------------------------------------------------------------------
"""Draws the top band of a DEF as a PNG: macros in grey, the change's cells
in red and the spare cells in blue, each enlarged to a few pixels, so that
their places can be seen at the band's scale."""

import argparse
import re
import struct
import zlib

BACKGROUND = (250, 250, 250)
OUTLINE    = (0, 0, 0)
MACRO      = (170, 170, 170)
CHANGE     = (220, 30, 30)
SPARE      = (30, 60, 220)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("LX", "LY", "UX", "UY"))
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per um")
    parser.add_argument("--macro-size", nargs=2, type=float, default=(702.83, 136.97))
    parser.add_argument("def_file")
    parser.add_argument("image")
    arguments = parser.parse_args()

    lx, ly, ux, uy = arguments.area
    width = int((ux - lx) * arguments.scale) + 1
    height = int((uy - ly) * arguments.scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        px0 = max(0, int((x0 - lx) * arguments.scale))
        px1 = min(width - 1, int((x1 - lx) * arguments.scale))
        py0 = max(0, int((uy - y1) * arguments.scale))
        py1 = min(height - 1, int((uy - y0) * arguments.scale))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = bytes(colour)

    units = 1000.0
    counts = {"change": 0, "spare": 0}
    in_components = False
    marks = []
    for line in open(arguments.def_file):
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = float(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if not match:
            continue
        name, cell, x, y = match.group(1), match.group(2), int(match.group(3)) / units, int(match.group(4)) / units
        if cell.startswith("RM_IHPSG13"):
            fill(x, y, x + arguments.macro_size[0], y + arguments.macro_size[1], MACRO)
        elif name.startswith("eco1_counter"):
            marks.append((x, y, CHANGE))
            counts["change"] += 1
        elif name.startswith("spare"):
            marks.append((x, y, SPARE))
            counts["spare"] += 1

    fill(lx, ly, ux, ly + 1 / arguments.scale, OUTLINE)
    fill(lx, uy - 1 / arguments.scale, ux, uy, OUTLINE)
    half = 3 / arguments.scale
    for x, y, colour in marks:
        fill(x - half, y - half, x + half, y + half, colour)
    write_png(arguments.image, width, height, pixels)
    print("eco1_plot: %d change cells, %d spare cells" % (counts["change"], counts["spare"]))


if __name__ == "__main__":
    main()
