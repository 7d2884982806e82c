# ----------------------------------------------------------------------------
# sdf_prepare.py
# Timer's SDF made ready for netlist simulation
# ----------------------------------------------------------------------------

import argparse
import re
import sys

REGISTER = re.compile(r'\(CELLTYPE "(sg13g2_sdf\w*|sg13g2_df\w*|sg13g2_dl[lh]\w*)"\)')
MEMORY = re.compile(r'\(CELLTYPE "RM_IHPSG13_\w+"\)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--registers", action="store_true",
                        help="keep only registers and latches, which gives ideal clocks")
    arguments = parser.parse_args()

    header = []
    cells = []
    block = None
    depth = 0
    kept = 0
    total = 0
    with open(arguments.source) as lines:
        for line in lines:
            # Below a hierarchical instance the timer escapes the divider in
            # the names, which would then name no instance
            line = line.replace("\\/", "/")
            if block is None:
                if line.strip() == "(CELL":
                    block = [line]
                    depth = 1
                elif not cells and total == 0:
                    header.append(line)
                continue
            block.append(line)
            depth += line.count("(") - line.count("\\(") - line.count(")") + line.count("\\)")
            if depth == 0:
                total += 1
                head = "".join(block[:3])

                # The kit's SRAM model gives its outputs one path for the
                # whole bus, which SDF entries by bit do not reach. SRAMs
                # keep the model's own delays.
                if MEMORY.search(head):
                    pass
                elif not arguments.registers or REGISTER.search(head):
                    cells.append("".join(block))
                    kept += 1
                block = None

    if block is not None or total == 0 or kept == 0:
        print(f"sdf_prepare: {arguments.source} gave {total} cells and kept {kept}; the file is cut short or empty",
              file=sys.stderr)
        return 1
    with open(arguments.target, "w") as out:
        out.write("".join(header))
        out.write("".join(cells))
        out.write(")\n")
    print(f"sdf_prepare: kept {kept} of {total} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
