#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# window_density.py
# Window coverage inside the block outline
# ----------------------------------------------------------------------------
#
# The kit's density deck divides the coverage of each window by the whole
# window, so windows over the top's notch count area that is not the block's.
# Here the same windows and limits are taken over the part of each window
# inside prBoundary. With --whole-window the division is by the whole window,
# as in the deck. Run with the klayout Python module.
#
# Usage: window_density.py [--whole-window] [--windows] GDS TOPCELL
#        window_density.py --write-probe GDS TOPCELL

import argparse
import math
import sys

import klayout.db as db

WINDOW = 800.0
STEP = 400.0
PR_BOUNDARY = (189, 0)

# Rule, bound, limit, layers added, layers taken away
RULES = [
    ("AFil.g2", "min", 0.25, [(1, 0), (1, 22), (1, 20)], []),
    ("AFil.g3", "max", 0.65, [(1, 0), (1, 22), (1, 20)], []),
]
for number, layer in enumerate([8, 10, 30, 50, 67], start=1):
    RULES.append((f"M{number}Fil.h", "min", 0.25, [(layer, 0), (layer, 22)], [(layer, 24)]))
    RULES.append((f"M{number}Fil.k", "max", 0.75, [(layer, 0), (layer, 22)], [(layer, 24)]))

# Drawing and filler must both be present. The Activ mask layer and the slits
# may be empty.
OPTIONAL = {(1, 20)} | {(layer, 24) for layer in [8, 10, 30, 50, 67]}


class CheckError(Exception):
    pass


def load(path, top_name):
    wanted = {PR_BOUNDARY}
    for _, _, _, added, removed in RULES:
        wanted.update(added + removed)

    layer_map = db.LayerMap()
    for index, (layer, datatype) in enumerate(sorted(wanted)):
        layer_map.map(db.LayerInfo(layer, datatype), index)
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    options.layer_map = layer_map

    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"no cell {top_name} in {path}")
    return layout, top


