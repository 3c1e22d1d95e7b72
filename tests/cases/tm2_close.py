# TopMetal2 lines too close

# Draw wide TopMetal2 pairs: one 4 um apart over 100 um, which breaks the rule, and three that keep it
import pya
import sys

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close")
metal = layout.layer(134, 0)

def line(x, y, width, length):
    top.shapes(metal).insert(pya.DBox(x, y, x + length, y + width))

# Break: 6 um lines, 4 um apart, side by side over 100 um
line(0, 0, 6, 100)
line(0, 10, 6, 100)

# Keep: 6 um lines, 5 um apart
line(0, 100, 6, 100)
line(0, 111, 6, 100)

# Keep: 4 um lines, 3 um apart, none wider than 5 um
line(0, 200, 4, 100)
line(0, 207, 4, 100)

# Keep: 6 um lines, 4 um apart, side by side over 40 um only
line(0, 300, 6, 100)
line(60, 310, 6, 100)

layout.write(output)
print("tm2_close: wrote", output)
