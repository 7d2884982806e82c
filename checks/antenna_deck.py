#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_deck.py
# A stricter form of the kit's antenna deck, written at run time
# ----------------------------------------------------------------------------
#
# The kit's antenna deck takes a net as protected when any diffusion joins
# it, at whatever layer. A gate inside the lane whose driver is reached only
# through a higher metal, such as a lane input that the top drives, is then
# counted as protected while its lower metals are etched. This script reads
# the kit's deck and writes a form of it in which each layer's ratio counts a
# diffusion only if it is joined by that layer or a lower one: a net with
# such a diffusion at a layer gives no ratio at that layer, and one without
# is held to the limit for unprotected gates.
#
# The deck is read from the kit at each run and written to the build folder;
# nothing of it is kept in the project. Each edit must match exactly once,
# else the script stops, since a deck that this script no longer understands
# would check something other than intended.
#
# Usage: antenna_deck.py KIT_DECK OUT_DECK

import os
import sys


EDITS = [
    # The net-wide diode flag is cleared: protection is judged layer by layer
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)",
     "put('has_diode', 0)"),
    # Each layer's ratio sees the diffusion joined up to that layer
    ("{ var => eval(layer.to_s) },",
     "{ 'd' => diode, var => eval(layer.to_s) },"),
    # and is zero where a diffusion of the diode rule's size is joined
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # The rule values are read beside the kit's deck
    ("script_dir = File.expand_path(File.dirname(__FILE__))",
     "script_dir = File.expand_path('{deck_dir}')"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: antenna_deck.py KIT_DECK OUT_DECK")
    source, target = sys.argv[1:]
    with open(source) as file:
        text = file.read()
    deck_dir = os.path.dirname(os.path.abspath(source))
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            sys.exit(f"antenna_deck.py: expected one '{old}' in {source}, found {count}")
        text = text.replace(old, new.replace("{deck_dir}", deck_dir))
    with open(target, "w") as file:
        file.write("# Written by checks/antenna_deck.py from the kit's antenna deck\n")
        file.write(text)


if __name__ == "__main__":
    main()
