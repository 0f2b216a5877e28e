import time
import klayout.db as db

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def shapes(layer, datatype=0):
    return db.Region(top.begin_shapes_rec(layout.layer(layer, datatype)))


def tile_cell(name, boxes):
    cell = layout.create_cell(name)
    for (layer, datatype), box in boxes:
        cell.shapes(layout.layer(layer, datatype)).insert(db.DBox(*box))
    return cell


# AREAS

# Fill stays 4 um inside the seal ring and off the SRAMs and the bond pads,
# whose own layouts set their density. Only Metal2 also fills the pad ring:
# the I/O cells carry almost none of it, and the other layers are dense there.
SEAL_INNER = 36.4
die = top.bbox()
area = db.Region(die.enlarged(-um(SEAL_INNER + 4.0), -um(SEAL_INNER + 4.0)))
blocks = db.Region()
macros = db.Region()
pad_ring = db.Region()
cells = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    box = instance.bbox()
    if name.startswith("RM_IHPSG13"):
        macros.insert(box.enlarged(um(2.0), um(2.0)))
    elif name == "pectolite_bond_pad":
        blocks.insert(box.enlarged(um(2.0), um(2.0)))
    elif name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") or name == "sg13g2_Corner":
        pad_ring.insert(box.enlarged(um(2.0), um(2.0)))
    elif name.startswith("sg13g2_"):
        cells.insert(box)
# The seal ring's corners are chamfered into the die, and device fill beside
# them broke AFil.c, AFil.c1 and GFil.d, so the four die corners are left out.
corner = um(100.0)
for x, y in [(die.left, die.bottom), (die.right - corner, die.bottom),
             (die.left, die.top - corner), (die.right - corner, die.top - corner)]:
    blocks.insert(db.Box(x, y, x + corner, y + corner))
blocks.merge()
pad_ring.merge()
cells.merge()
area -= blocks
macros.merge()
no_metal_fill = shapes(160)
transistor_marks = shapes(26)

# METALS

# Layer, tile size in x and y, space to other metal and between tiles, and
# whether the pad ring is filled. Only Metal5 fills over the SRAMs, which
# block the layers below and left an 800 um window of Metal5 under 25 %
# (M5Fil.h). The tiles lie along each layer's direction
# and are small, so that they fit between the routes and Metal1 fits between
# the rails of a filler row. No tile is narrower than the filler width of
# 1 um. Metal3 and Metal4 get a second pass of square tiles in what the first
# one left, and their tiles stand at the least space of MFil.c, for the
# global density of M2.j and for the 800 um windows of the 2,409 um die,
# where the SRAMs take a larger share and Metal3 came to 22.4% (M3Fil.h).
#
# Metal2 then fills by shape what its tiles left (the last field): a grid
# of tiles fits few of the gaps that the upright Metal2 routes leave between
# them, and the window over band beta's logic stayed at 23.8% with two tile
# passes (M2Fil.h, layout R6). What is left is cut into cells by lanes of the
# least filler space, and in each cell what a 1 um square can cover becomes
# one fill shape (see shape_fill below).
METALS = [
    ("Metal1", 8, [(3.0, 1.0)], 0.5, 0.6, False, False, False),
    ("Metal2", 10, [(1.0, 4.0)], 0.42, 0.42, True, False, True),
    ("Metal3", 30, [(3.0, 1.0), (1.0, 1.0)], 0.42, 0.42, False, False, False),
    ("Metal4", 50, [(1.0, 3.0), (1.0, 1.0)], 0.42, 0.42, False, False, False),
    ("Metal5", 67, [(3.0, 1.0)], 0.5, 0.6, False, True, False),
]

# Filler limits of the kit's rules: least width (MFil.a1), largest extent
# (MFil.a2) and least space between fill shapes (MFil.b).
FILL_WIDTH = 1.0
FILL_EXTENT = 5.0
FILL_SPACE = 0.42


def shape_fill(name, layer, allowed):
    """Fill what a 1 um square can cover of `allowed`, in cells of at most
    FILL_EXTENT a side, and drop every shape that would still break the
    filler width or space (a narrow neck left between two cells, or two
    shapes meeting at a corner)."""
    pitch = um(FILL_EXTENT)
    lane = um(FILL_SPACE)
    box = allowed.bbox()
    lanes = db.Region()
    x = box.left - box.left % pitch
    while x <= box.right + pitch:
        lanes.insert(db.Box(x - lane, box.bottom - pitch, x, box.top + pitch))
        x += pitch
    y = box.bottom - box.bottom % pitch
    while y <= box.top + pitch:
        lanes.insert(db.Box(box.left - pitch, y - lane, box.right + pitch, y))
        y += pitch
    cells = allowed - lanes
    cells.min_coherence = True
    half = um(FILL_WIDTH / 2)
    fill = cells.sized(-half).sized(half) & cells
    fill.min_coherence = True
    bad = fill.interacting(fill.width_check(um(FILL_WIDTH)).polygons(1))
    bad += fill.interacting(fill.notch_check(lane).polygons(1))
    # Shapes closer than the filler space to another shape (corner to corner
    # too) grow into one cluster at just under half that space.
    grown = fill.sized((lane - 2) // 2)
    bad += fill.interacting(grown.interacting(fill, 2))
    fill -= bad
    fill = fill.with_bbox_max(None, um(FILL_EXTENT))
    cell = layout.create_cell(f"fill_{name}_shapes")
    cell.shapes(layout.layer(layer, 22)).insert(fill)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f"{name}: {fill.count()} fill shapes, {bad.count()} dropped")


