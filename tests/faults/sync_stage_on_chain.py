#!/usr/bin/env python3
# ============================================================================
# sync_stage_on_chain.py  --  plant a synchroniser first stage on a chain
# ============================================================================

# Deliberate test bug for scripts/check_sync_first_stage.py. The first
# cxl_sync first stage of the netlist is stitched in front of a scan flop,
# as a stitcher that does not know the synchronisers would leave it.

import re
import sys
from pathlib import Path

FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)


def pin(body, name):
    match = re.search(r"\.%s\(\s*([^()]*?)\s*\)" % name, body)
    if not match:
        sys.exit(f"fault not planted: no {name} pin in {body[:80]}")
    return match


def main():
    netlist = Path(sys.argv[1])
    text = netlist.read_text()
    flops = list(FLOP.finditer(text))
    stage = next((f for f in flops if "sync.meta" in f.group(2)), None)
    other = next((f for f in flops if "sync." not in f.group(2) and f.start() > (stage.start() if stage else 0)), None)
    if stage is None or other is None:
        sys.exit("fault not planted: no first stage or no chain flop found")

    # The first stage takes the chain flop's SI, and the chain flop takes
    # the first stage's output
    chain_in = pin(other.group(3), "SI").group(1)
    stage_out = pin(stage.group(3), "QN").group(1)
    edits = []
    for flop, net in ((stage, chain_in), (other, stage_out)):
        match = pin(flop.group(3), "SI")
        start = flop.start(3) + match.start(1)
        edits.append((start, start + len(match.group(1)), net))
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    netlist.write_text(text)
    print(f"planted: {stage.group(2).strip()} between {chain_in} and {other.group(2).strip()}")


if __name__ == "__main__":
    main()
