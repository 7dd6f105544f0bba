import pya

# routing metals and supply straps of the top cell, and the sram outlines
shown = {
    (8, 0): 0x2060d0,
    (10, 0): 0xd04040,
    (30, 0): 0x30a030,
    (50, 0): 0xc08020,
    (67, 0): 0x8040c0,
    (126, 0): 0x808080,
}
outline = (189, 0)

source = pya.Layout()
source.read(layout)
top = source.top_cell()
picture = pya.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
for number, datatype in shown:
    found = source.find_layer(number, datatype)
    if found is not None:
        cell.shapes(picture.layer(number, datatype)).insert(top.shapes(found))
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_"):
        cell.shapes(picture.layer(*outline)).insert(instance.bbox())

# hardened blocks
# a partition placed in the top shows its own wiring and sram outlines
for instance in top.each_inst():
    child = instance.cell
    if child.name.startswith(("RM_", "sg13g2_")):
        continue
    for number, datatype in shown:
        found = source.find_layer(number, datatype)
        if found is not None:
            cell.shapes(picture.layer(number, datatype)).insert(child.shapes(found), instance.cplx_trans)
    for inner in child.each_inst():
        if inner.cell.name.startswith("RM_"):
            cell.shapes(picture.layer(*outline)).insert(inner.bbox().transformed(instance.cplx_trans))

view = pya.LayoutView()
view.show_layout(picture, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    key = (node.source_layer, node.source_datatype)
    node.fill_color = node.frame_color = shown.get(key, 0x000000)
    node.dither_pattern = 1 if key == outline else 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(image, int(width), int(height))
