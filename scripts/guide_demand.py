#!/usr/bin/env python3
# ============================================================================
# guide_demand.py  --  guides per global-routing cell against its tracks
# ============================================================================
"""Reads the text that scripts/guide_demand.tcl writes and gives, for each
routing layer, the mean of guides over tracks per global-routing cell and
the number of cells whose guides outnumber their tracks, over the die and
over each window given as X0,Y0,X1,Y1 in microns. A guide on a layer asks
for one track in each cell that it covers. The tracks are the cell's width
over the layer's pitch, without the power grid's share, so the figures
compare runs and places; they are not the global router's capacities.

    guide_demand.py guides.txt [--window NAME=X0,Y0,X1,Y1 ...]
"""
import argparse
import collections
import sys


def fail(message):
    print(f"guide_demand: FAIL {message}")
    sys.exit(1)


def read(path):
    layers, guides, die, dbu, total = {}, [], None, None, None
    with open(path) as f:
        for number, line in enumerate(f, 1):
            w = line.split()
            if not w:
                continue
            if w[0] == "dbu_per_micron" and len(w) == 2:
                dbu = int(w[1])
            elif w[0] == "die" and len(w) == 5:
                die = tuple(int(v) for v in w[1:])
            elif w[0] == "layer" and len(w) == 4:
                layers[w[1]] = (w[2], int(w[3]))
            elif w[0] == "guides" and len(w) == 2:
                total = int(w[1])
            elif len(w) == 5 and w[0] in layers:
                guides.append((w[0], *(int(v) for v in w[1:])))
            else:
                fail(f"{path}:{number}: unread line '{line.strip()}'")
    if dbu is None or die is None or total is None:
        fail(f"{path}: no units, die or guide count (cut short?)")
    if total != len(guides) or total == 0:
        fail(f"{path}: {len(guides)} guides read, {total} written")
    return layers, guides, die, dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--window", action="append", default=[])
    args = parser.parse_args()
    layers, guides, die, dbu = read(args.guides)

    # The global-routing cell is the narrow side of most guides
    widths = collections.Counter(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides)
    gcell = widths.most_common(1)[0][0]
    if gcell <= 0:
        fail("no global-routing cell size in the guides")

    demand = collections.Counter()
    for layer, x0, y0, x1, y1 in guides:
        for i in range((x0 - die[0]) // gcell, (x1 - 1 - die[0]) // gcell + 1):
            for j in range((y0 - die[1]) // gcell, (y1 - 1 - die[1]) // gcell + 1):
                demand[layer, i, j] += 1

    nx = (die[2] - die[0] + gcell - 1) // gcell
    ny = (die[3] - die[1] + gcell - 1) // gcell
    windows = [("die", 0, 0, nx, ny)]
    for text in args.window:
        try:
            name, box = text.split("=")
            x0, y0, x1, y1 = (float(v) * dbu for v in box.split(","))
        except ValueError:
            fail(f"window '{text}' is not NAME=X0,Y0,X1,Y1")
        windows.append((name, int((x0 - die[0]) // gcell), int((y0 - die[1]) // gcell),
                        int((x1 - die[0]) // gcell), int((y1 - die[1]) // gcell)))

    used = sorted({layer for layer, _, _ in demand}, key=lambda l: list(layers).index(l))
    print(f"guide_demand: {len(guides)} guides, global-routing cell {gcell / dbu:.3f} um")
    for name, i0, j0, i1, j1 in windows:
        cells = max(1, (i1 - i0) * (j1 - j0))
        parts = []
        for layer in used:
            tracks = gcell / layers[layer][1]
            loads = [demand.get((layer, i, j), 0) / tracks
                     for i in range(i0, i1) for j in range(j0, j1)]
            over = sum(1 for v in loads if v > 1.0)
            parts.append(f"{layer} {sum(loads) / cells:.2f} ({over} over)")
        print(f"{name}: " + ", ".join(parts))


if __name__ == "__main__":
    main()
