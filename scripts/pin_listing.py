"""Pin listing of both levels from their hand-off LEFs.

Usage: pin_listing.py TOP_LEF TOP_NETLIST SLICE_LEF SLICE_NETLIST OUT
"""

import re
import sys
import textwrap

# Pin plan
# The top's south edge carries the link block's order from west to east and
# every other signal pin is on the west edge. The partition's sides are those
# of the floorplan document.
SOUTH_ORDER = ([f"hits_i[{bit}]" for bit in range(480)] + [f"cand_o[{bit}]" for bit in range(32)]
               + [f"ro_data_o[{bit}]" for bit in range(32)] + ["ro_valid_o", "l1a_i", "bc0_i"])
SLICE_SIDES = {"hits_i": "south", "frame_i": "south", "rst_n": "south", "cfg_min_layers_i": "south",
               "cfg_tmpl_en_i": "south", "cand_o": "north", "core_clk": "north", "scan_en": "west",
               "test_mode": "west", "scan_in": "west", "scan_out": "west"}

problems = []


def problem(text):
    problems.append(text)


class LefError(Exception):
    pass


def read_lef(path):
    """The one macro of an abstract LEF: name, size, origin and pins with their shapes."""
    macro = None
    state = ["file"]
    pin = port_layer = None
    with open(path) as handle:
        lines = handle.read().split("\n")
    for number, raw in enumerate(lines, start=1):
        line = " ".join(raw.split())
        if not line or line.startswith("#"):
            continue
        words = line.split()
        where = state[-1]

        def fail():
            raise LefError(f"{path}: line {number} does not parse: {line}")

        if where == "file":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                continue
            if line == "UNITS":
                state.append("units")
            elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                macro = {"name": words[1], "pins": {}, "origin": (0.0, 0.0), "size": None}
                state.append("macro")
            elif line == "END LIBRARY":
                state.append("end")
            else:
                fail()
        elif where == "units":
            if re.fullmatch(r"DATABASE MICRONS \d+ ;", line):
                continue
            if line == "END UNITS":
                state.pop()
            else:
                fail()
        elif where == "macro":
            if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE") and words[-1] == ";":
                continue
            if match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line):
                macro["size"] = (float(match[1]), float(match[2]))
            elif match := re.fullmatch(r"ORIGIN (\S+) (\S+) ;", line):
                macro["origin"] = (float(match[1]), float(match[2]))
            elif words[0] == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError(f"{path}: line {number}: pin {words[1]} given twice")
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                state.append("pin")
            elif line == "OBS":
                state.append("obs")
            elif line == f"END {macro['name']}":
                state.pop()
            else:
                fail()
        elif where == "pin":
            if match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT|OUTPUT TRISTATE) ;", line):
                pin["direction"] = match[1].split()[0]
            elif match := re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG) ;", line):
                pin["use"] = match[1]
            elif (words[0].startswith("ANTENNA") or words[0] == "SHAPE") and words[-1] == ";":
                continue
            elif line == "PORT":
                port_layer = None
                state.append("port")
            elif line == f"END {pin['name']}":
                state.pop()
            else:
                fail()
        elif where == "port":
            if match := re.fullmatch(r"LAYER (\S+) ;", line):
                port_layer = match[1]
            elif match := re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line):
                if port_layer is None:
                    fail()
                x1, y1, x2, y2 = (float(value) for value in match.groups())
                pin["shapes"].append((port_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif line == "END":
                state.pop()
            else:
                fail()
        elif where == "obs":
            if re.fullmatch(r"LAYER \S+ ;", line) or re.fullmatch(r"RECT \S+ \S+ \S+ \S+ ;", line):
                continue
            if line == "END":
                state.pop()
            else:
                fail()
        else:
            fail()
    if state != ["file", "end"]:
        raise LefError(f"{path}: ends inside {state[-1]}, without END LIBRARY")
    if macro is None or macro["size"] is None:
        raise LefError(f"{path}: no macro with a size")
    return macro


def read_ports(path, module):
    """Signal ports of a netlist's module, bit by bit, with their directions."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{re.escape(module)}\b", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.fullmatch(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;\s*", line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports[name] = direction.upper()
            else:
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
    if not ports:
        problem(f"{path}: no ports of module {module}")
    return ports


def side_of(shape, size, origin):
    """Die edge that a shape touches, or 'inside'."""
    _, x1, y1, x2, y2 = shape
    width, height = size
    left, bottom = -origin[0], -origin[1]
    touches = []
    if abs(y1 - bottom) < 1e-6:
        touches.append("south")
    if abs(y2 - (bottom + height)) < 1e-6:
        touches.append("north")
    if abs(x1 - left) < 1e-6:
        touches.append("west")
    if abs(x2 - (left + width)) < 1e-6:
        touches.append("east")
    if len(touches) == 1:
        return touches[0]
    return "inside" if not touches else "corner"


def position(shape, side):
    """Centre of a shape along its edge, in um from the south-west corner."""
    _, x1, y1, x2, y2 = shape
    return (x1 + x2) / 2 if side in ("south", "north") else (y1 + y2) / 2


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bus_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def signal_pins(level, macro, ports, planned_side):
    """Side, layer and position of each signal pin; a problem for each pin missing or off its side."""
    found = {}
    for name, direction in ports.items():
        pin = macro["pins"].get(name)
        if pin is None:
            problem(f"{level}: {name} is in the netlist but not in the LEF")
            continue
        if not pin["shapes"]:
            problem(f"{level}: {name} has no shape in the LEF")
            continue
        if pin["direction"] != direction:
            problem(f"{level}: {name} is {pin['direction']} in the LEF and {direction} in the netlist")
        sides = {side_of(shape, macro["size"], macro["origin"]) for shape in pin["shapes"]}
        layers = {shape[0] for shape in pin["shapes"]}
        side = planned_side(name)
        if sides != {side}:
            problem(f"{level}: {name} lies on {', '.join(sorted(sides))}, not on the {side} edge")
            continue
        found[name] = (direction, "/".join(sorted(layers)), position(pin["shapes"][0], side), len(pin["shapes"]))
    for name, pin in macro["pins"].items():
        if pin["use"] not in ("POWER", "GROUND") and name not in ports:
            problem(f"{level}: {name} is in the LEF but not in the netlist")
    return found


def supply_rows(level, macro, sides):
    rows = []
    supplies = [pin for pin in macro["pins"].values() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        problem(f"{level}: the LEF has no supply pin")
    for pin in supplies:
        by_side = {}
        for shape in pin["shapes"]:
            side = side_of(shape, macro["size"], macro["origin"])
            if side not in sides:
                problem(f"{level}: a {pin['name']} shape lies {side}, not on {' or '.join(sides)}")
            by_side.setdefault((side, shape[0]), []).append(shape)
        for (side, layer), shapes in sorted(by_side.items()):
            along = "x" if side in ("south", "north", "inside") else "y"
            index = 1 if along == "x" else 2
            centres = sorted((shape[index] + shape[index + 2]) / 2 for shape in shapes)
            widths = sorted({round(shape[index + 2] - shape[index], 3) for shape in shapes})
            rows.append([pin["name"], pin["use"].lower(), side, layer, str(len(shapes)),
                         " ".join(f"{width:g}" for width in widths), f"{along} {centres[0]:.2f} to {centres[-1]:.2f}"])
    return rows


if len(sys.argv) != 6:
    sys.exit(__doc__.strip().splitlines()[-1])
top_lef, top_netlist, slice_lef, slice_netlist, out = sys.argv[1:]

try:
    top = read_lef(top_lef)
    partition = read_lef(slice_lef)
except (LefError, OSError) as error:
    sys.exit(f"pin_listing: {error}")
for macro, level in ((top, "lipari_clct"), (partition, "clct_slice")):
    if macro["name"] != level:
        problem(f"the LEF of {level} holds macro {macro['name']}")
top_ports = read_ports(top_netlist, "lipari_clct")
slice_ports = read_ports(slice_netlist, "clct_slice")
for name in SOUTH_ORDER:
    if name not in top_ports:
        problem(f"lipari_clct: {name} of the link block's order is not a port of the netlist")

top_pins = signal_pins("lipari_clct", top, top_ports, lambda name: "south" if name in SOUTH_ORDER else "west")
slice_pins = signal_pins("clct_slice", partition, slice_ports, lambda name: SLICE_SIDES.get(bus_name(name), "planned nowhere"))
top_supplies = supply_rows("lipari_clct", top, ("west", "east"))
slice_supplies = supply_rows("clct_slice", partition, ("inside",))

# South order
previous = None
for name in SOUTH_ORDER:
    if name not in top_pins:
        continue
    if previous is not None and top_pins[name][2] <= top_pins[previous][2]:
        problem(f"lipari_clct: {name} at x {top_pins[name][2]:.3f} is not east of {previous} at x {top_pins[previous][2]:.3f}")
    previous = name

if problems:
    for text in problems[:20]:
        print(f"pin_listing: {text}", file=sys.stderr)
    sys.exit(f"pin_listing: FAIL, {len(problems)} problems, no listing written")

# Listing
width, height = top["size"]
lines = [
    f".. Generated by scripts/pin_listing.py from {top_lef} and {slice_lef}",
    "   (make pin-listing). Do not edit.",
    "",
    "Lipari-CLCT pin listing",
    "=======================",
    "",
    textwrap.fill(
        f"Positions are the centres of the pin shapes in um from the south-west corner of each block. "
        f"``lipari_clct`` is {width:g} x {height:g} um and ``clct_slice`` {partition['size'][0]:g} x "
        f"{partition['size'][1]:g} um.", 100),
    "",
    "lipari_clct south edge",
    "----------------------",
    "",
    "West to east, in the link block's order. Link ``L`` carries ``hits_i[96L]`` to ``hits_i[96L+95]``.",
    "",
]
rows = []
for index, name in enumerate(SOUTH_ORDER):
    direction, layer, along, _ = top_pins[name]
    link = str(int(re.search(r"\d+", name)[0]) // 96) if name.startswith("hits_i[") else ""
    rows.append([str(index), name, direction.lower(), layer, f"{along:.3f}", link])
lines += [simple_table(["order", "pin", "direction", "layer", "x (um)", "link"], rows), ""]

lines += ["lipari_clct west edge", "---------------------", "", "South to north.", ""]
west = sorted((pin for pin in top_pins if pin not in SOUTH_ORDER), key=lambda name: top_pins[name][2])
rows = [[name, top_pins[name][0].lower(), top_pins[name][1], f"{top_pins[name][2]:.3f}"] for name in west]
lines += [simple_table(["pin", "direction", "layer", "y (um)"], rows), ""]

lines += ["lipari_clct supply", "------------------", "",
          textwrap.fill("The supply pins are the ends of the met5 straps on the west and east edges.", 100), ""]
lines += [simple_table(["pin", "use", "side", "layer", "shapes", "width (um)", "centres (um)"], top_supplies), ""]

lines += ["clct_slice pins", "---------------", "",
          "By side, west to east on the south and north edges and south to north on the west edge.", ""]
rows = []
for side in ("south", "north", "west", "east"):
    names = sorted((name for name in slice_pins if SLICE_SIDES.get(bus_name(name)) == side), key=lambda name: slice_pins[name][2])
    for name in names:
        direction, layer, along, _ = slice_pins[name]
        rows.append([side, name, direction.lower(), layer, f"{along:.3f}"])
lines += [simple_table(["side", "pin", "direction", "layer", "position (um)"], rows), ""]

lines += ["clct_slice supply", "-----------------", "",
          textwrap.fill("The supply pins are the partition's met4 straps, which the top joins from met5.", 100), ""]
lines += [simple_table(["pin", "use", "side", "layer", "shapes", "width (um)", "centres (um)"], slice_supplies), ""]

with open(out, "w") as handle:
    handle.write("\n".join(lines))
print(f"pin_listing: {len(top_pins)} signal pins of lipari_clct ({len(SOUTH_ORDER)} south, {len(west)} west), "
      f"{len(slice_pins)} of clct_slice, listing in {out}")
