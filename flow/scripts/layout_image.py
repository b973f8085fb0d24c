import pya

# LOAD
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()

# LAYERS
# Cell outlines, blockages, signal pins and the M4 of the macros. The grid would hide the rest.
shown = ("OUTLINE", "PLACEMENT_BLK", "M4", "M4.PIN", "M5.PIN")
node = view.begin_layers()
while not node.at_end():
    index = node.current().layer_index()
    name = layout.get_info(index).name if index >= 0 else ""
    node.current().visible = name in shown
    node.next()

# PICTURE
view.max_hier()
view.zoom_fit()
view.save_image(out, int(width), int(height))
