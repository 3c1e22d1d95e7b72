# Helmsman layout to GDS

import os
import pya

platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
macros = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]


def first_existing(*paths):
    for path in paths:
        if os.path.exists(path):
            return path
    raise RuntimeError("gds: none of " + ", ".join(paths))


# Read the DEF with the same LEF views as the layout, named by full path
# The technology file's own LEF list counts from the DEF's folder, and a DEF read with the wrong list loses its
# vias with only a warning.
technology = pya.Technology()
technology.load(platform + "/sg13g2.lyt")
options = technology.load_layout_options
options.lefdef_config.map_file = platform + "/sg13g2.map"
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = [
    platform + "/lef/sg13g2_tech.lef",
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
] + [first_existing(platform + "/lef/" + macro + ".lef", kit + "/sg13g2_sram/lef/" + macro + ".lef") for macro in macros]
layout = pya.Layout()
print("gds: reading " + source)
layout.read(source, options)
top = layout.top_cell()
print("gds: top cell %s, %d cells" % (top.name, layout.cells()))

# Replace each cell's abstract by its own layout
libraries = [
    platform + "/gds/sg13g2_stdcell.gds",
    first_existing(platform + "/gds/sg13g2_io.gds", kit + "/sg13g2_io/gds/sg13g2_io.gds"),
    platform + "/gds/bondpad_70x70.gds",
] + [first_existing(platform + "/gds/" + macro + ".gds", kit + "/sg13g2_sram/gds/" + macro + ".gds") for macro in macros]
drawn = set()
for library in libraries:
    names = pya.Layout()
    names.read(library)
    drawn.update(cell.name for cell in names.each_cell())
used = set(layout.cell(index).name for index in top.called_cells())
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in drawn:
        cell.clear()
for library in libraries:
    layout.read(library)
missing = sorted(name for name in used if layout.cell(name).is_empty() and not name.startswith("VIA"))
if missing:
    raise RuntimeError("gds: cells without a layout: " + " ".join(missing[:20]))
print("gds: %d cell layouts merged from %d libraries" % (len(used & drawn), len(libraries)))

# Flatten the metal fill into the top cell, where the decks take fill
# The DEF reader puts the database's fill into a cell of its own, which the layout's cells would not match.
for instance in list(top.each_inst()):
    if instance.cell.name.endswith("_DEF_FILL"):
        instance.flatten()
        print("gds: metal fill flattened into " + top.name)

# Keep the design's top cell and what it calls, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
labels = 0
for index in result.layer_indexes():
    info = result.get_info(index)
    if info.datatype == 25:
        labels += result_top.shapes(index).size()
print("gds: %d port labels in the top cell" % labels)
result.write(target)
print("gds: wrote " + target)
