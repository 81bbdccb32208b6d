"""Read-back of one level's hand-off LEF and GDS in KLayout: handoff_layout.py VIEWS LEVEL"""

import collections
import os
import re
import sys

import klayout.db as db

SUPPLIES = {"VDD", "VSS"}

views, level = sys.argv[1], sys.argv[2]
folder = os.path.join(views, level)
problems = []


def problem(text):
    problems.append(text)
    print(f"handoff_layout: FAIL {text}")


def read_netlist(path):
    """Port names, bit by bit, and instance counts by master of the level's module."""
    ports = set()
    masters = collections.Counter()
    instance = re.compile(r"\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*")
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(level)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                return ports, masters
            if match := declaration.fullmatch(line):
                _, high, low, name = match.groups()
                if high is None:
                    ports.add(name)
                else:
                    ports.update(f"{name}[{bit}]" for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1))
            elif match := instance.match(line):
                if match[1] not in ("wire", "assign", "input", "output", "inout", "reg"):
                    masters[match[1]] += 1
    problem(f"{path} has no complete module {level}")
    return ports, masters


def need(name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff_layout: no view {path}")
    return path


ports, masters = read_netlist(need("final.v"))

# LEF
# KLayout draws each pin on its layer's PIN and LABEL layers and the macro's
# size on OUTLINE, so the labels give the pins as an integrator's tool sees them.
lef_path = need(f"{level}.lef")
with open(lef_path) as handle:
    last = [line.strip() for line in handle if line.strip()][-1]
if last != "END LIBRARY":
    problem(f"{lef_path} ends with '{last}', not END LIBRARY")
lef = db.Layout()
options = db.LoadLayoutOptions()
options.lefdef_config = db.LEFDEFReaderConfiguration()
try:
    lef.read(lef_path, options)
except RuntimeError as error:
    sys.exit(f"handoff_layout: KLayout cannot read {lef_path}: {error}")
macro = lef.cell(level)
outline = None
labels = set()
if macro is None:
    problem(f"{lef_path} holds no macro {level}")
else:
    for index in lef.layer_indexes():
        name = lef.get_info(index).name
        if name == "OUTLINE":
            outline = macro.dbbox_per_layer(index)
        elif name.endswith(".LABEL"):
            labels.update(shape.text_string for shape in macro.shapes(index).each() if shape.is_text())
    if outline is None or outline.empty():
        problem(f"{lef_path} gives {level} no outline")
    for name in sorted(ports - labels)[:10]:
        problem(f"{lef_path} has no pin {name} of the netlist")
    for name in sorted(labels - ports - SUPPLIES)[:10]:
        problem(f"{lef_path} has pin {name}, which the netlist lacks")
    for name in sorted(SUPPLIES - labels):
        problem(f"{lef_path} has no supply pin {name}")
    print(f"handoff_layout: {lef_path}, macro {level} {outline.width():g} x {outline.height():g} um, {len(labels)} pins")

# GDS
# The streamed top cell must have the LEF's size and place every instance of
# the netlist, master by master.
gds_path = need("final.gds")
gds = db.Layout()
try:
    gds.read(gds_path)
except RuntimeError as error:
    sys.exit(f"handoff_layout: KLayout cannot read {gds_path}: {error}")
tops = [cell.name for cell in gds.top_cells()]
if tops != [level]:
    problem(f"{gds_path} has top cells {' '.join(tops)}, not {level} alone")
top = gds.cell(level)
if top is not None:
    box = top.dbbox()
    if outline is not None and (abs(box.width() - outline.width()) > 0.005 or abs(box.height() - outline.height()) > 0.005):
        problem(f"{gds_path} spans {box.width():g} x {box.height():g} um, the LEF {outline.width():g} x {outline.height():g} um")
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size() if instance.is_regular_array() else 1
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            problem(f"{gds_path} places {placed[master]} of the netlist's {count} {master}")
    print(f"handoff_layout: {gds_path}, {box.width():g} x {box.height():g} um, "
          f"{sum(masters.values())} netlist instances of {len(masters)} masters placed")

if problems:
    sys.exit(f"handoff_layout: {level} FAIL, {len(problems)} problems")
print(f"handoff_layout: {level} PASS")
