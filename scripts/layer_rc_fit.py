#!/usr/bin/env python3
# ============================================================================
# layer_rc_fit.py  --  wire capacitance per layer fitted to extraction
# ============================================================================
"""Fits each routing layer's capacitance per micron to the extracted SPEF of
a routed database, from the lengths that wire_lengths.tcl writes, and prints
set_layer_rc lines for flow/wire_rc.tcl. A layer keeps the platform's value
where the fit is lower. Nets shorter than 20 um are left out."""

import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PLATFORM = {  # setRC.tcl of the platform: ohm/um, fF/um
    "M2": (46.2311, 0.184542), "M3": (36.3251, 0.153955), "M4": (20.3083, 0.189434),
    "M5": (19.3005, 0.171593), "M6": (11.8619, 0.176146), "M7": (12.5311, 0.147030),
}


def read_spef(path):
    names, totals = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, total = line.split()
                totals[names.get(key, key)] = float(total) * 1000.0
    if not totals:
        sys.exit(f"layer_rc_fit: no nets in {path}")
    return totals


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layer_rc_fit.py LENGTHS SPEF")
    totals = read_spef(sys.argv[2])
    rows, caps = [], []
    for line in open(sys.argv[1]):
        fields = line.split()
        name = fields[0].replace("\\", "")
        lengths = dict(zip(fields[2::2], map(float, fields[3::2])))
        row = [lengths.get(layer, 0.0) / 1000.0 for layer in LAYERS]
        if name in totals and sum(row) >= 20.0:
            rows.append(row)
            caps.append(totals[name])
    if len(rows) < 1000:
        sys.exit(f"layer_rc_fit: only {len(rows)} nets matched the SPEF")
    fit, _, _, _ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(caps), rcond=None)
    print(f"# {len(rows)} nets of 20 um or more")
    for layer, value in zip(LAYERS, fit):
        resistance, capacitance = PLATFORM[layer]
        chosen = max(value, capacitance)
        print(f"set_layer_rc -layer {layer} -resistance {resistance / 1000.0:.5E} "
              f"-capacitance {chosen:.4f}   ;# fit {value:.4f}, platform {capacitance:.4f}")


if __name__ == "__main__":
    main()