# METAL-ONLY CHANGE

# With a base layout given, as for a metal-only ECO, its fill is kept where it
# still clears the new metal, and fill is drawn again only within
# REFILL_REACH of metal that differs from the base's. Device fill is the
# base's, since no cell moves.
REFILL_REACH = 10.0
try:
    base
except NameError:
    base = ""
if base:
    base_layout = db.Layout()
    base_layout.read(base)
    drawn_layout = db.Layout()
    drawn_layout.read(base_drawn)


def base_fill(layer):
    iterator = base_layout.top_cell().begin_shapes_rec(base_layout.layer(layer, 22))
    iterator.unselect_all_cells()
    iterator.select_cells("fill_*")
    return db.Region(iterator)


def base_metal(layer):
    top_cell = drawn_layout.top_cell()
    return db.Region(top_cell.begin_shapes_rec(drawn_layout.layer(layer, 0))) + \
        db.Region(top_cell.begin_shapes_rec(drawn_layout.layer(layer, 2)))


for name, layer, tiles, space, gap, into_pads, over_macros, by_shape in METALS:
    start = time.time()
    existing = shapes(layer) + shapes(layer, 2)
    allowed = area - existing.sized(um(space)) - shapes(layer, 23) - no_metal_fill - transistor_marks.sized(um(1.0))
    if not into_pads:
        allowed -= pad_ring
    if not over_macros:
        allowed -= macros
    if base:
        changed = existing ^ base_metal(layer)
        kept = base_fill(layer)
        cleared = kept.interacting(existing.sized(um(space) - 1))
        kept -= cleared
        cell = layout.create_cell(f"fill_{name}_kept")
        cell.shapes(layout.layer(layer, 22)).insert(kept)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
        allowed &= changed.sized(um(REFILL_REACH))
        allowed -= kept.sized(um(gap))
        print(f"{name}: {kept.count()} base fill shapes kept, {cleared.count()} cleared for new metal, "
              f"{changed.count()} changed shapes")
    open_area = allowed
    for number, (width, height) in enumerate(tiles):
        tile = tile_cell(f"fill_{name}_{number}", [((layer, 22), (gap / 2, gap / 2, gap / 2 + width, gap / 2 + height))])
        remaining = db.Region()
        top.fill_region(allowed, tile.cell_index(), db.Box(0, 0, um(width + gap), um(height + gap)), None, remaining)
        allowed = remaining
    if by_shape:
        shape_fill(name, layer, open_area - shapes(layer, 22).sized(um(gap)))
    print(f"{name}: filled in {time.time() - start:.0f} s")

# ACTIV AND GATPOLY

# Device fill goes only where no cell stands. One tile holds a strip of Activ
# and a strip of GatPoly 1.1 um apart, and tiles keep 1.1 um between them.
# The strips are 6 um long, under the 5 um width limit in their short side,
# and smaller GatPoly tiles then fill what the first pass left: at 4 um the
# global GatPoly density was 14.7% (L14), under GFil.g's 15%.
start = time.time()
if base:
    cell = layout.create_cell("fill_ActivGatPoly_kept")
    for layer in (1, 5):
        cell.shapes(layout.layer(layer, 22)).insert(base_fill(layer))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    print(f"Activ and GatPoly: base fill kept in {time.time() - start:.0f} s")
else:
    allowed = area - macros - pad_ring - cells.sized(um(1.5))
    tile = tile_cell("fill_ActivGatPoly", [
        ((1, 22), (0.55, 0.55, 6.55, 2.15)),
        ((5, 22), (0.55, 3.25, 6.55, 5.45)),
    ])
    remaining = db.Region()
    top.fill_region(allowed, tile.cell_index(), db.Box(0, 0, um(7.1), um(6.0)), None, remaining)
    tile = tile_cell("fill_GatPoly", [((5, 22), (0.55, 0.55, 2.55, 1.55))])
    top.fill_region(remaining, tile.cell_index(), db.Box(0, 0, um(3.1), um(2.1)), None)
    print(f"Activ and GatPoly: filled in {time.time() - start:.0f} s")

# DENSITY

chip = die.area()
for name, layer in [("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30),
                    ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)]:
    total = (shapes(layer) + shapes(layer, 22)).merged().area()
    print(f"{name} density {100.0 * total / chip:.1f} %")

layout.write(output)
