# Picture of a streamed layout, drawn in batch:
#   klayout -zz -r gds_image.py -rd gds=FILE -rd out=FILE.png -rd width=W -rd height=H [-rd layers=30,40,50]
# Only the GDS layers named in `layers` are shown (by default the kit's M3 to M7, numbers 30 to
# 70), so that the routing shows over the cells and fillers below it.
import pya

shown = [int(number) for number in (layers if "layers" in globals() else "30,40,50,60,70").split(",")]
view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_layer in shown
    props.dither_pattern = 0 if props.visible else props.dither_pattern
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(out, int(width), int(height))
print("wrote", out)
