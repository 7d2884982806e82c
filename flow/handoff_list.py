#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_list.py
# File list of one level's hand-off folder
# ----------------------------------------------------------------------------
#
# Usage: handoff_list.py FOLDER DESIGN

import os
import sys

SLOW = "slow_1p08V_125C"
TYP = "typ_1p20V_25C"
FAST = "fast_1p32V_m40C"

VIEWS = [
    ("{d}.gds", "GDS", "-", "Layout{lanes}, filler cells in every row"),
    ("{d}.lef", "LEF", "-", "Abstract: outline on OVERLAP, pins, obstructions cut to the outline"),
    ("{d}_slow.lib", "Liberty", SLOW, "Timing view, func mode"),
    ("{d}_typ.lib", "Liberty", TYP, "Timing view, func mode"),
    ("{d}_fast.lib", "Liberty", FAST, "Timing view, func mode, SRAMs at -55 C"),
    ("{d}.v", "Netlist", "-", "Routed netlist{blocks}"),
    ("{d}_slow.spef", "SPEF", SLOW, "Maximum RC: extracted, capacitance scaled by 1.12"),
    ("{d}_fast.spef", "SPEF", FAST, "Minimum RC: extracted, capacitance scaled by 0.88"),
    ("{d}_func.sdc", "SDC", "-", "Functional mode, stand-alone"),
    ("{d}_shift.sdc", "SDC", "-", "Scan shift mode, stand-alone"),
    ("{d}_latency_slow.txt", "Latency", SLOW, "Mean clock latency from each clock pin to the registers"),
    ("{d}_latency_fast.txt", "Latency", FAST, "Mean clock latency from each clock pin to the registers"),
]


def main():
    folder, design = sys.argv[1:3]
    top = design == "fdec"
    lanes = ", with the four fdec_lane instances merged in" if top else ""
    blocks = ", fdec_lane instantiated as a macro" if top else ""
    rows = [(name.format(d=design), view, corner, text.format(lanes=lanes, blocks=blocks))
            for name, view, corner, text in VIEWS]

    present = set(os.listdir(folder)) - {"files.txt"}
    missing = [row[0] for row in rows if row[0] not in present]
    unknown = sorted(present - {row[0] for row in rows})
    if missing or unknown:
        sys.exit(f"handoff_list: {folder}: missing {missing}, not listed {unknown}")

    with open(os.path.join(folder, "files.txt"), "w") as file:
        file.write(f"# Written by flow/handoff_list.py: hand-off views of {design}\n")
        file.write(f"{'file':<24} {'view':<8} {'corner':<16} content\n")
        for row in rows:
            file.write(f"{row[0]:<24} {row[1]:<8} {row[2]:<16} {row[3]}\n")
    print(f"handoff_list: {len(rows)} files in {folder}")


if __name__ == "__main__":
    main()
