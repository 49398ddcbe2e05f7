# Picture of a GDS with the kit's layer colors:
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd width=1600]
import re

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Front-end layers and M1 rails hide the wiring, so only M2 to M9 and their vias are shown
shown = re.compile(r"\b(M[2-9]|V[2-8]) drawing")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = bool(shown.search(properties.name or ""))
    view.set_layer_properties(layer, properties)
    layer.next()

size = int(globals().get("width", 1600))
view.save_image(png, size, int(size * 0.6))
