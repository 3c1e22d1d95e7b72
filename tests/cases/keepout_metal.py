# Layout with a Metal2 shape in the keep-out

import pya

# Write the keep-out box as the layout query gives it
with open(facts, "w") as out:
    out.write("keepout 362.88 362.88 721.98 721.98\n")

# Draw one Metal2 square inside it and one TopMetal2 strap across it, which may stay
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("keepout_case")
top.shapes(layout.layer(10, 0)).insert(pya.DBox(400.0, 400.0, 410.0, 410.0))
top.shapes(layout.layer(134, 0)).insert(pya.DBox(362.88, 404.88, 721.98, 410.88))
layout.write(output)
print("keepout_metal: wrote " + output)
