#!/usr/bin/env python3
"""Group means of two measurements against each other: how well the first predicts the second."""

import argparse
import csv
import statistics


def read(prefix):
    return {row["driver"]: row for row in csv.DictReader(open(f"{prefix}.groups.tsv"), delimiter="\t")}


def correlation(xs, ys):
    mean_x, mean_y = statistics.mean(xs), statistics.mean(ys)
    covariance = sum((x - mean_x) * (y - mean_y) for x, y in zip(xs, ys))
    return covariance / (sum((x - mean_x) ** 2 for x in xs) * sum((y - mean_y) ** 2 for y in ys)) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="as out/grt")
    parser.add_argument("second", help="as out/routed")
    parser.add_argument("--late", type=int, default=30, help="compare the rank of this many latest groups")
    args = parser.parse_args()

    first, second = read(args.first), read(args.second)
    drivers = sorted(set(first) & set(second))
    print(f"{len(drivers)} groups in both ({len(first)} and {len(second)})")
    a = [float(first[d]["routed_ps"]) for d in drivers]
    b = [float(second[d]["routed_ps"]) for d in drivers]
    estimate = [float(first[d]["estimate_ps"]) for d in drivers]
    residual = [y - x for x, y in zip(a, b)]
    print(f"  mean {statistics.mean(a):.1f} and {statistics.mean(b):.1f} ps; second less first "
          f"{statistics.mean(residual):+.1f} ps on average, {statistics.pstdev(residual):.1f} ps standard deviation, "
          f"{min(residual):+.1f} to {max(residual):+.1f} ps")
    print(f"  correlation of the group means {correlation(a, b):.3f}; of their offsets from the estimate "
          f"{correlation([x - e for x, e in zip(a, estimate)], [y - e for y, e in zip(b, estimate)]):.3f}")
    print(f"  correlation of the estimate with the second {correlation(estimate, b):.3f}")

    # Units
    units = {}
    for d, r in zip(drivers, residual):
        units.setdefault(first[d]["unit"], []).append(r)
    print("  second less first by unit: " + ", ".join(
        f"{unit} {statistics.mean(values):+.1f} ({len(values)})" for unit, values in
        sorted(units.items(), key=lambda item: -len(item[1]))))

    # The latest groups on each side
    late_first = sorted(drivers, key=lambda d: -float(first[d]["routed_ps"]))[:args.late]
    late_second = sorted(drivers, key=lambda d: -float(second[d]["routed_ps"]))[:args.late]
    common = set(late_first) & set(late_second)
    print(f"  {len(common)} of the {args.late} latest groups in the second are among the {args.late} latest in the first")
    print("  latest in the second: driver, first, second (ps)")
    for d in late_second[:15]:
        print(f"    {d[:45]:45} {float(first[d]['routed_ps']):6.1f} {float(second[d]['routed_ps']):6.1f}"
              f"  {'*' if d in common else ''}")

    # How well a correction taken from the first would serve the second
    target = statistics.median(b)
    for label, values in (("estimate", estimate), ("first", a)):
        shift = statistics.median(values) - target
        errors = [abs(v - shift - y) for v, y in zip(values, b)]
        print(f"  {label} as a predictor of the second, after its median shift: "
              f"mean error {statistics.mean(errors):.1f} ps, 95% {sorted(errors)[len(errors) * 95 // 100]:.1f} ps,"
              f" max {max(errors):.1f} ps")


if __name__ == "__main__":
    main()
