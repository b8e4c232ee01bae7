#!/usr/bin/env python3
# ============================================================================
# cut_netlist.py  --  clock controllers cut from the final netlist
# ============================================================================

import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
ROOTS = {"link": "u_link_clock.u_root", "host": "u_host_clock.u_root"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |[\w$.\[\]]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\s*\)")


def fail(message):
    print(f"CUT FAIL: {message}")
    sys.exit(1)


def bare(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def escaped(name):
    return f"\\{name} " if re.search(r"[^\w]", name) else name


# Icarus splits an escaped instance name of an SDF file at its dots, so the
# cut's instances take plain names, the same in the netlist and the SDF
def plain(name):
    return re.sub(r"\W", "_", name)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    text = Path(path).read_text()
    if not re.search(r"^module muang_cxl\b", text, re.M):
        fail(f"{path} has no module muang_cxl")
    ports = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+);", text, re.M))
    cells = {}
    for kind, name, body in INSTANCE.findall(text):
        if kind in ("module", "input", "output", "wire", "assign"):
            continue
        cells[bare(name)] = (kind, {pin: bare(net) for pin, net in CONNECTION.findall(body) if net})
    if not cells:
        fail(f"{path} holds no cell instances")
    return ports, cells


def drivers_and_loads(cells):
    drivers, loads = {}, {}
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


# Every cell behind the root's inputs, back to the block's ports
def fan_in(root, cells, drivers, ports):
    cone, inputs, pending = set(), set(), [root]
    while pending:
        name = pending.pop()
        if name in cone:
            continue
        cone.add(name)
        kind, pins = cells[name]
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                continue
            if net in drivers:
                pending.append(drivers[net])
            elif net in ports:
                inputs.add(net)
            else:
                fail(f"{name}.{pin} is on {net}, which no cell or input port drives")
    return cone, inputs


# The shortest branch of the tree below the root that reaches a flop
# through buffers and inverters alone, clock gates aside
def leaf_path(root, cells, loads):
    start = cells[root][1]["Y"]
    paths = {start: []}
    queue = [start]
    while queue:
        net = queue.pop(0)
        branches = sorted(loads.get(net, []))
        sinks = [name for name, pin in branches
                 if pin == "CLK" and re.match(r"(DFF|SDF)", cells[name][0])]
        if sinks:
            return paths[net], net, sinks[0]
        for name, pin in branches:
            kind, pins = cells[name]
            if not re.match(r"(BUF|INV|CKINV|HB)", kind):
                continue
            output = pins.get("Y")
            if output and output not in paths:
                paths[output] = paths[net] + [name]
                queue.append(output)
    fail(f"no flop below {root} through buffers alone")


# ----------------------------------------------------------------------------
# Kit models under the netlist's cell names
# ----------------------------------------------------------------------------

def kit_models(model_dir, kinds, out):
    modules = {}
    primitives = {}
    for path in sorted(Path(model_dir).glob("asap7sc7p5t_*_RVT_TT_*.v")):
        text = path.read_text()
        for name, block in re.findall(r"^primitive (\w+)(.*?^endprimitive)", text, re.S | re.M):
            primitives[name] = f"primitive {name}{block}"
        for name, block in re.findall(r"^module (\w+)_ASAP7_75t_R\b(.*?^endmodule)", text, re.S | re.M):
            modules[name] = block
    if not modules:
        fail(f"no kit models in {model_dir}")

    # The kit's models step in 10 ps; the copies step in 1 fs so that the
    # annotated delays keep their precision
    with open(out, "w") as file:
        file.write("`timescale 1ns/1fs\n\n")
        for name in sorted(primitives):
            file.write(primitives[name] + "\n\n")
        for kind in sorted(kinds):
            match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", kind)
            if not match or match.group(1) not in modules:
                fail(f"no kit model for {kind}")
            file.write("`celldefine\n")
            file.write(f"module {kind}{modules[match.group(1)]}\n")
            file.write("`endcelldefine\n\n")


# ----------------------------------------------------------------------------
# SDF of the cut cells
# ----------------------------------------------------------------------------

