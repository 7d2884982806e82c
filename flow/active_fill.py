# ----------------------------------------------------------------------------
# active_fill.py
# Activ fill in the free area of a GDS
# ----------------------------------------------------------------------------

import klayout.db as db

# Kit layers (GDS layer, datatype)
ACTIV        = (1, 0)
ACTIV_FILL   = (1, 22)
GATPOLY      = (5, 0)
CONT         = (6, 0)
TRANS        = (26, 0)
NWELL        = (31, 0)
NBULAY       = (32, 0)
PWELL_BLOCK  = (46, 21)
PR_BOUNDARY  = (189, 0)

# Distances from the kit's Activ fill rules, 10 nm over each (um)
SPACINGS = [
    (ACTIV,   0.43),                # AFil.c1
    (GATPOLY, 1.11),                # AFil.c
    (CONT,    1.11),                # AFil.c
    (TRANS,   1.01),                # AFil.e
]
WELL_EDGES = [
    (NWELL,       1.01),            # AFil.d, either side of the edge
    (NBULAY,      1.01),            # AFil.d
    (PWELL_BLOCK, 1.51),            # AFil.i
]

# Squares of the kit's own filler first, then smaller ones for narrow gaps
# (width, height and space, um)
TILES = [(3.4, 3.4, 1.6), (1.4, 1.4, 1.0)]

# Distance from the outline and from the cells kept out (um)
MARGIN = 2.0

# Along a notch in the outline the density windows that the notch cuts hold
# only the margin strip, so fill comes to 0.15 um of the notch edges there,
# in bars of the kit's minimum fill width (AFil.a1) along either edge. In the
# top's 2.4 um margin a bar must keep 1.01 um (AFil.d) from the rows' NWell,
# which reaches 0.24 um past the row end, and so fits only that close to the
# edge. The block in the notch must keep its own front-end shapes clear of
# the bars by the rest of each Activ fill rule.
NOTCH_MARGIN = 0.15
NOTCH_TILES = [(1.0, 3.4, 0.43), (3.4, 1.0, 0.43)]


def fill_active(layout, top, keep_out_cells):
    """Adds Activ fill to the top cell and returns its area in um2."""
    units = 1 / layout.dbu
    kept_out = [cell.cell_index() for cell in layout.each_cell() if cell.name in keep_out_cells]

    def um(value):
        return round(value * units)

    # Room outside the cells. The rows are full of cells and fillers, whose
    # Activ and GatPoly leave no room for fill, so only halos, channels and
    # margins are searched.
    outline = db.Region(top.shapes(layout.layer(*PR_BOUNDARY)))
    if outline.is_empty():
        outline.insert(top.bbox())
    box = outline.bbox()
    notch = db.Region(box) - outline
    room = outline & db.Region(box.enlarged(-um(MARGIN), -um(MARGIN)))
    room -= notch.sized(um(NOTCH_MARGIN))
    front = [layout.find_layer(*layer) for layer in (ACTIV, GATPOLY, NWELL)]
    has_front = {}
    cells = db.Region()
    for instance in top.each_inst():
        index = instance.cell_index
        if index in kept_out:
            room -= db.Region(instance.bbox()).sized(um(MARGIN))
            continue
        if index not in has_front:
            has_front[index] = any(layer is not None and not layout.cell(index).bbox(layer).empty()
                                   for layer in front)
        if has_front[index]:
            cells.insert(instance.bbox())
    room -= cells

    # Keep-outs of the cells' layers next to that room
    near = room.sized(um(2.0))

    def flat(layer):
        index = layout.find_layer(*layer)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, index, near, True)
        shapes.unselect_cells(kept_out)
        return db.Region(shapes)

    for layer, space in SPACINGS:
        room -= flat(layer).sized(um(space))
    for layer, space in WELL_EDGES:
        well = flat(layer).merged()
        room -= well.sized(um(space)) - well.sized(-um(space))

    # Tiles, each size in what the larger ones left, then the bars in the
    # strip along the notch that the outline margin leaves elsewhere
    fill_layer = layout.layer(*ACTIV_FILL)
    area = 0.0

    def place(room, tiles):
        nonlocal area
        for width, height, space in tiles:
            tile = layout.create_cell(f"activ_fill_{width}x{height}")
            shape = db.Box(0, 0, um(width), um(height))
            tile.shapes(fill_layer).insert(shape)
            left = db.Region()
            top.fill_region(room, tile.cell_index(), shape, db.Vector(um(width + space), 0),
                            db.Vector(0, um(height + space)), None, left, db.Vector(um(space), um(space)))
            room = left
            for instance in top.each_inst():
                if instance.cell_index == tile.cell_index():
                    for trans in instance.cell_inst.each_trans():
                        top.shapes(fill_layer).insert(shape.transformed(trans))
                        area += width * height
            layout.delete_cell(tile.cell_index())
        return room

    room = place(room, TILES)
    place(room & notch.sized(um(MARGIN)), NOTCH_TILES)
    return area
