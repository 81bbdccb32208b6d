"""Picture of the placed top: macros, keep-outs and cells coloured by unit."""

import sys

import klayout.db as kdb
import klayout.lay as klay

COLOURS = {
    "macro": 0x9090a0,
    "keepout": 0xffe080,
    "u_hit_capture": 0x1f77b4,
    "u_hit_stretcher": 0x17becf,
    "u_fit": 0xd62728,
    "u_ghost_sort": 0x9467bd,
    "u_l1_buffer": 0x2ca02c,
    "u_weight_port": 0xff7f0e,
    "u_axi_regs": 0x8c564b,
    "u_bx_timing": 0xe377c2,
    "buffer": 0x7f7f7f,
}
OTHER = 0xbcbd22

source, target = sys.argv[1], sys.argv[2]
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("lipari_clct")
layers = {}
die = None
with open(source) as rows:
    for row in rows:
        unit, *numbers = row.split("\t")
        box = kdb.Box(*[int(n) for n in numbers])
        if unit == "die":
            die = box
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
order = ["keepout", "macro"] + [unit for unit in layers if unit not in ("keepout", "macro")]
for unit in order:
    if unit not in layers:
        continue
    node = klay.LayerPropertiesNode()
    node.source = f"{len([u for u in layers if list(layers).index(u) < list(layers).index(unit)]) + 1}/0@1"
    colour = COLOURS.get(unit.rstrip("0123456789"), OTHER)
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = unit
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(kdb.DBox.new(die.to_dtype(layout.dbu)) if die else top.dbbox())
width = 1600
height = int(width * die.height() / die.width()) if die else width // 2
view.save_image(target, width, height)
print(f"picture: {target}, units {', '.join(sorted(layers))}")