def flat(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return None
    region = db.Region(top.begin_shapes_rec(index))
    return region if not region.is_empty() else None


def windows(box):
    # Same grid as the kit's density deck: a base grid from the lower-left
    # corner, then a top row, a right column and a corner pair placed to end on
    # the bounding box, and only windows inside the box are kept.
    border = (WINDOW - STEP) / 2
    left, bottom = box.left, box.bottom
    width, height = box.width(), box.height()

    origin_x = left + (border if width >= WINDOW else 0)
    origin_y = bottom + (border if height >= WINDOW else 0)
    count_x = max(1 + math.floor((width - WINDOW) / STEP), 1)
    count_y = max(1 + math.floor((height - WINDOW) / STEP), 1)

    def grid(start_x, start_y, nx, ny):
        return [(start_x + i * STEP - border, start_y + j * STEP - border)
                for i in range(nx) for j in range(ny)]

    corners = grid(origin_x, origin_y, count_x, count_y)
    top_row = height > WINDOW + (count_y - 1) * STEP
    right_column = width > WINDOW + (count_x - 1) * STEP
    top_y = origin_y + max(height - WINDOW, 0)
    right_x = origin_x + max(width - WINDOW, 0)
    if top_row:
        corners += grid(origin_x, top_y, max(2, count_x), 1)
    if right_column:
        corners += grid(right_x, origin_y, 1, max(2, count_y))
    if (top_row and width > WINDOW) or (right_column and height > WINDOW):
        corners += grid(right_x, top_y, 1, 2)

    result = []
    for x, y in corners:
        window = db.DBox(x, y, x + WINDOW, y + WINDOW)
        if box.contains(window.p1) and box.contains(window.p2) and window not in result:
            result.append(window)
    return sorted(result, key=lambda w: (w.bottom, w.left))


def write_probe(path, top_name):
    # A square of 1,200 um with every judged layer at 10% in stripes, drawn
    # and filler alike, which must fail every minimum rule
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(top_name)
    size = 1200.0
    top.shapes(layout.layer(*PR_BOUNDARY)).insert(db.DBox(0, 0, size, size))
    layers = {layer for _, _, _, added, _ in RULES for layer in added if layer not in OPTIONAL}
    for layer in sorted(layers):
        shapes = top.shapes(layout.layer(*layer))
        for index in range(int(size / 10)):
            shapes.insert(db.DBox(index * 10.0, 0, index * 10.0 + 1.0, size))
    layout.write(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--whole-window", action="store_true",
                        help="divide by the whole window area, as the kit's deck does")
    parser.add_argument("--windows", action="store_true",
                        help="list every failing window")
    parser.add_argument("--write-probe", action="store_true",
                        help="write a layout with 10%% cover to GDS, which must fail")
    args = parser.parse_args()
    if args.write_probe:
        write_probe(args.gds, args.topcell)
        return 0

    try:
        layout, top = load(args.gds, args.topcell)
        dbu = layout.dbu

        outline = flat(layout, top, *PR_BOUNDARY)
        if outline is None:
            raise CheckError("no outline on prBoundary 189/0")
        outline.merge()
        box = outline.bbox().to_dtype(dbu)

        # Windows with no area inside the outline are skipped, as the deck
        # skips them through its tile boundary.
        judged = []
        for window in windows(box):
            rect = window.to_itype(dbu)
            inside = outline.area(rect)
            if inside > 0:
                judged.append((window, rect, inside))
        if not judged:
            raise CheckError("no window inside the outline")

        # Missing layers are reported before the slow flattening starts
        for name, bound, limit, added, removed in RULES:
            for layer, datatype in added:
                index = layout.find_layer(layer, datatype)
                if (layer, datatype) not in OPTIONAL and (index is None or top.bbox(index).empty()):
                    raise CheckError(f"{name}: layer {layer}/{datatype} is missing or empty")

        materials = {}
        for name, bound, limit, added, removed in RULES:
            key = (tuple(added), tuple(removed))
            if key not in materials:
                material = db.Region()
                for layer in added:
                    region = flat(layout, top, *layer)
                    if region is not None:
                        material += region
                material.merge()
                for layer in removed:
                    region = flat(layout, top, *layer)
                    if region is not None:
                        material -= region
                if not args.whole_window:
                    material &= outline
                materials[key] = material
    except CheckError as error:
        print(f"ERROR {error}")
        return 2

    mode = "whole window" if args.whole_window else "window inside outline"
    print(f"{args.topcell}: {len(judged)} windows of {WINDOW:.0f} um, step {STEP:.0f} um, "
          f"coverage over {mode}")
    print(f"{'rule':<9} {'windows':>7} {'worst':>8}  {'window (um)':<36} {'inside':>7} "
          f"{'limit':>8}  result")

    failed = False
    coverages_by_material = {}
    for name, bound, limit, added, removed in RULES:
        key = (tuple(added), tuple(removed))
        if key not in coverages_by_material:
            material = materials[key]
            coverages_by_material[key] = [
                (material.area(rect) / (rect.area() if args.whole_window else inside), window, inside / rect.area())
                for window, rect, inside in judged]
        coverages = coverages_by_material[key]

        if bound == "min":
            worst = min(coverages, key=lambda entry: entry[0])
            failing = [entry for entry in coverages if entry[0] < limit]
        else:
            worst = max(coverages, key=lambda entry: entry[0])
            failing = [entry for entry in coverages if entry[0] > limit]
        failed |= bool(failing)

        coverage, window, inside = worst
        place = f"({window.left:g},{window.bottom:g})-({window.right:g},{window.top:g})"
        sign = ">=" if bound == "min" else "<="
        print(f"{name:<9} {len(coverages):>7} {coverage * 100:7.2f}%  {place:<36} {inside * 100:6.1f}% "
              f"{sign}{limit * 100:5.1f}%  {'FAIL' if failing else 'PASS'}")
        if args.windows:
            for coverage, window, inside in failing:
                print(f"    {name} ({window.left:g},{window.bottom:g})-({window.right:g},{window.top:g}) "
                      f"{coverage * 100:.2f}% inside {inside * 100:.1f}%")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
