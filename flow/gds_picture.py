import os
import re

import pya

# layers drawn, from the bottom up
# cell boxes one level down are the top's own cells and two levels down the
# partitions' cells, so that the top's M7 covers the partitions' cells but
# not the north strip's.
STYLE = [
    ("CELL #2..3", 0x85929E, 0x85929E),
    ("SRAM", 0xF5B041, 0xAF601A),
    ("M5.STRAP", 0xD6EAF8, 0xD6EAF8),
    ("M6.STRAP", 0xE8DAEF, 0xE8DAEF),
    ("M7.STRAP", 0xA3E4D7, 0xA3E4D7),
    ("M7.WIRE", 0x117864, 0x117864),
    ("CELL #1..2", 0x566573, 0x566573),
    ("235/0", 0x000000, 0x000000),
]
SPARE_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STRAP_WIDTH = 0.1

layout = pya.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cell()
partitions = [layout.cell(name) for name in os.environ["PARTITIONS"].split()]

# macro outlines from the lef, since the macros have no layout
sram_layer = layout.layer(pya.LayerInfo("SRAM"))
macros = pya.Layout()
for lef in os.environ["LEFS"].split():
    macros.read(lef)
boxes = {}
for macro in macros.each_cell():
    if layout.has_cell(macro.name):
        boxes[layout.cell(macro.name).cell_index()] = (sram_layer, macro.dbbox())

# one box a logic cell, none for fill, decap and tap cells
cell_layer = layout.layer(pya.LayerInfo("CELL"))
parents = {top.cell_index()} | {partition.cell_index() for partition in partitions}
for cell in layout.each_cell():
    index = cell.cell_index()
    if index in parents or index in boxes or cell.name.startswith("VIA"):
        continue
    if SPARE_CELLS.match(cell.name) is None:
        boxes[index] = (cell_layer, cell.dbbox())

# every box is measured before any is inserted, because reading a bounding
# box after an insert updates the whole hierarchy, over a minute here.
for index, (layer, box) in boxes.items():
    layout.cell(index).shapes(layer).insert(box)


def split_straps(cells, name, gds_layer):
    source = layout.find_layer(gds_layer, 0)
    straps = layout.layer(pya.LayerInfo(f"{name}.STRAP"))
    wires = layout.layer(pya.LayerInfo(f"{name}.WIRE"))
    for cell in cells:
        for shape in cell.shapes(source).each():
            box = shape.dbbox()
            wide = min(box.width(), box.height()) >= STRAP_WIDTH
            cell.shapes(straps if wide else wires).insert(shape)


# power straps apart from signal wires
split_straps(partitions, "M5", 50)
split_straps(partitions, "M6", 60)
split_straps([top], "M7", 70)

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.clear_layers()
for source, fill, frame in STYLE:
    props = pya.LayerPropertiesNode()
    props.source = source
    props.fill_color = fill
    props.frame_color = frame
    # die and partition outlines as frames only
    props.dither_pattern = 1 if source == "235/0" else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
width = int(os.environ.get("WIDTH", "1400"))
height = int(os.environ.get("HEIGHT", "960"))
view.save_image(os.environ["PNG"], width, height)
