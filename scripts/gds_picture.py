# Picture of a GDS with the kit's layer colors:
# klayout -zz -r scripts/gds_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE [-rd width=1600]
import re

import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# Front-end layers, M1 rails and the M8 and M9 supply straps hide the wiring, so only the
# signal layers M2 to M7 are shown, each in one strong color
colors = {"M2": 0xe04040, "M3": 0x40c040, "M4": 0x4080ff, "M5": 0xe0c020, "M6": 0xd040d0, "M7": 0x40d0d0}
shown = re.compile(r"\b(M[2-7]) drawing")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    match = shown.search(properties.name or "")
    properties.visible = bool(match)
    if match:
        properties.fill_color = colors[match.group(1)]
        properties.frame_color = colors[match.group(1)]
        properties.dither_pattern = 0
        properties.transparent = False
    view.set_layer_properties(layer, properties)
    layer.next()

size = int(globals().get("width", 1600))
view.save_image(png, size, int(size * 0.6))
