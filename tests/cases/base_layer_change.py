# Two small layouts that differ on Metal2 and on GatPoly

import pya


def write(path, metal_x, extra_poly):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("base_layer_change")
    top.shapes(layout.layer(1, 0)).insert(pya.Box(0, 0, 10000, 5000))
    top.shapes(layout.layer(10, 0)).insert(pya.Box(metal_x, 0, metal_x + 2000, 20000))
    if extra_poly:
        top.shapes(layout.layer(5, 0)).insert(pya.Box(2000, -1000, 2130, 6000))
    layout.write(path)
    print("base_layer_change: wrote " + path)


# Move the Metal2 wire, which a metal change may do, and add a GatPoly bar, which it may not
write(output + "/reference.gds", 1000, False)
write(output + "/changed.gds", 4000, True)
