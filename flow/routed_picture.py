import os
import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
# top-level wiring only, with the cells as frames
view.min_hier_levels = 0
view.max_hier_levels = 1
view.clear_layers()

# signal layers by colour, power straps in outline only
layers = [
    ("met4", 71, 20, 0xd07020),
    ("met3", 70, 20, 0x3070d0),
    ("met2", 69, 20, 0x30a040),
    ("met1", 68, 20, 0xa040a0),
    ("met5", 72, 20, 0x808080),
]
for name, layer, datatype, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/{datatype}@1"
    node.name = name
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0 if name != "met5" else 1
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-frame-color", "#c0c0c0")
view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1200, 1040)
