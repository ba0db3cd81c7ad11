#!/usr/bin/env python3
"""Resistance and capacitance per um of each layer, from the routed extraction of the clock tree's nets."""

import argparse
import csv
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
PLATFORM = {"M2": (46.2, 0.185), "M3": (36.3, 0.154), "M4": (20.3, 0.189), "M5": (19.3, 0.172),
            "M6": (11.9, 0.176), "M7": (12.5, 0.147)}


def read_spef(path, wanted):
    names = {}
    totals = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    section = None
                elif line.startswith("*"):
                    key, _, name = line.strip().partition(" ")
                    name = name.replace("\\", "")
                    if name in wanted:
                        names[key] = name
                    continue
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key)
                if current:
                    totals[current] = [float(cap) * 1000.0, 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    totals[current][1] += float(fields[3])
    return totals


def solve(rows, values):
    """Least squares of values on rows (lists over LAYERS), by the normal equations."""
    size = len(LAYERS)
    matrix = [[sum(r[i] * r[j] for r in rows) for j in range(size)] for i in range(size)]
    vector = [sum(r[i] * v for r, v in zip(rows, values)) for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda k: abs(matrix[k][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        vector[i], vector[pivot] = vector[pivot], vector[i]
        for k in range(i + 1, size):
            factor = matrix[k][i] / matrix[i][i]
            for j in range(i, size):
                matrix[k][j] -= factor * matrix[i][j]
            vector[k] -= factor * vector[i]
    result = [0.0] * size
    for i in reversed(range(size)):
        result[i] = (vector[i] - sum(matrix[i][j] * result[j] for j in range(i + 1, size))) / matrix[i][i]
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="routed measurement, as out/routed")
    parser.add_argument("spef")
    parser.add_argument("--shortest", type=float, default=10.0, help="leave out nets with less wire, in um")
    args = parser.parse_args()

    wire = {}
    for line in Path(f"{args.prefix}.wire.csv").read_text().splitlines()[1:]:
        fields = line.split()
        lengths = dict(zip(["M1"] + LAYERS, (float(value) for value in fields[5:12])))
        if sum(lengths[layer] for layer in LAYERS) >= args.shortest:
            wire[fields[1].replace("\\", "")] = [lengths[layer] for layer in LAYERS]
    # Fit each net's total capacitance and summed resistance to its wire on each layer, by least squares without
    # an intercept. The summed resistance also holds the vias, so it reads high.
    totals = read_spef(args.spef, set(wire))
    nets = sorted(set(wire) & set(totals))
    rows = [wire[net] for net in nets]
    capacitance = solve(rows, [totals[net][0] for net in nets])
    resistance = solve(rows, [totals[net][1] for net in nets])
    print(f"{len(nets)} tree nets with at least {args.shortest:.0f} um of routed wire")
    print("layer  wire um   C fF/um (platform)   R ohm/um with vias (platform)")
    for index, layer in enumerate(LAYERS):
        length = sum(row[index] for row in rows)
        print(f"{layer:5} {length:8.0f}  {capacitance[index]:6.3f} ({PLATFORM[layer][1]:.3f})"
              f"        {resistance[index]:6.1f} ({PLATFORM[layer][0]:.1f})")


if __name__ == "__main__":
    main()
