#!/usr/bin/env python3
"""Usage: fit_wire_capacitance.py DEF SPEF [SPEF ...]

Least-squares fit of each routing layer's capacitance (pF/um) to the routed
lengths in the DEF and the net totals of each SPEF, for flow/corners.tcl.
"""

import collections
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_lengths(def_path):
    lengths = collections.defaultdict(collections.Counter)
    units = 1000
    in_nets = False
    name = None
    with open(def_path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            if text.startswith("NETS "):
                in_nets = True
                continue
            if text.startswith("END NETS"):
                break
            if not in_nets:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match or name is None:
                continue
            layer, rest = match.groups()
            last = None
            for x, y in POINT.findall(rest):
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[name][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    if not lengths:
        raise SystemExit(f"{def_path}: no routed nets")
    return lengths


def net_capacitances(spef_path):
    names = {}
    capacitance = {}
    with open(spef_path) as spef:
        in_map = False
        for line in spef:
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                in_map = True
                continue
            if text.startswith("*D_NET"):
                key, total = text.split()[1:3]
                capacitance[names.get(key, key)] = float(total)
                in_map = False
                continue
            if in_map and text.startswith("*") and " " in text:
                key, value = text.split(" ", 1)
                names[key] = value.replace("\\", "")
    if not capacitance:
        raise SystemExit(f"{spef_path}: no D_NET records")
    return capacitance


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    lengths = routed_lengths(sys.argv[1])
    for spef_path in sys.argv[2:]:
        capacitance = net_capacitances(spef_path)
        rows = []
        totals = []
        for name, total in capacitance.items():
            if name in lengths and sum(lengths[name][layer] for layer in LAYERS) >= 50:
                rows.append([lengths[name][layer] for layer in LAYERS])
                totals.append(total)
        if len(rows) < 100:
            raise SystemExit(f"{spef_path}: only {len(rows)} nets of 50 um or more match the DEF")
        matrix = numpy.array(rows)
        fit = numpy.linalg.lstsq(matrix, numpy.array(totals), rcond=None)[0]
        error = numpy.median(numpy.abs(matrix @ fit - totals) / totals)
        values = " ".join(f"{layer} {value:.3g}" for layer, value in zip(LAYERS, fit))
        print(f"{spef_path}: {values} pF/um ({len(rows)} nets, median error {100 * error:.1f}%)")


if __name__ == "__main__":
    main()
