#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py
# Markers of the stricter antenna deck, by rule
# ----------------------------------------------------------------------------
#
# Reads the marker database that checks/antenna_deck.py's deck wrote and
# prints the count of each rule with the first markers' places. Exits 1 if
# there is any marker, and 2 if the database is missing, cannot be parsed or
# names no rule, since a check that could not be read has not passed.
#
# Usage: antenna_report.py REPORT.lyrdb [--expect-markers]
#   --expect-markers  for the check's own bad layout: exit 0 only if markers
#                     were found

import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter, defaultdict


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    expect = "--expect-markers" in sys.argv[1:]
    if len(args) != 1:
        sys.exit("usage: antenna_report.py REPORT.lyrdb [--expect-markers]")
    try:
        root = ET.parse(args[0]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna: cannot read {args[0]}: {error}")
        sys.exit(2)
    rules = [c.findtext("name") or "" for c in root.iter("category")]
    if not any(r and r.startswith("Ant.") for r in rules):
        print(f"antenna: {args[0]} names no antenna rule")
        sys.exit(2)
    counts = Counter()
    places = defaultdict(list)
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        counts[rule] += 1
        value = item.findtext("values/value") or ""
        numbers = [float(x) for x in re.findall(r"-?\d+\.?\d*", value)]
        if numbers and len(places[rule]) < 5:
            xs, ys = numbers[0::2], numbers[1::2]
            places[rule].append(f"({min(xs):.2f}, {min(ys):.2f})")
    print(f"antenna: {len([r for r in rules if r.startswith('Ant.')])} rules read, "
          f"{sum(counts.values())} markers")
    for rule in sorted(counts):
        print(f"  {rule:<20} {counts[rule]:>6}   first at {' '.join(places[rule])}")
    found = sum(counts.values()) > 0
    if expect:
        sys.exit(0 if found else 1)
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
