"""Picture of a placed level: macros, keep-outs and cells coloured by unit.

Usage: picture.py OUTLINES.tsv PICTURE.png
"""

import sys

import klayout.db as kdb
import klayout.lay as klay

# fixed colours for the kinds that every level has, a palette for the units
FIXED = {"macro": 0x9090A0, "keepout": 0xFFE080, "buffer": 0x7F7F7F, "other": 0xBCBD22}
PALETTE = [0x1F77B4, 0x17BECF, 0xD62728, 0x9467BD, 0x2CA02C, 0xFF7F0E, 0x8C564B, 0xE377C2, 0x393B79, 0x637939, 0xAD494A, 0x3182BD, 0x31A354, 0x756BB1]

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {}
die = None
with open(source) as rows:
    for row in rows:
        unit, *numbers = row.rstrip("\n").split("\t")
        box = kdb.Box(*[int(n) for n in numbers])
        if unit == "die":
            die = box
            continue
        unit = unit.rstrip("0123456789")
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)

units = sorted(unit for unit in layers if unit not in FIXED)
colours = dict(FIXED)
colours.update({unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)})

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()

# keep-outs under macros under cells
for unit in ["keepout", "macro"] + units + ["buffer", "other"]:
    if unit not in layers:
        continue
    node = klay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[unit]).layer}/0@1"
    node.fill_color = colours[unit]
    node.frame_color = colours[unit]
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)

view.max_hier()
box = die if die else top.bbox()
view.zoom_box(box.to_dtype(layout.dbu))
width = 1200
height = max(1, int(width * box.height() / box.width()))
view.save_image(target, width, height)
print(f"picture: {target}, units {', '.join(units)}")