# Icarus can't parse the conditions of conditional arcs, so only the plain
# arc of each pin pair is kept, which OpenSTA writes as the worst of them
def sdf_cells(path, keep, out):
    lines = Path(path).read_text().splitlines()
    starts = [index for index, line in enumerate(lines) if line == " (CELL"]
    if not starts or lines[-1] != ")":
        fail(f"{path} is not an SDF file as OpenSTA writes it")
    pieces = [lines[begin:end] for begin, end in zip(starts, starts[1:] + [len(lines) - 1])]

    kept, found, interconnects = [], set(), 0
    for piece in pieces:
        instance = re.match(r"\s*\(INSTANCE\s*(.*?)\)$", piece[2])
        if not instance:
            fail(f"{path}: no INSTANCE in a CELL at '{piece[0]}'")
        name = instance.group(1).replace("\\", "")
        if name == "":
            top = []
            for line in piece:
                wire = re.match(r"(\s*\(INTERCONNECT )(\S+) (\S+)( .*)", line)
                if wire:
                    ends = [end.replace("\\", "") for end in wire.group(2, 3)]
                    if not all("/" not in end or end.rsplit("/", 1)[0] in keep for end in ends):
                        continue
                    ends = [end if "/" not in end else f"{plain(end.rsplit('/', 1)[0])}/{end.rsplit('/', 1)[1]}"
                            for end in ends]
                    line = f"{wire.group(1)}{ends[0]} {ends[1]}{wire.group(4)}"
                    interconnects += 1
                top.append(line)
            kept.extend(top)
        elif name in keep:
            body, conditional = [], False
            for line in piece[3:]:
                if line.lstrip().startswith("(COND "):
                    conditional = True
                elif conditional:
                    conditional = False
                else:
                    body.append(line)
            kept.extend(piece[:2] + [f"  (INSTANCE {plain(name)})"] + body)
            found.add(name)

    missing = keep - found
    if missing:
        fail(f"{path} has no delays for {sorted(missing)[:5]}")
    if interconnects == 0:
        fail(f"{path} has no wire delays inside the cut")

    # Icarus reads the values in the module's unit whatever TIMESCALE says,
    # so they are rewritten in ns
    header = lines[:starts[0]]
    if "(TIMESCALE 1ps)" not in [line.strip() for line in header]:
        fail(f"{path} is not in ps")
    header = [line.replace("(TIMESCALE 1ps)", "(TIMESCALE 1ns)") for line in header]

    def in_ns(match):
        return "(" + ":".join(f"{float(value) / 1000:.7f}" if value else "" for value in match.groups()) + ")"

    kept = [re.sub(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)", in_ns, line) for line in kept]
    Path(out).write_text("\n".join(header + kept + [")"]) + "\n")
    return len(found), interconnects


# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) < 4:
        fail("usage: cut_netlist.py NETLIST MODEL_DIR OUT_DIR SDF...")
    netlist, model_dir, out_dir, sdfs = sys.argv[1], sys.argv[2], Path(sys.argv[3]), sys.argv[4:]
    out_dir.mkdir(parents=True, exist_ok=True)

    ports, cells = read_netlist(netlist)
    drivers, loads = drivers_and_loads(cells)

    keep, inputs, outputs = set(), set(), {}
    for domain, root in ROOTS.items():
        if root not in cells:
            fail(f"{root} is not in {netlist}")
        cone, reached = fan_in(root, cells, drivers, ports)
        path, leaf_net, sink = leaf_path(root, cells, loads)
        keep |= cone | set(path)
        inputs |= reached
        outputs[f"{domain}_root"] = cells[root][1]["Y"]
        outputs[f"{domain}_leaf"] = leaf_net
        print(f"cut: {domain} controller {len(cone)} cells from {len(reached)} inputs, "
              f"{len(path)} tree cells to {sink}")

    if len({plain(name) for name in keep}) != len(keep):
        fail("two cut instances share a plain name")

    nets = set()
    for name in keep:
        nets |= set(cells[name][1].values())
    with open(out_dir / "controllers.v", "w") as file:
        file.write("`timescale 1ns/1fs\n\n")
        file.write("module muang_cxl (\n")
        names = sorted(inputs) + sorted(outputs)
        file.write(",\n".join(f"    {escaped(name)}" for name in names) + "\n);\n\n")
        for name in sorted(inputs):
            file.write(f"    input {escaped(name)};\n")
        for name in sorted(outputs):
            file.write(f"    output {name};\n")
        file.write("\n")
        for net in sorted(nets - inputs):
            file.write(f"    wire {escaped(net)};\n")
        for port, net in sorted(outputs.items()):
            file.write(f"    assign {port} = {escaped(net)};\n")
        file.write("\n")
        for name in sorted(keep):
            kind, pins = cells[name]
            connections = ", ".join(f".{pin}({escaped(net)})" for pin, net in sorted(pins.items()))
            file.write(f"    {kind} {plain(name)} ({connections});\n")
        file.write("\nendmodule\n")

    kit_models(model_dir, {cells[name][0] for name in keep}, out_dir / "cells.v")

    for sdf in sdfs:
        count, wires = sdf_cells(sdf, keep, out_dir / Path(sdf).name)
        print(f"cut: {Path(sdf).name} {count} cells and {wires} wire delays kept")


if __name__ == "__main__":
    main()
