#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_bound.py
# Effect of grounded metal fill on capacitance and slack, tabulated
# ----------------------------------------------------------------------------
#
# The capacitance step fails unless the grounded fill raises the total,
# since an extraction that does not see the shapes would show fill as
# harmless.
#
# Usage: fill_bound.py capacitance DESIGN NOFILL ASREAD FILL OUT
#        fill_bound.py table DIR LANE_DEF TOP_DEF

import hashlib
import os
import sys
import time

LEVELS = (("lane", "fdec_lane"), ("top", "fdec"))
MODES = ("func", "shift")
CORNERS = ("slow", "fast")
STATES = ("nofill", "fill")
FIELDS = ("level", "mode", "corner", "spef", "unannotated_drivers", "setup", "hold",
          "hold_endpoint", "hold_startpoint", "hold_clock")
SHOWN_NETS = 5


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Capacitance
# ----------------------------------------------------------------------------

def read_spef(path):
    """Total capacitance (pF) of each net of a SPEF, by net name"""
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    names = {}
    totals = {}
    unit = None
    section = None
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                if len(words) != 3 or words[2] != "PF":
                    raise CheckError(f"{path}:{number}: unexpected unit line: {line.strip()}")
                unit = float(words[1])
            elif words[0] == "*NAME_MAP":
                section = "map"
            elif words[0] in ("*PORTS", "*D_NET"):
                section = None
            if section == "map" and words[0] != "*NAME_MAP":
                if len(words) != 2 or not words[0].startswith("*"):
                    raise CheckError(f"{path}:{number}: unparsed name map line: {line.strip()}")
                names[words[0]] = words[1]
            if words[0] == "*D_NET":
                if len(words) != 3:
                    raise CheckError(f"{path}:{number}: unparsed net line: {line.strip()}")
                name = names.get(words[1], words[1])
                try:
                    totals[name] = float(words[2])
                except ValueError:
                    raise CheckError(f"{path}:{number}: unparsed capacitance: {line.strip()}")
    if unit != 1.0:
        raise CheckError(f"{path}: capacitance unit {unit} PF, not 1 PF")
    if not totals:
        raise CheckError(f"{path}: no net")
    return totals


