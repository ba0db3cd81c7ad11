#!/usr/bin/env python3
"""Clock groups of one measurement: spreads, units, layers and the combined figure."""

import argparse
import csv
import statistics
from pathlib import Path

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def read_tsv(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_wire(path):
    wire = {}
    for line in Path(path).read_text().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 14:
            continue
        net = fields[1].replace("\\", "")
        lengths = [float(value) for value in fields[5:12]]
        wire[net] = {"total": float(fields[2]), "vias": int(fields[4]), **dict(zip(LAYERS, lengths))}
    return wire


def read_slice_clock(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        key, value = line.split()
        values[key] = float(value)
    return values


def spread(values):
    values = sorted(values)
    count = len(values)
    return (values[0], values[count * 2 // 100], values[count // 2], values[count * 98 // 100], values[-1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="measurement prefix, as out/grt")
    parser.add_argument("--slice-clock", default="abstract/dje_slice_clock_SS.txt")
    parser.add_argument("--late", type=float, default=None, help="count the top's sinks after this late arrival")
    parser.add_argument("--worst", type=int, default=25)
    args = parser.parse_args()

    groups = read_tsv(f"{args.prefix}.groups.tsv")
    sinks = read_tsv(f"{args.prefix}.sinks.tsv")
    slices = read_tsv(f"{args.prefix}.slices.tsv")
    wire = read_wire(f"{args.prefix}.wire.csv")
    slice_clock = read_slice_clock(args.slice_clock)

    print(f"{args.prefix}: {len(groups)} groups, {len(sinks)} sinks of the top")
    for side, label in (("estimate", "estimate"), ("routed", "measured")):
        late = [float(sink[f"{side}_late"]) for sink in sinks]
        early = [float(sink[f"{side}_early"]) for sink in sinks]
        low, p2, median, p98, high = spread(late)
        print(f"  {label:8} top late {low:6.1f} 2% {p2:6.1f} median {median:6.1f} 98% {p98:6.1f} max {high:6.1f}"
              f"  spread {high - low:5.1f}  mean {statistics.mean(late):6.1f}  early min {min(early):6.1f}")
        slice_late = [float(entry[f"{side}_late"]) for entry in slices]
        slice_early = [float(entry[f"{side}_early"]) for entry in slices]
        flop_low = min(slice_late) + slice_clock["late_min"]
        flop_high = max(slice_late) + slice_clock["late_max"]
        flop_mean = statistics.mean(slice_late) + slice_clock["late_mean"]
        flop_early = min(slice_early) + slice_clock["early_min"]
        print(f"  {label:8} slice pins late {min(slice_late):6.1f} to {max(slice_late):6.1f}; slice flops "
              f"{flop_low:6.1f} to {flop_high:6.1f} mean {flop_mean:6.1f} early min {flop_early:6.1f}")
        every_high = max(high, flop_high)
        every_early = min(min(early), flop_early)
        print(f"  {label:8} every level: insertion {every_high:6.1f}, skew {every_high - every_early:6.1f}"
              f" (latest late {'top' if high >= flop_high else 'slice'}, earliest early"
              f" {'top' if min(early) <= flop_early else 'slice'})")
        if args.late is not None:
            after = [sink for sink in sinks if float(sink[f"{side}_late"]) > args.late]
            units = {}
            for sink in after:
                unit = sink["pin"].split(".")[0].split("/")[0]
                units[unit] = units.get(unit, 0) + 1
            print(f"  {label:8} {len(after)} top sinks after {args.late:.0f} ps: "
                  + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items(), key=lambda item: -item[1])))

    differences = [float(group["difference_ps"]) for group in groups]
    average = statistics.mean(differences)
    deviation = statistics.pstdev(differences)
    within = sum(1 for value in differences if abs(value - average) <= 5.0)
    print(f"  measured less estimate over the groups: {average:+.1f} ps on average, {deviation:.1f} ps standard "
          f"deviation, {min(differences):+.1f} to {max(differences):+.1f} ps; {within} within 5 ps of the average")

    # Units
    print("\n  unit            groups  est mean  grt mean  grt-est  stage est  stage grt  leaf wire  M2+M3  M4+M5  M6+M7")
    units = {}
    for group in groups:
        units.setdefault(group["unit"], []).append(group)
    for unit, members in sorted(units.items(), key=lambda item: -statistics.mean(float(g["difference_ps"]) for g in item[1])):
        total = {layer: sum(wire.get(g["net"], {}).get(layer, 0.0) for g in members) for layer in LAYERS}
        length = sum(total.values())
        share = (lambda *names: 100.0 * sum(total[name] for name in names) / length if length else 0.0)
        print(f"  {unit:15} {len(members):6} {statistics.mean(float(g['estimate_ps']) for g in members):9.1f}"
              f" {statistics.mean(float(g['routed_ps']) for g in members):9.1f}"
              f" {statistics.mean(float(g['difference_ps']) for g in members):+8.1f}"
              f" {statistics.mean(float(g['estimate_ps']) - float(g['estimate_input_ps']) for g in members):10.1f}"
              f" {statistics.mean(float(g['routed_ps']) - float(g['routed_input_ps']) for g in members):10.1f}"
              f" {length:8.0f} um {share('M2', 'M3'):5.0f}% {share('M4', 'M5'):5.0f}% {share('M6', 'M7'):5.0f}%")

    # Leaf wire by layer
    total = {layer: sum(entry[layer] for entry in wire.values()) for layer in LAYERS}
    length = sum(total.values())
    print(f"\n  tree nets: {len(wire)} nets, {length:.0f} um; "
          + ", ".join(f"{layer} {100.0 * total[layer] / length:.0f}%" for layer in LAYERS if total[layer]))

    # Latest groups
    print(f"\n  latest {args.worst} groups as measured")
    print("  driver                              master              unit          sinks mac  est    grt    diff  stage  input  span  wire   M2+M3 M4+M5 M6+M7 slew")
    for group in sorted(groups, key=lambda g: -float(g["routed_ps"]))[:args.worst]:
        net = wire.get(group["net"], {})
        length = net.get("total", 0.0) or 1e-9
        layers = [100.0 * (net.get(a, 0.0) + net.get(b, 0.0)) / length for a, b in (("M2", "M3"), ("M4", "M5"), ("M6", "M7"))]
        print(f"  {group['driver'][:35]:35} {group['master'][:19]:19} {group['unit'][:13]:13} {int(group['sinks']):5}"
              f" {int(group['macro_pins']):3} {float(group['estimate_ps']):6.1f} {float(group['routed_ps']):6.1f}"
              f" {float(group['difference_ps']):+6.1f} {float(group['routed_ps']) - float(group['routed_input_ps']):6.1f}"
              f" {float(group['routed_input_ps']):6.1f} {float(group['span_um']):5.0f} {net.get('total', 0.0):6.1f}"
              f" {layers[0]:5.0f} {layers[1]:5.0f} {layers[2]:5.0f} {float(group['routed_slew_ps']):5.1f}")


if __name__ == "__main__":
    main()
