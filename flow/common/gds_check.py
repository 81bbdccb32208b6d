"""Checks a streamed GDS: layers in the kit's map, routing vias present."""

import os
import re
import sys

import klayout.db as db

path, design = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {path} has no cell {design}")

# Layers of the platform's map
technology = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/sky130hd.lyt")
known = set()
for layer, datatype in re.findall(r" : (\d+)/(\d+)'", open(technology).read()):
    known.add((int(layer), int(datatype)))
# Only what the DEF brought is judged: the top cell's own shapes and the vias
# that KLayout made from it. The kit's cells carry layers of their own, such
# as 236/0, which are not in the map.
streamed = [top] + [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
unknown = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in known:
        continue
    if any(not cell.shapes(index).is_empty() for cell in streamed):
        unknown.append(f"{info.layer}/{info.datatype}")
if unknown:
    sys.exit(f"gds: layers outside the kit's map: {' '.join(unknown)}")

# Cuts between routing layers
# The cells stop at met1, so every via1 and via2 cut comes from routing or a macro.
failed = False
for name, layer in (("via", 68), ("via2", 69), ("via3", 70), ("via4", 71)):
    index = layout.find_layer(layer, 44)
    count = 0
    if index is not None:
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            count += 1
            iterator.next()
    print(f"gds: {design} {name} cuts {count}")
    if name in ("via", "via2") and count == 0:
        failed = True
if failed:
    sys.exit(f"gds: {path} holds no routing vias")
print(f"gds: {path} passes")
