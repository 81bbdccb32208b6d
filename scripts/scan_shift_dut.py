#!/usr/bin/env python3
"""Harness, chain table and filler cells for the scan shift simulation."""

import argparse
import re
import sys
from pathlib import Path

HEADER = ["chain", "scan_in", "scan_out", "length", "clock"]
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")
INSTANCE = re.compile(r"^\s*(?!module\b)([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\((.*)$")
WIRE = re.compile(r"^\s*wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;")
PIN = re.compile(r"^(\w+)\[(\d+)\]$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_netlist(path, modules, cells):
    """Record each module's ports, and for each cell whether any instance connects pins."""
    name = None
    for line in path.read_text().splitlines():
        match = MODULE.match(line)
        if match:
            name = match.group(1)
            modules[name] = {}
            continue
        match = PORT.match(line)
        if match and name is not None:
            direction, msb, lsb, port = match.groups()
            width = (int(msb), int(lsb)) if msb is not None else None
            modules[name][port] = (direction, width)
            continue
        match = INSTANCE.match(line)
        if match:
            cell, _, rest = match.groups()
            connected = not rest.strip().startswith(");")
            cells[cell] = cells.get(cell, False) or connected


def copy_netlist(path, copy):
    """Copy a netlist, renaming each instance that shares its name with a net.
    The clock tree's delay buffers are named like their output nets, which
    Verilog does not allow and Verilator refuses."""
    lines = path.read_text().splitlines()
    nets, module = {}, None
    for line in lines:
        match = MODULE.match(line)
        if match:
            module = match.group(1)
            nets[module] = set()
        match = WIRE.match(line) or PORT.match(line)
        if match and module is not None:
            nets[module].add(match.group(match.lastindex))
    renamed, module = 0, None
    with copy.open("w") as out:
        for line in lines:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
            match = INSTANCE.match(line)
            if match and module is not None and match.group(2) in nets[module]:
                start, end = match.span(2)
                line = line[:start] + match.group(2) + "_cell" + line[end:]
                renamed += 1
            out.write(line + "\n")
    return renamed


def read_chains(path, ports):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not '{' '.join(HEADER)}'")
    chains = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        chain, scan_in, scan_out, length, clock = fields
        for pin, direction in ((scan_in, "input"), (scan_out, "output")):
            match = PIN.match(pin)
            port = ports.get(match.group(1)) if match else ports.get(pin)
            if port is None or port[0] != direction:
                fail(f"{path}:{number}: chain {chain} has no {direction} port {pin} in the netlist")
            if match and (port[1] is None or not min(port[1]) <= int(match.group(2)) <= max(port[1])):
                fail(f"{path}:{number}: chain {chain} names {pin}, which the netlist's port does not have")
        if ports.get(clock, ("",))[0] != "input":
            fail(f"{path}:{number}: chain {chain} has no clock port {clock} in the netlist")
        if int(length) == 0:
            fail(f"{path}:{number}: chain {chain} has length 0")
        chains.append({"chain": int(chain), "scan_in": scan_in, "scan_out": scan_out, "length": int(length)})
    if not chains:
        fail(f"{path}: no chains")
    for column in ("scan_in", "scan_out"):
        pins = [c[column] for c in chains]
        if len(set(pins)) != len(pins):
            fail(f"{path}: two chains share a {column} pin")
    if sorted(c["chain"] for c in chains) != list(range(len(chains))):
        fail(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return sorted(chains, key=lambda c: c["chain"])


def port_bits(name, port):
    _, width = port
    if width is None:
        return [name]
    low, high = sorted(width)
    return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--models", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    modules, cells = {}, {}
    for netlist in args.netlists:
        read_netlist(netlist, modules, cells)
    defined = {}
    for model in args.models:
        read_netlist(model, defined, {})
    if args.top not in modules:
        fail(f"no module {args.top} in {' '.join(map(str, args.netlists))}")
    ports = modules[args.top]
    chains = read_chains(args.chains, ports)

    # Every scan port bit must belong to a chain of the table.
    listed = {c["scan_in"] for c in chains} | {c["scan_out"] for c in chains}
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            fail(f"{args.top} has no port {name}")
        for bit in port_bits(name, ports[name]):
            if bit not in listed:
                fail(f"{bit} of {args.top} is in no chain of {args.chains}")

    # Cells without a model: pin-less ones (taps, fill) become empty modules,
    # and a resized scan clock gate is the 1x gate's model.
    fillers = []
    for cell, connected in sorted(cells.items()):
        if cell in defined or cell in modules:
            continue
        if re.fullmatch(r"sky130_fd_sc_hd__sdlclkp_\d+", cell) and "sky130_fd_sc_hd__sdlclkp_1" in defined:
            fillers.append(f"module {cell} (output GCLK, input SCE, input GATE, input CLK);\n"
                           "  sky130_fd_sc_hd__sdlclkp_1 u_cell (.GCLK(GCLK), .SCE(SCE), .GATE(GATE), .CLK(CLK));\n"
                           "endmodule\n")
        elif not connected:
            fillers.append(f"module {cell} ();\nendmodule\n")
        else:
            fail(f"no model or netlist for {cell}, which has connected pins")

    for name in ("scan_en", "test_mode"):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{args.top} has no input {name}")

    # Harness: every clock gets the shift clock, resets are held inactive,
    # other inputs are held low and other outputs are left open.
    connections = []
    for name, (direction, width) in ports.items():
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name}_port)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            continue
        elif name == "clk" or name.endswith("_clk"):
            connections.append(f"    .{name}(clk)")
        elif name.endswith("rst_n"):
            connections.append(f"    .{name}('1)")
        else:
            connections.append(f"    .{name}('0)")

    def declaration(name):
        width = ports[name][1]
        return f"[{width[0]}:{width[1]}] " if width else ""

    lines = [
        "// Generated by scripts/scan_shift_dut.py",
        "module scan_shift_dut (",
        "  input logic clk,",
        "  input logic scan_en,",
        "  input logic test_mode,",
        f"  input logic [{len(chains) - 1}:0] scan_in,",
        f"  output logic [{len(chains) - 1}:0] scan_out",
        ");",
        "",
        f"  logic {declaration('scan_in')}scan_in_port;",
        f"  logic {declaration('scan_out')}scan_out_port;",
        "",
    ]
    for c in chains:
        lines.append(f"  assign {c['scan_in'].replace('scan_in', 'scan_in_port', 1)} = scan_in[{c['chain']}];")
    for c in chains:
        lines.append(f"  assign scan_out[{c['chain']}] = {c['scan_out'].replace('scan_out', 'scan_out_port', 1)};")
    lines += ["", f"  {args.top} u_dut (", ",\n".join(connections), "  );", "", "endmodule", ""]

    for number, netlist in enumerate(args.netlists):
        renamed = copy_netlist(netlist, args.out / f"netlist_{number}.v")
        if renamed:
            print(f"{netlist}: {renamed} instances renamed, since they share a net's name")
    (args.out / "scan_shift_dut.sv").write_text("\n".join(lines))
    (args.out / "scan_shift_fill.v").write_text("// Generated by scripts/scan_shift_dut.py\n" + "".join(fillers))
    (args.out / "scan_shift_chains.svh").write_text(
        "// Generated by scripts/scan_shift_dut.py\n"
        f"localparam int CHAINS = {len(chains)};\n"
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};\n")
    for c in chains:
        print(f"chain {c['chain']:2d}  {c['scan_in']} -> {c['scan_out']}  length {c['length']}")


if __name__ == "__main__":
    main()
