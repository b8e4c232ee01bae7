#!/usr/bin/env python3
# ============================================================================
# check_sync_first_stage.py  --  what a synchroniser's first stage reaches
# ============================================================================
#
# Proof, on a gate-level netlist, of what the crossings and the scan plan
# rely on at each synchroniser's first stage:
#
#   1. every scan flop that is a first stage of a cxl_sync (a name with
#      'sync.meta') has its SI pin on its own D net, or behind a string of
#      one-input delay cells or buffers from that net (the shift-mode hold
#      repair of flow/repair.tcl), so it is on no chain;
#   2. the combinational fan-out of its output reaches no port, no SI or SE
#      pin, no clock or reset pin and no macro: only the D pin of the same
#      synchroniser's second stage (the same bit of 'q').
#
# Hold at the first stages' SI pins in shift is timed by the constraints
# and repaired by the flow; this check does not stand in for it.
#
# Usage: check_sync_first_stage.py NETLIST.v
# Exits 1 on any breach, on a netlist without such stages, and on any
# instance or pin that it cannot read.

import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^;]+);", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def main():
    if len(sys.argv) != 2:
        fail("usage: check_sync_first_stage.py NETLIST.v")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        fail(f"cannot read {sys.argv[1]}: {error}")
    if re.search(r"^\s*assign\b", text, re.M):
        fail("the netlist has assign statements, which this check does not follow")

    ports = set()
    for match in PORT.finditer(text):
        for name in match.group(3).split(","):
            ports.add(clean(name))

    # instance -> (cell, {pin: net}); net -> [(instance, pin)]
    instances = {}
    loads = defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if cell in KEYWORDS:
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            pins[pin] = clean(net)
        if not pins:
            fail(f"instance {name} of {cell}: no pin read")
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            loads[net].append((name, pin))
    if not instances:
        fail("no instance read")
    # Every statement that opens like an instance must have been read as one
    openings = sum(1 for m in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", text, re.M)
                   if m.group(1) not in KEYWORDS)
    if openings != len(instances):
        fail(f"{openings} instance statements, {len(instances)} read")

    # Output pins of the kit's cells: Y, QN, Q, GCLK, CON, SN and the macros'
    # rd_out; everything else is an input
    def is_output(cell, pin):
        return pin in {"Y", "QN", "Q", "GCLK", "CON", "SN"} or pin.startswith("rd_out")

    stages = sorted(n for n, (c, p) in instances.items() if "sync.meta" in n and "SI" in p)
    if not stages:
        fail("no synchroniser first stage with an SI pin in the netlist")

    # net -> the instance that drives it
    drivers = {}
    for inst, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if is_output(cell, pin):
                drivers[net] = inst

    def si_source(net):
        # Back through one-input delay cells and buffers, at most 12
        for _ in range(12):
            driver = drivers.get(net)
            if driver is None:
                return net
            cell, pins = instances[driver]
            if not re.match(r"^(HB\d|BUF)", cell) or set(pins) - {"A", "Y"}:
                return net
            net = pins["A"]
        return net

    breaches = 0
    for name in stages:
        cell, pins = instances[name]
        if "D" not in pins or si_source(pins["SI"]) != pins["D"]:
            print(f"FAIL {name}: SI on {pins.get('SI')}, not on D ({pins.get('D')}) or behind delay cells from it")
            breaches += 1
        # The same bit of the same synchroniser's second stage
        match = re.match(r"^(.*sync)\.meta(\[\d+\])?\$", name)
        if not match:
            fail(f"{name}: name not read")
        second = f"{match.group(1)}.q{match.group(2) or ''}$"
        outputs = [net for pin, net in pins.items() if is_output(cell, pin)]
        if not outputs:
            fail(f"{name}: no output pin")
        seen = set()
        frontier = list(outputs)
        reached = []
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in ports:
                reached.append(f"port {net}")
            for load, pin in loads[net]:
                load_cell, load_pins = instances[load]
                if is_output(load_cell, pin):
                    continue
                if SEQUENTIAL.match(load_cell):
                    reached.append(f"{load}/{pin}")
                else:
                    frontier.extend(n for p, n in load_pins.items() if is_output(load_cell, p))
        if not reached:
            print(f"FAIL {name}: its output reaches no flop")
            breaches += 1
        for end in reached:
            if not (end.startswith(second) and end.endswith("/D")):
                print(f"FAIL {name}: reaches {end}, not only the D pin of {second}*")
                breaches += 1
    if breaches:
        print(f"check_sync_first_stage: FAIL, {breaches} breaches in {len(stages)} first stages")
        sys.exit(1)
    print(f"check_sync_first_stage: PASS, {len(stages)} first stages: SI on D or behind delay cells from it, "
          "output only to the same bit's second stage D")


if __name__ == "__main__":
    main()
