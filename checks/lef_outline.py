#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lef_outline.py
# Abstract of a level against its die outline
# ----------------------------------------------------------------------------
#
# The outline is the DIEAREA of the level's DEF. The abstract must give it
# as a polygon on the OVERLAP layer, a SIZE equal to its bounding box, and no
# pin or obstruction shape outside it, which for the L-shaped top is the
# notch left to the equalizer. Shapes that only touch the outline pass.
#
# With --probe, a copy of the abstract is written with one fault put in, on
# which the check must fail: an obstruction in the notch (obstruction), a
# pin shape in the notch (pin), the outline polygon left out (missing), or
# the bounding box in its place (box).
# Run with the klayout Python module.
#
# Usage: lef_outline.py LEF DEF
#        lef_outline.py --probe obstruction|pin|missing|box LEF DEF OUT.lef

import argparse
import re
import sys

import klayout.db as db

SCALE = 1000


def die_area(path):
    with open(path) as file:
        text = file.read()
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    area = re.search(r"DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text)
    if not design or not units or not area:
        raise SystemExit(f"lef_outline: no DESIGN, UNITS or DIEAREA in {path}")
    ratio = SCALE / int(units.group(1))
    points = [db.Point(round(int(x) * ratio), round(int(y) * ratio))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        polygon = db.Polygon(db.Box(points[0], points[1]))
    else:
        polygon = db.Polygon(points)
    return design.group(1), db.Region(polygon)


def tokens(text):
    text = re.sub(r"#[^\n]*", "", text)
    return text.replace(";", " ; ").split()


def statement(words, index):
    end = words.index(";", index)
    return words[index:end], end + 1


def microns(word):
    return round(float(word) * SCALE)


def shape(words):
    """Region of a RECT or POLYGON statement."""
    values = words[1:]
    if values[:1] == ["MASK"]:
        values = values[2:]
    if words[0] == "RECT" and len(values) == 4:
        x1, y1, x2, y2 = (microns(value) for value in values)
        return db.Region(db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
        points = [db.Point(microns(x), microns(y)) for x, y in zip(values[0::2], values[1::2])]
        return db.Region(db.Polygon(points))
    raise SystemExit(f"lef_outline: cannot read '{' '.join(words)}'")


def read_macro(path, name):
    """SIZE, pin shapes and obstruction shapes of one macro."""
    with open(path) as file:
        words = tokens(file.read())
    macro = {"size": None, "pins": [], "obs": []}
    found = False
    index = 0
    context = []
    pin = layer = None
    while index < len(words):
        word = words[index]
        where = context[-1] if context else None
        if word == "MACRO":
            found = words[index + 1] == name
            context.append("macro")
            index += 2
        elif word == "END":
            if where in ("port", "obs"):
                context.pop()
                index += 1
            else:
                if context:
                    context.pop()
                index += 2
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            context.append("section")
            index += 1
        elif where == "macro" and word == "PIN":
            pin = words[index + 1]
            context.append("pin")
            index += 2
        elif where == "pin" and word == "PORT":
            context.append("port")
            layer = None
            index += 1
        elif where == "macro" and word == "OBS":
            context.append("obs")
            layer = None
            index += 1
        elif where in ("port", "obs"):
            words_here, index = statement(words, index)
            if words_here[0] == "LAYER":
                layer = words_here[1]
            elif words_here[0] in ("RECT", "POLYGON") and layer:
                if found:
                    entry = (pin if where == "port" else None, layer, shape(words_here))
                    macro["pins" if where == "port" else "obs"].append(entry)
            else:
                raise SystemExit(f"lef_outline: cannot read '{' '.join(words_here)}' in {path}")
        else:
            words_here, index = statement(words, index)
            if found and where == "macro" and words_here[0] == "SIZE":
                macro["size"] = (microns(words_here[1]), microns(words_here[3]))
    if macro["size"] is None:
        raise SystemExit(f"lef_outline: no macro {name} with a SIZE in {path}")
    return macro


def describe(region):
    box = region.bbox()
    return f"({box.left / SCALE:g} {box.bottom / SCALE:g}) ({box.right / SCALE:g} {box.top / SCALE:g})"


def check(lef, def_file):
    design, outline = die_area(def_file)
    macro = read_macro(lef, design)
    box = outline.bbox()
    outside = db.Region(db.Box(box.left - 10 ** 9, box.bottom - 10 ** 9, box.right + 10 ** 9, box.top + 10 ** 9)) - outline
    notch = db.Region(box) - outline
    faults = []

    # Size and outline
    if box.left != 0 or box.bottom != 0 or macro["size"] != (box.width(), box.height()):
        faults.append(f"SIZE {macro['size'][0] / SCALE:g} BY {macro['size'][1] / SCALE:g} is not the outline's "
                      f"bounding box {describe(outline)}")
    overlap = db.Region()
    for _, layer, region in macro["obs"]:
        if layer == "OVERLAP":
            overlap += region
    if overlap.is_empty():
        faults.append("no outline on the OVERLAP layer")
    elif not (overlap ^ outline).is_empty():
        faults.append(f"OVERLAP outline {describe(overlap)} ({overlap.merged().count()} polygon) differs from "
                      f"the die area by {(overlap ^ outline).area() / SCALE ** 2:,.0f} um2")

    # Shapes outside the outline
    for kind in ("pins", "obs"):
        for pin, layer, region in macro[kind]:
            if layer == "OVERLAP":
                continue
            spill = (region & outside).merged()
            if not spill.is_empty():
                what = f"pin {pin}" if pin else "obstruction"
                faults.append(f"{what} on {layer} outside the outline, {spill.area() / SCALE ** 2:,.2f} um2 at {describe(spill)}")

    print(f"lef_outline: {lef}: macro {design}, outline of {outline.merged()[0].num_points()} points, "
          f"notch {notch.area() / SCALE ** 2:,.0f} um2, {len({pin for pin, _, _ in macro['pins']})} pins with "
          f"{len(macro['pins'])} shapes, {len(macro['obs'])} obstruction shapes")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if len(faults) > 20:
        print(f"FAIL and {len(faults) - 20} more")
    if not faults:
        print("PASS outline on OVERLAP, SIZE, and no pin or obstruction outside the outline")
    return not faults


def probe(kind, lef, def_file, out):
    """A copy of the abstract with one fault, placed in the notch's middle."""
    _, outline = die_area(def_file)
    notch = (db.Region(outline.bbox()) - outline).merged()
    if notch.is_empty():
        raise SystemExit("lef_outline: the outline has no notch to probe")
    center = notch[0].bbox().center()
    x, y = center.x / SCALE, center.y / SCALE
    rect = f"RECT  {x - 5:g} {y - 5:g} {x + 5:g} {y + 5:g} ;"
    with open(lef) as file:
        text = file.read()
    if kind == "obstruction":
        text, count = re.subn(r"(\n  OBS\n)", rf"\1    LAYER Metal3 ;\n     {rect}\n", text, count=1)
    elif kind == "pin":
        text, count = re.subn(r"(\n    PORT\n)", rf"\1      LAYER Metal3 ;\n        {rect}\n", text, count=1)
    elif kind == "missing":
        text, count = re.subn(r"\n    LAYER OVERLAP ;\n\s+POLYGON [^;]*;", "", text, count=1)
    else:
        box = outline.bbox()
        polygon = f"POLYGON {box.left / SCALE:g} {box.bottom / SCALE:g} {box.right / SCALE:g} {box.bottom / SCALE:g} " \
                  f"{box.right / SCALE:g} {box.top / SCALE:g} {box.left / SCALE:g} {box.top / SCALE:g} ;"
        text, count = re.subn(r"(\n    LAYER OVERLAP ;\n\s+)POLYGON [^;]*;", rf"\g<1>{polygon}", text, count=1)
    if count != 1:
        raise SystemExit(f"lef_outline: could not put the {kind} fault into {lef}")
    with open(out, "w") as file:
        file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--probe", choices=["obstruction", "pin", "missing", "box"])
    parser.add_argument("lef")
    parser.add_argument("def_file")
    parser.add_argument("out", nargs="?")
    args = parser.parse_args()
    if args.probe:
        if not args.out:
            parser.error("--probe needs OUT.lef")
        probe(args.probe, args.lef, args.def_file, args.out)
        return 0
    return 0 if check(args.lef, args.def_file) else 1


if __name__ == "__main__":
    sys.exit(main())
