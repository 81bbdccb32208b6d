"""Picture of a routed level from its GDS: macros, cells and the metal layers.

Usage: gds_picture.py LAYOUT.gds TOPCELL PICTURE.png WIDTH
"""

import sys

import klayout.db as kdb
import klayout.lay as klay

source, top_name, target, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

# Layers drawn, lowest first, with their colours
LAYERS = [
    ("prBoundary", 235, 4, 0x808080),
    ("met1", 68, 20, 0x3050D0),
    ("met2", 69, 20, 0xD03030),
    ("met3", 70, 20, 0x30A030),
    ("met4", 71, 20, 0xC08020),
    ("met5", 72, 20, 0x9040C0),
]

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
view.max_hier()
layout = view.cellview(index).layout()
view.select_cell(layout.cell(top_name).cell_index(), index)
view.clear_layers()
for name, layer, datatype, colour in LAYERS:
    properties = klay.LayerProperties()
    properties.source = f"{layer}/{datatype}@{index + 1}"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if name != "prBoundary" else 0
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = layout.cell(top_name).bbox()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"gds_picture: {target} {width} x {height}")
