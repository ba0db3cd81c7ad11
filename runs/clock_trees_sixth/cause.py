#!/usr/bin/env python3
"""For the latest groups, the tree net on their path that gained most from the estimate."""

import argparse
import csv
from pathlib import Path

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def load(prefix):
    nets = {row["net"]: row for row in csv.DictReader(open(f"{prefix}.nets.tsv"), delimiter="\t")}
    groups = {row["driver"]: row for row in csv.DictReader(open(f"{prefix}.groups.tsv"), delimiter="\t")}
    wire = {}
    for line in Path(f"{prefix}.wire.csv").read_text().splitlines()[1:]:
        fields = line.split()
        wire[fields[1].replace("\\", "")] = dict(zip(["M1"] + LAYERS, (float(value) for value in fields[5:12])))
    return nets, groups, wire


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--worst", type=int, default=12)
    args = parser.parse_args()
    nets, groups, wire = load(args.prefix)
    by_driver = {row["driver"]: row for row in nets.values()}
    print("group driver (cell), sinks, macro pins, estimate and measured mean; the net that gained most; its wire")
    for driver, group in sorted(groups.items(), key=lambda item: -float(item[1]["routed_ps"]))[:args.worst]:
        row = by_driver.get(driver)
        best, gain_best = None, -1e9
        while row:
            parent = nets.get(row["parent"])
            if parent and parent["routed_load_mean"]:
                # Gain of the parent's stage: its driver and wire, to this row's driver input
                before = float(parent["routed_output"] or 0) - float(parent["estimate_output"] or 0)
                after = float(row["routed_output"]) - float(row["estimate_output"])
                if after - before > gain_best:
                    best, gain_best = parent, after - before
            row = parent
        layers = wire.get(best["net"], {}) if best else {}
        text = " ".join(f"{layer}:{layers[layer]:.0f}" for layer in LAYERS if layers.get(layer, 0) >= 0.5)
        print(f"  {driver[:40]:40} {group['master'][:18]:18} {int(group['sinks']):3} {int(group['macro_pins'])}"
              f" {float(group['estimate_ps']):6.1f} {float(group['routed_ps']):6.1f}  "
              f"{best['net'] if best else '-':26} {best['master'][:12] if best else '':12} b{best['buffers'] if best else ''}"
              f" +{gain_best:5.1f}  {text}")


if __name__ == "__main__":
    main()
