# Helmsman metal fill as rectangles

import pya

# Read the merged GDS, whose top cell holds the fill on datatype 22
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
if abs(layout.dbu - 0.001) > 1e-9:
    raise RuntimeError("fill_shapes: database unit %g um, expected 0.001 as in the DEF" % layout.dbu)
print("fill_shapes: reading " + source)

# Write each layer's fill as rectangles in DEF units
# Trimmed pieces can be L-shaped, and the layout database takes rectangles only, so those are cut into rectangles.
metals = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)]
with open(target, "w") as out:
    for name, layer in metals:
        index = layout.find_layer(layer, 22)
        if index is None:
            raise RuntimeError("fill_shapes: no %s fill (%d/22) in %s" % (name, layer, source))
        fill = pya.Region(top.shapes(index))
        fill.merged_semantics = False
        count = 0
        area = 0
        for polygon in fill.each():
            if polygon.is_box():
                boxes = [polygon.bbox()]
            else:
                boxes = [part.bbox() for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)]
            for box in boxes:
                out.write("%s %d %d %d %d\n" % (name, box.left, box.bottom, box.right, box.top))
                count += 1
                area += box.area()
        if count == 0:
            raise RuntimeError("fill_shapes: %s has no fill in %s" % (name, source))
        if abs(area - fill.area()) > 0:
            raise RuntimeError("fill_shapes: %s rectangles cover %d, the fill %d" % (name, area, fill.area()))
        print("fill_shapes: %s %d rectangles, %.0f um2" % (name, count, area * 1e-6))
print("fill_shapes: wrote " + target)
