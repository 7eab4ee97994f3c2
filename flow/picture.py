import sys

import klayout.lay as lay

# routing layers M4 to M7 only, because the M8 and M9 mesh covers the die
shown_layers = {40, 50, 60, 70}

view = lay.LayoutView()
view.load_layout(sys.argv[1], True)
view.max_hier()
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = properties.source_layer in shown_layers and properties.source_datatype == 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.zoom_fit()
view.save_image(sys.argv[2], 500, 374)
