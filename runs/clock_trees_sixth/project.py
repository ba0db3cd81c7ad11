#!/usr/bin/env python3
"""A change on the global route carried over to the routed extraction."""

import argparse
import csv
import statistics


def read(prefix):
    return {row["pin"]: row for row in csv.DictReader(open(f"{prefix}.sinks.tsv"), delimiter="\t")}


def slices(prefix):
    return list(csv.DictReader(open(f"{prefix}.slices.tsv"), delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="global route before the change, as out/grt")
    parser.add_argument("after", help="global route after the change, as out/balance")
    parser.add_argument("routed", help="routed extraction before the change, as out/routed")
    parser.add_argument("--slice-clock", default="abstract/dje_slice_clock_SS.txt")
    args = parser.parse_args()

    # Move each sink's routed arrival by what the change moved it on the global route. This holds only while the
    # change leaves the routed wires of the sink's path as they were, as a balancing cell taken out at a gate's
    # clock pin does, so the figures are a projection, not a routed result.
    before, after, routed = read(args.before), read(args.after), read(args.routed)
    late, early = [], []
    for pin, row in routed.items():
        late.append(float(row["routed_late"]) + float(after[pin]["routed_late"]) - float(before[pin]["routed_late"]))
        early.append(float(row["routed_early"]) + float(after[pin]["routed_early"]) - float(before[pin]["routed_early"]))
    late.sort()
    count = len(late)
    clock = dict(line.split() for line in open(args.slice_clock))
    pins = slices(args.routed)
    flop_late = max(float(p["routed_late"]) for p in pins) + float(clock["late_max"])
    flop_low = min(float(p["routed_late"]) for p in pins) + float(clock["late_min"])
    flop_early = min(float(p["routed_early"]) for p in pins) + float(clock["early_min"])
    print(f"projected routed top late {late[0]:.1f}, 2% {late[count * 2 // 100]:.1f}, median {late[count // 2]:.1f},"
          f" 98% {late[count * 98 // 100]:.1f}, max {late[-1]:.1f} ps (spread {late[-1] - late[0]:.1f} ps),"
          f" mean {statistics.mean(late):.1f}, early min {min(early):.1f} ps")
    print(f"routed slice flops {flop_low:.1f} to {flop_late:.1f} ps, early min {flop_early:.1f} ps")
    high = max(late[-1], flop_late)
    low = min(min(early), flop_early)
    print(f"projected every level: insertion {high:.1f} ps, skew {high - low:.1f} ps")


if __name__ == "__main__":
    main()
