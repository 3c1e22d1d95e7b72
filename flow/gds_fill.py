# Helmsman Activ and GatPoly fill

import pya

# Read the sealed layout
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
dbu = layout.dbu
print("gds_fill: reading " + source)


def um(value):
    return int(round(value / dbu))


# Find the room inside the seal ring that no cell covers
# Fill goes only into the design's top cell and never over a cell, so every instance's outline, grown by the
# kit's largest fill spacing to device layers (1.1 um, AFil.c and GFil.d) and a little more, is kept clear; the
# routing's via cells hold no device layer and do not count. The keep-out stays clear too, for the parts that
# are placed there at assembly.
seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0)))
seal.merge()
inside = seal.holes()
if inside.is_empty():
    raise RuntimeError("gds_fill: no seal ring (EdgeSeal 39/0) in " + source)
outlines = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring") or name.startswith("VIA_") or name.endswith("_DEF_FILL"):
        continue
    outlines.insert(instance.bbox())
outlines.merge()
low = float(core_low)
side = float(keepout_side)
keepout = pya.Region(pya.Box(um(low), um(low), um(low + side), um(low + side)))
room = inside - outlines.sized(um(1.5)) - keepout.sized(um(1.5)) - seal.sized(um(2.0))
print("gds_fill: %.0f um2 of room outside the cells" % (room.area() * dbu * dbu))

# Lay tiles of 10 x 5 um on a grid over the die and keep those wholly inside the room
# Each tile holds an Activ square and two GatPoly bars, 1.1 um or more apart within a tile and across tiles.
die = top.bbox()
tiles = pya.Region()
tiles.merged_semantics = False
for x in range(die.left, die.right - um(10.0), um(10.0)):
    for y in range(die.bottom, die.top - um(5.0), um(5.0)):
        tiles.insert(pya.Box(x, y, x + um(10.0), y + um(5.0)))
tiles = tiles.inside(room)
placed = tiles.count()
print("gds_fill: %d tiles" % placed)
if placed == 0:
    raise RuntimeError("gds_fill: no tile fits")

# Draw the fill shapes in the top cell, where the decks take fill
activ_filler = top.shapes(layout.layer(1, 22))
gatpoly_filler = top.shapes(layout.layer(5, 22))
for polygon in tiles.each():
    box = polygon.bbox()
    x = box.left
    y = box.bottom
    activ_filler.insert(pya.Box(x + um(0.8), y + um(0.8), x + um(4.2), y + um(4.2)))
    gatpoly_filler.insert(pya.Box(x + um(5.3), y + um(0.8), x + um(9.3), y + um(2.2)))
    gatpoly_filler.insert(pya.Box(x + um(5.3), y + um(3.3), x + um(9.3), y + um(4.7)))
print("gds_fill: %.0f um2 of Activ and %.0f um2 of GatPoly fill" % (placed * 11.56, placed * 11.2))

layout.write(target)
print("gds_fill: wrote " + target)
