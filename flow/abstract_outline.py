#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_outline.py
# Abstract obstructions cut to the die outline
# ----------------------------------------------------------------------------
#
# The abstract writer covers the bounding box on every layer, which for the
# L-shaped top also closes the notch. The obstructions are cut to the
# outline in the DEF's DIEAREA, and the outline is added as a polygon on the
# OVERLAP layer, as chip tools read a macro's shape from there.
#
# Usage: abstract_outline.py --def FINAL.def IN.lef OUT.lef

import argparse
import re
import sys


def die_outline(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not units or not area:
        sys.exit(f"abstract_outline: no UNITS or DIEAREA in {path}")
    scale = int(units.group(1))
    points = [(int(x) / scale, int(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (lx, ly), (ux, uy) = points
        points = [(lx, ly), (ux, ly), (ux, uy), (lx, uy)]
    return points


def slabs(points):
    """Rectangles that cover a rectilinear polygon, one band per y step."""
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
        elif y1 != y2:
            sys.exit("abstract_outline: the outline is not rectilinear")
    levels = sorted({y for _, y in points})
    boxes = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y1, y2 in edges if y1 < middle < y2)
        for left, right in zip(crossings[0::2], crossings[1::2]):
            boxes.append((left, low, right, high))
    return boxes


def clip(rect, boxes):
    pieces = []
    for lx, ly, ux, uy in boxes:
        piece = (max(rect[0], lx), max(rect[1], ly), min(rect[2], ux), min(rect[3], uy))
        if piece[0] < piece[2] and piece[1] < piece[3]:
            pieces.append(piece)
    return pieces


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    parser.add_argument("out")
    args = parser.parse_args()

    outline = die_outline(args.def_file)
    boxes = slabs(outline)
    with open(args.lef) as file:
        lines = file.read().split("\n")

    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"abstract_outline: no OBS in {args.lef}")
    end = next(i for i in range(start + 1, len(lines)) if lines[i].strip() == "END")

    # Obstructions, statement by statement
    body = " ".join(lines[start + 1:end])
    shapes = ["    LAYER OVERLAP ;",
              "     POLYGON " + " ".join(f"{number(x)} {number(y)}" for x, y in outline) + " ;"]
    layer = []
    for statement in filter(None, (part.strip() for part in body.split(";"))):
        words = statement.split()
        if words[0] == "LAYER":
            shapes += layer if len(layer) > 1 else []
            layer = [f"    {statement} ;"]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            rect = tuple(float(word) for word in words[1:])
            for piece in clip(rect, boxes):
                layer.append("     RECT  " + " ".join(number(value) for value in piece) + " ;")
        else:
            sys.exit(f"abstract_outline: cannot cut '{statement}' in {args.lef}")
    shapes += layer if len(layer) > 1 else []

    with open(args.out, "w") as file:
        file.write("\n".join(lines[:start + 1] + shapes + lines[end:]))
    print(f"abstract_outline: {len(outline)} outline points, {len(boxes)} rectangles, {args.out}")


if __name__ == "__main__":
    main()
