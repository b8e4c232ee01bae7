#!/usr/bin/env python3
# ============================================================================
# drc_map.py  --  where the detailed router's violations lie
# ============================================================================
"""Reads a report that detailed_route writes with -output_drc and counts
its violations by type and layer, and in squares of the die (20 um by
default), printed with the north edge at the top.

    drc_map.py build/flow/5_route_drc.rpt [--square UM] [--die W,H]
"""
import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
BBOX = re.compile(r"^\s*bbox = \( *([-\d.]+), *([-\d.]+) *\) - \( *([-\d.]+), *([-\d.]+) *\) on Layer (\S+)\s*$")
DETAIL = re.compile(r"^\s+(srcs|congestion information|comment):")


def fail(message):
    print(f"drc_map: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=20.0)
    parser.add_argument("--die", default="280.8,211.14")
    args = parser.parse_args()
    width, height = (float(v) for v in args.die.split(","))

    violations = []
    kind = None
    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.report}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = TYPE.match(line)
        if match:
            kind = match.group(1).strip()
            continue
        match = BBOX.match(line)
        if match:
            if kind is None:
                fail(f"{args.report}:{number}: box before any violation type")
            x0, y0, x1, y1 = (float(v) for v in match.groups()[:4])
            violations.append((kind, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
            kind = None
            continue
        if DETAIL.match(line):
            continue
        fail(f"{args.report}:{number}: unread line '{line.strip()}'")
    if kind is not None:
        fail(f"{args.report}: the last violation has no box (cut short?)")

    print(f"drc_map: {len(violations)} violations in {args.report}")
    by_kind = collections.Counter((k, l) for k, l, _, _ in violations)
    for (k, l), n in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"  {n:6d}  {k} on {l}")
    columns = int(width // args.square) + 1
    rows = int(height // args.square) + 1
    grid = collections.Counter((min(int(x // args.square), columns - 1),
                                min(int(y // args.square), rows - 1))
                               for _, _, x, y in violations)
    print(f"per {args.square:g} um square, north at the top (left column: y of the square's bottom)")
    for j in reversed(range(rows)):
        print(f"{j * args.square:6.0f} " + "".join(f"{grid.get((i, j), 0):6d}" for i in range(columns)))
    print("       " + "".join(f"{i * args.square:6.0f}" for i in range(columns)))


if __name__ == "__main__":
    main()
