import re
import pya

# routed partition: M4 to M6 in their own colours, so the macro block, the
# lanes and the free M6 bands stand out at 800 pixels
colours = {"M4": 0x4060ff, "M5": 0x30c030, "M6": 0xff4040}
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layer_properties)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    found = re.search(r"\b(M[4-6]) drawing$", properties.name)
    properties.visible = bool(found)
    if found:
        properties.fill_color = colours[found.group(1)]
        properties.frame_color = colours[found.group(1)]
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(image, 800, 512)
