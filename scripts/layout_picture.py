import os

import pya

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()

# Chosen routing layers only
shown = os.environ["PICTURE_SHOW"].split()
iterator = view.begin_layers()
while not iterator.at_end():
    layer = iterator.current()
    words = layer.name.split()
    layer.visible = len(words) > 4 and words[3] in shown and words[4] == "drawing"
    view.set_layer_properties(iterator, layer)
    iterator.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_OUT"], int(os.environ["PICTURE_WIDTH"]), int(os.environ["PICTURE_HEIGHT"]))
