# Gates with long metal antennas

# Two transistor gates of 0.2 um2, each joined by Metal1 and Metal2 to a metal plate: one at a ratio of about 300,
# over the 220 that may stand, and one at about 210, over the rule's 200 but within that margin
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_gate")
activ = layout.layer(1, 0)
poly = layout.layer(5, 0)
contact = layout.layer(6, 0)
metal1 = layout.layer(8, 0)
via1 = layout.layer(19, 0)
metal2 = layout.layer(10, 0)

def box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))

def gate_with_antenna(x, metal_area):
    # Transistor: a 0.2 um wide gate over 1 um of Activ
    box(activ, x, 0.0, x + 2.0, 1.0)
    box(poly, x + 0.9, -0.4, x + 1.1, 2.0)
    # Poly landing pad with a contact, and Metal1 up to a via
    box(poly, x + 0.7, 2.0, x + 1.3, 2.6)
    box(contact, x + 0.92, 2.22, x + 1.08, 2.38)
    box(metal1, x + 0.7, 2.1, x + 1.3, 3.4)
    box(via1, x + 0.905, 3.005, x + 1.095, 3.195)
    # Metal2 plate, 1 um wide, long enough for the wanted area less the Metal1 above
    length = metal_area - 0.6 * 1.3
    box(metal2, x + 0.5, 2.9, x + 1.5, 2.9 + length)

gate_with_antenna(0.0, 60.0)
gate_with_antenna(20.0, 42.0)
layout.write(output)
print("antenna_gate: wrote", output)
