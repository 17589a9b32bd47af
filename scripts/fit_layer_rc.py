#!/usr/bin/env python3
# Layer capacitance fit from a routed build

"""Fit each routing layer's capacitance per micron to the extracted nets of a routed build.

Usage: scripts/fit_layer_rc.py BUILD

Reads BUILD/6_final.def (routed wires) and BUILD/6_final.typ.spef (extraction at the
nominal rules, before the corners' scaling), fits every net longer than 50 um by least
squares and prints the capacitance of each layer in pF/um, as set_layer_rc takes it.
"""

import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(path):
    lengths = {}
    units = 1000.0
    in_nets = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                text = line.strip()
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    lengths[net] = {}
                    continue
                match = re.match(r"^(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)$", text)
                if net is None or not match:
                    continue
                layer, rest = match.groups()
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    if previous is None:
                        previous = (float(x), float(y))
                        continue
                    point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    lengths[net][layer] = lengths[net].get(layer, 0.0) + step / units
                    previous = point
    return lengths


def extracted_caps(path):
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                caps[names.get(name, name).replace("\\", "")] = float(total) * scale
            elif line.startswith("*"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1]
    return caps


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    build = sys.argv[1]
    print(f"Reading {build}/6_final.def and {build}/6_final.typ.spef")
    lengths = routed_lengths(f"{build}/6_final.def")
    caps = extracted_caps(f"{build}/6_final.typ.spef")

    # Fit the long nets
    rows = []
    totals = []
    for net, layers in lengths.items():
        if net in caps and sum(layers.values()) > 50:
            rows.append([layers.get(layer, 0.0) for layer in LAYERS])
            totals.append(caps[net])
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} routed nets over 50 um found with parasitics; no fit")
    matrix = np.array(rows)
    totals = np.array(totals)
    fit, *_ = np.linalg.lstsq(matrix, totals, rcond=None)
    error = np.median(np.abs(matrix @ fit - totals) / totals)
    print(f"{len(rows)} nets over 50 um, median error of the fit {100 * error:.1f}%")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} {value:.4e} pF/um ({1000 * value:.3f} fF/um)")


if __name__ == "__main__":
    main()
