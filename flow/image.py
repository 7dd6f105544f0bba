import pya

# cell outlines, supply straps and ports only
shown = {"OUTLINE": 0x3060c0, "TopMetal1": 0xd0a040, "Metal2.PIN": 0xe02020, "Metal4.PIN": 0x909090}

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(design, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    name = node.source_name
    node.visible = name in shown
    if node.visible:
        node.fill_color = node.frame_color = shown[name]
        node.dither_pattern = 1 if name == "OUTLINE" else 0
    view.set_layer_properties(layers, node)
    layers.next()
view.zoom_fit()
view.save_image(image, int(width), int(height))
