import os

import pya

# layers drawn, with fill and frame colours; all others are hidden
STYLE = {
    "OUTLINE": (0x1E8449, 0x1E8449),
    "M4.OBS": (0xF5B041, 0xAF601A),
    "M5": (0xAED6F1, 0xAED6F1),
    "M6": (0xD7BDE2, 0xD7BDE2),
    "M4.PIN": (0xC0392B, 0xC0392B),
    "M5.PIN": (0xC0392B, 0xC0392B),
    "M6.PIN": (0xC0392B, 0xC0392B),
    "M7": (0xA3E4D7, 0xA3E4D7),
}

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.read_lef_with_def = False
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"

view = pya.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.max_hier()
layout = view.cellview(0).layout()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    key = layout.get_info(props.layer_index()).name
    match = STYLE.get(key)
    if match is None:
        props.visible = False
    else:
        props.visible = True
        props.fill_color, props.frame_color = match
        # cells and the die as frames only, so that the die does not cover them
        props.dither_pattern = 1 if key == "OUTLINE" else 0
    view.set_layer_properties(layers, props)
    layers.next()

view.zoom_fit()
width = int(os.environ.get("WIDTH", "500"))
height = int(os.environ.get("HEIGHT", "1100"))
view.save_image(os.environ["PNG"], width, height)
