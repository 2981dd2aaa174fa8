import os

import klayout.db as db
import klayout.lay as lay

# LAYOUT
view = lay.LayoutView()
view.load_layout(os.environ["IMAGE_GDS"], 0)
view.load_layer_props(os.environ["IMAGE_LYP"])
view.max_hier()
view.zoom_fit()

# PICTURE
# Wells, fins, cell layers and the power mesh above M7 cover every row, so
# only the drawn shapes of M4 (GDS layer 40), on which the RAM pins and the
# top's east-west wires lie, and of M7 (layer 70), which crosses the tiles,
# are shown, as outlines in strong colours.
colours = {40: 0xff5050, 70: 0x50a0ff}
view.set_config("grid-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    node.visible = node.source_layer in colours and node.source_datatype == 0
    if node.visible:
        node.fill_color = colours[node.source_layer]
        node.frame_color = colours[node.source_layer]
        node.dither_pattern = 1
    view.set_layer_properties(layers, node)
    layers.next()
width = int(os.environ["IMAGE_WIDTH"])
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
view.save_image(os.environ["IMAGE_PNG"], width, int(width * box.height() / box.width()))
