import sys

import pya

# routed layout from the def, cell layouts from the kit
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.map_file = layer_map
layout = pya.Layout()
layout.read(design, options)

# the def reader fills each cell from its lef, and those shapes give way to
# the cells' own layouts, while the vias that it made stay
top = layout.cell(top_name)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# the design's own tree only, so that no unused kit cell is written
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top_name).copy_tree(top)

# every cell that the def places must have found its layout, while the
# empty cells inside the kit's srams are left alone
missing = []
for index in streamed.top_cell().each_child_cell():
    cell = streamed.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        missing.append(cell.name)
if missing:
    print("no layout for " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

# no timestamps, so that the same database always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(output, save)
