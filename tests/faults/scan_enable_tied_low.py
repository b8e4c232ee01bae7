#!/usr/bin/env python3
# ============================================================================
# scan_enable_tied_low.py  --  plant a chain flop with SE tied low
# ============================================================================

# Deliberate test bug for the scan shift simulation. One flop in the middle
# of chain 5 gets its SE pin tied low, so it captures D instead of shifting.

import re
import sys
from pathlib import Path

CHAIN    = 5
POSITION = 100


def main():
    netlist, chains = Path(sys.argv[1]), Path(sys.argv[2])
    flops = []
    inside = False
    for line in chains.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            inside = int(fields[1]) == CHAIN
        elif fields and inside:
            flops.append(fields[0])
    if len(flops) < POSITION:
        sys.exit(f"fault not planted: chain {CHAIN} has {len(flops)} flops")
    name = flops[POSITION - 1]

    text = netlist.read_text()
    escaped = name if re.fullmatch(r"\w+", name) else "\\" + name
    statement = re.search(r"^\s*SDF\w+\s+%s\s+\((.*?)\)\s*;" % re.escape(escaped), text, re.M | re.S)
    if not statement:
        sys.exit(f"fault not planted: {name} not found in {netlist}")
    enable = re.search(r"\.SE\(\s*([^()]*?)\s*\)", statement.group(1))
    if not enable:
        sys.exit(f"fault not planted: {name} has no SE pin")
    start = statement.start(1) + enable.start(1)
    text = text[:start] + "1'b0" + text[start + len(enable.group(1)):]
    netlist.write_text(text)
    print(f"planted: SE of {name}, flop {POSITION} of chain {CHAIN}, tied low")


if __name__ == "__main__":
    main()