def capacitance(design, nofill_path, asread_path, fill_path, out):
    nofill = read_spef(nofill_path)
    asread = read_spef(asread_path)
    fill = read_spef(fill_path)
    if set(nofill) != set(fill) or set(nofill) != set(asread):
        raise CheckError(f"{design}: the three extractions hold different nets "
                         f"({len(nofill)}, {len(asread)}, {len(fill)})")
    total = {state: sum(values.values()) for state, values in
             (("nofill", nofill), ("asread", asread), ("fill", fill))}
    rises = sorted(((fill[name] - nofill[name], name) for name in nofill), reverse=True)
    changed = sum(1 for rise, _ in rises if abs(rise) > 1e-4)
    lines = [
        f"Capacitance of {design}, all {len(nofill)} extracted nets, rules' own capacitance",
        f"  without fill            {total['nofill']:10.3f} pF",
        f"  fill as read            {total['asread']:10.3f} pF  "
        f"({100 * (total['asread'] / total['nofill'] - 1):+.2f}%)",
        f"  fill grounded           {total['fill']:10.3f} pF  "
        f"({100 * (total['fill'] / total['nofill'] - 1):+.2f}%)",
        f"  nets changed by more than 0.1 fF with the fill grounded: {changed}",
        "  nets raised most by the grounded fill (fF):",
        f"    {'net':40s} {'no fill':>9s} {'as read':>9s} {'grounded':>9s} {'change':>9s}",
    ]
    for rise, name in rises[:SHOWN_NETS]:
        lines.append(f"    {name:40s} {1000 * nofill[name]:9.2f} {1000 * asread[name]:9.2f} "
                     f"{1000 * fill[name]:9.2f} {1000 * rise:+9.2f}")
    seen = total["fill"] > total["nofill"] and changed > 0
    lines.append(f"  grounded fill {'raises' if seen else 'does NOT raise'} the extracted capacitance")
    with open(out, "w") as handle:
        handle.write("# Written by checks/fill_bound.py from the SPEF files of checks/fill_extract.tcl\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not seen:
        raise CheckError(f"{design}: the grounded fill changes no capacitance, so the extraction "
                         f"does not see it")


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def read_result(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing result {path}")
    fields = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            key, _, value = line.strip().partition(" ")
            if key not in FIELDS or not value:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
            fields[key] = value
    missing = [key for key in FIELDS if key not in fields]
    if missing:
        raise CheckError(f"{path}: missing {', '.join(missing)}")
    for key in ("setup", "hold"):
        try:
            fields[key] = float(fields[key])
        except ValueError:
            raise CheckError(f"{path}: {key} is not a number: {fields[key]}")
    return fields


def describe_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{path} (sha256 {digest.hexdigest()[:16]}, written {stamp})"


def read_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    with open(path) as handle:
        return [line.rstrip("\n") for line in handle if not line.startswith("#")]


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def table(folder, lane_def, top_def):
    defs = {"lane": lane_def, "top": top_def}
    results = {}
    for level, _ in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                for state in STATES:
                    results[level, mode, corner, state] = read_result(
                        os.path.join(folder, "results", f"{level}_{mode}_{corner}_{state}.txt"))

    slack_rows = []
    path_rows = []
    negative = []
    for level, design in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                bare = results[level, mode, corner, "nofill"]
                fill = results[level, mode, corner, "fill"]
                for result in (bare, fill):
                    if result["level"] != design or result["mode"] != mode or result["corner"] != corner:
                        raise CheckError(f"result for {level} {mode} {corner} names "
                                         f"{result['level']} {result['mode']} {result['corner']}")
                slack_rows.append([
                    design, mode, corner,
                    f"{bare['setup']:.3f} ns", f"{fill['setup']:.3f} ns",
                    f"{fill['setup'] - bare['setup']:+.3f} ns",
                    f"{bare['hold']:.3f} ns", f"{fill['hold']:.3f} ns",
                    f"{fill['hold'] - bare['hold']:+.3f} ns",
                ])
                path_rows.append([
                    design, mode, corner,
                    f"{bare['hold_endpoint']} ({bare['hold_clock']})",
                    f"{fill['hold_endpoint']} ({fill['hold_clock']})",
                ])
                for state, result in (("no fill", bare), ("fill", fill)):
                    for kind in ("setup", "hold"):
                        if result[kind] < 0:
                            negative.append(f"{design} {mode} {corner} {kind} {state} {result[kind]:.3f} ns")

    shapes = {design: read_text(os.path.join(folder, f"{design}_shapes.txt")) for _, design in LEVELS}
    caps = {design: read_text(os.path.join(folder, f"{design}_capacitance.txt")) for _, design in LEVELS}

    lines = [
        "Bound on the effect of metal fill on slack",
        "",
        "Generated by 'make check-fill-bound' (checks/checks.mk with checks/fill_extract.tcl,",
        "checks/fill_timing.tcl and checks/fill_bound.py); do not edit.",
        "",
        "Routed DEF files read:",
    ]
    for level, design in LEVELS:
        lines.append(f"  {design:10s} {describe_def(defs[level])}")
    lines += [
        "",
        "Each level is extracted with the platform's extraction rules twice: with the",
        "shapes of its FILLS section removed, and with those shapes turned into metal",
        "of the ground net, so that their coupling to a wire counts as capacitance to",
        "ground. A grounded shape loads a wire more than a floating one, so the change",
        "overstates the effect of the fill. Capacitance is scaled by 1.12 at the slow",
        "and 0.88 at the fast corner, as for the SPEF views. Each state is timed on its",
        "own with the level's constraints read after its parasitics, propagated clocks",
        "and 5% early and late derates. The top sees the lanes through their timing",
        "views (build/lane/views), which hold no lane fill. Setup is the worst slack",
        "of max paths (setup and recovery), hold that of min paths (hold and removal).",
        "A change is the slack with fill less the slack without it. A third extraction,",
        "with the fill left as read, serves only the capacitance comparison at the end.",
        "",
    ]
    lines += rst_table(["Level", "Mode", "Corner", "Setup, no fill", "Setup, fill", "Setup change",
                        "Hold, no fill", "Hold, fill", "Hold change"], slack_rows)
    lines += ["", "Worst hold path's endpoint (capture clock):", ""]
    lines += rst_table(["Level", "Mode", "Corner", "No fill", "Fill"], path_rows)
    lines += ["", "Fill shapes turned into ground metal:", ""]
    for _, design in LEVELS:
        lines.append(f"  {design}")
        lines += [f"    {line}" for line in shapes[design]]
    lines.append("")
    for _, design in LEVELS:
        lines += caps[design] + [""]
    if negative:
        lines.append("Result: FAIL, negative slack: " + "; ".join(negative))
    else:
        lines.append("Result: pass, no slack is negative with or without fill")

    out = os.path.join(folder, "fill_bound.txt")
    with open(out + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(out + ".new", out)
    print("\n".join(lines))
    print(f"table: {out}")
    if negative:
        sys.exit(1)


def main():
    args = sys.argv[1:]
    try:
        if len(args) == 6 and args[0] == "capacitance":
            capacitance(*args[1:])
        elif len(args) == 4 and args[0] == "table":
            table(*args[1:])
        else:
            sys.exit("usage: fill_bound.py capacitance DESIGN NOFILL ASREAD FILL OUT\n"
                     "       fill_bound.py table DIR LANE_DEF TOP_DEF")
    except CheckError as error:
        print(f"fill bound: {error}")
        sys.exit(2)


if __name__ == "__main__":
    main()
