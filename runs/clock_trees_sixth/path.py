#!/usr/bin/env python3
"""The tree path from the clk port to given group drivers, net by net, on the estimate and the global route."""

import argparse
import csv
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("drivers", nargs="+")
    args = parser.parse_args()

    nets = {row["net"]: row for row in csv.DictReader(open(f"{args.prefix}.nets.tsv"), delimiter="\t")}
    by_driver = {row["driver"]: row for row in nets.values()}
    wire = {}
    for line in Path(f"{args.prefix}.wire.csv").read_text().splitlines()[1:]:
        fields = line.split()
        wire[fields[1].replace("\\", "")] = dict(zip(["M1"] + LAYERS, (float(value) for value in fields[5:12])))

    for driver in args.drivers:
        chain = []
        row = by_driver.get(driver)
        while row:
            chain.append(row)
            row = nets.get(row["parent"])
        print(f"\n  {driver}: output and load mean of each net, estimate / global route (ps)")
        for row in reversed(chain):
            layers = wire.get(row["net"], {})
            text = " ".join(f"{layer}:{layers[layer]:.0f}" for layer in LAYERS if layers.get(layer, 0) >= 0.5)
            values = [float(row[key]) if row[key] else 0.0 for key in
                      ("estimate_output", "estimate_load_mean", "routed_output", "routed_load_mean")]
            print(f"  {row['net'][:34]:34} {row['master'][:19]:19} b{row['buffers']:>3} g{row['gates']:>3} f{row['flops']:>3}"
                  f"  out {values[0]:6.1f} / {values[2]:6.1f}  loads {values[1]:6.1f} / {values[3]:6.1f}"
                  f"  gap {values[3] - values[1]:+5.1f}  {text}")


if __name__ == "__main__":
    main()
