#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_probe.py
# Two small layouts on which the antenna check must fail and pass
# ----------------------------------------------------------------------------
#
# Each has one transistor gate whose poly is joined by a contact to a Metal1
# wire of 100 x 0.2 um, that is 20 um2 of metal on 0.065 um2 of gate (a
# ratio of about 300). In 'bad' nothing else joins the wire. In 'good' an
# N+ diffusion of 1 x 1 um joins it through a contact at Metal1. In 'late'
# the same diffusion joins it only through Metal2, which the kit's deck
# takes as protection at every layer and the stricter deck does not at
# Metal1. Run with the klayout Python module.
#
# Usage: antenna_probe.py bad|good|late OUT.gds

import sys

import klayout.db as db


def main():
    kind, path = sys.argv[1:3]
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("probe")
    def box(layer, x1, y1, x2, y2):
        cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))
    activ, gatpoly, cont, metal1, via1, metal2 = 1, 5, 6, 8, 19, 10
    # Transistor: Activ 0.5 um tall, crossed by a 0.13 um poly gate
    box(activ, 0.0, 0.0, 1.0, 0.5)
    box(gatpoly, 0.435, -0.3, 0.565, 1.2)
    # Poly landing pad with its contact, outside the Activ
    box(gatpoly, 0.3, 1.0, 0.7, 1.4)
    box(cont, 0.42, 1.12, 0.58, 1.28)
    # The long Metal1 wire
    box(metal1, 0.3, 1.0, 100.3, 1.4)
    if kind == "good":
        box(activ, 50.0, 3.0, 51.0, 4.0)
        box(cont, 50.42, 3.42, 50.58, 3.58)
        box(metal1, 50.3, 1.0, 50.7, 3.7)
    if kind == "late":
        box(activ, 50.0, 3.0, 51.0, 4.0)
        box(cont, 50.42, 3.42, 50.58, 3.58)
        box(metal1, 50.2, 3.2, 50.8, 3.8)
        box(via1, 50.405, 3.405, 50.595, 3.595)
        box(via1, 50.405, 1.105, 50.595, 1.295)
        box(metal2, 50.3, 1.0, 50.7, 3.7)
    layout.write(path)


if __name__ == "__main__":
    main()
