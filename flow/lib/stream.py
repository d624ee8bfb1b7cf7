import sys

import pya

technology = pya.Technology()
technology.load(layer_map)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cell views replaced by the layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in cell_gds.split():
    layout.read(path)

# The fakeram has no layout and stays a black box.
empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()]
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)[:20]))
    sys.exit(1)

# Pins are drawn on the pin datatype alone, so the same shapes go onto the
# drawing layer too, where the level above meets them.
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    pin = layout.layer(info)
    drawing = layout.layer(info.layer, 0)
    top.shapes(drawing).insert(top.shapes(pin))

output = pya.Layout()
output.dbu = layout.dbu
copy = output.create_cell(top.name)
copy.copy_tree(top)
output.write(gds_file)
print("wrote %s, %d cells" % (gds_file, output.cells()))
