#!/usr/bin/env python3
"""Clock tree nets of one measurement by kind: wire, layers and wire delay on the estimate and the global route."""

import argparse
import csv
import statistics
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_wire(path):
    wire = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 14:
            continue
        wire[fields[1].replace("\\", "")] = dict(zip(LAYERS, (float(value) for value in fields[5:12])))
    return wire


def kind(net):
    if int(net["flops"]) or int(net["macros"]):
        return "flops or macros"
    if int(net["gates"]):
        return "gates (and buffers)" if int(net["buffers"]) else "gates only"
    if int(net["slices"]):
        return "slice pin"
    return "buffers only"


def number(text):
    return float(text) if text else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--worst", type=int, default=15)
    args = parser.parse_args()

    nets = list(csv.DictReader(open(f"{args.prefix}.nets.tsv"), delimiter="\t"))
    wire = read_wire(f"{args.prefix}.wire.csv")

    print("  kind                 nets  wire um   M2+M3  M4+M5  M6+M7  wire delay est  grt  grt-est  (mean, max over nets)")
    kinds = {}
    for net in nets:
        kinds.setdefault(kind(net), []).append(net)
    for name, members in kinds.items():
        total = {layer: sum(wire.get(net["net"], {}).get(layer, 0.0) for net in members) for layer in LAYERS}
        length = sum(total.values()) or 1e-9
        delays = []
        for net in members:
            values = [number(net[key]) for key in ("estimate_output", "estimate_load_mean", "routed_output", "routed_load_mean")]
            if None in values:
                continue
            delays.append((values[1] - values[0], values[3] - values[2]))
        est = statistics.mean(d[0] for d in delays) if delays else 0
        grt = statistics.mean(d[1] for d in delays) if delays else 0
        worst = max((d[1] - d[0] for d in delays), default=0)
        print(f"  {name:20} {len(members):5} {sum(total.values()):8.0f} {100 * (total['M2'] + total['M3']) / length:6.0f}%"
              f" {100 * (total['M4'] + total['M5']) / length:5.0f}% {100 * (total['M6'] + total['M7']) / length:5.0f}%"
              f" {est:10.1f} {grt:6.1f} {grt - est:+7.1f} {worst:+7.1f}")

    print(f"\n  nets whose wire delay grows most from the estimate to the global route")
    rows = []
    for net in nets:
        values = [number(net[key]) for key in ("estimate_output", "estimate_load_mean", "routed_output", "routed_load_mean",
                                               "estimate_load_max", "routed_load_max")]
        if None in values:
            continue
        rows.append((values[3] - values[2] - (values[1] - values[0]), net, values))
    for growth, net, values in sorted(rows, key=lambda row: -row[0])[:args.worst]:
        layers = wire.get(net["net"], {})
        length = sum(layers.values())
        print(f"  {net['net'][:40]:40} {net['master'][:18]:18} d{net['depth']:>2} b{net['buffers']:>3} g{net['gates']:>3}"
              f" f{net['flops']:>3} m{net['macros']} wire {length:6.1f} um "
              + " ".join(f"{layer}:{layers[layer]:.0f}" for layer in LAYERS if layers.get(layer))
              + f"  delay est {values[1] - values[0]:5.1f} grt {values[3] - values[2]:5.1f} (+{growth:.1f})"
              f"  load max est {values[4]:.1f} grt {values[5]:.1f}")


if __name__ == "__main__":
    main()
