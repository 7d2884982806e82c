#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# crossings_probe.py
# Top netlist with an unlisted path out of the clock root
# ----------------------------------------------------------------------------
"""Write a copy of the routed top netlist in which the data input of the
balanced register u_resets.top_sym_retime takes the output of the divider
register u_clocks.dec_level. The crossing check must fail on it."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("probe")
args = parser.parse_args()

text = open(args.netlist).read()
pattern = re.compile(r"(\\u_resets\.top_sym_retime\$_DFF_PP0_ +\(.*?\.D\()([^)]*)(\))", re.S)
probe, count = pattern.subn(lambda match: match.group(1) + "\\u_clocks.dec_level " + match.group(3), text, count=1)
if count != 1:
    sys.exit("crossings_probe: the data input of u_resets.top_sym_retime was not found")
open(args.probe, "w").write(probe)
print(f"crossings_probe: {args.probe} written")
