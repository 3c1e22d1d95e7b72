# Base layers of two GDS files

import sys
import time

import pya

# Metal1 to Metal5 and Via1 to Via4 are the only layers that a metal change may touch
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67}


def read(path):
    layout = pya.Layout()
    layout.read(path)
    print("check_base_layers: read %s" % path)
    return layout


started = time.time()
before = read(reference)
after = read(changed)
if abs(before.dbu - after.dbu) > 1e-12:
    print("FAIL base_layers: the two files have different database units")
    sys.exit(1)

# Compare every layer but the metal change's, shape for shape over the whole die
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
compared = 0
differing = []
for layer, datatype in sorted(layers):
    if layer in METAL_LAYERS:
        continue
    regions = []
    for layout in (before, after):
        index = layout.find_layer(layer, datatype)
        region = pya.Region() if index is None else pya.Region(layout.top_cell().begin_shapes_rec(index))
        region.merge()
        regions.append(region)
    difference = regions[0] ^ regions[1]
    compared += 1
    if not difference.is_empty():
        differing.append("%d/%d (%.3f um2)" % (layer, datatype, difference.area() * before.dbu * before.dbu))
    print("check_base_layers: %d/%d, %d shapes, %s" % (layer, datatype, regions[0].count(),
                                                       "equal" if difference.is_empty() else "differs"))

if compared == 0:
    print("FAIL base_layers: no layer to compare")
    sys.exit(1)
if differing:
    print("FAIL base_layers: %d of %d layers differ: %s" % (len(differing), compared, ", ".join(differing)))
    sys.exit(1)
print("PASS base_layers: %d layers outside Metal1 to Metal5 and their vias are equal, %.0f s"
      % (compared, time.time() - started))
