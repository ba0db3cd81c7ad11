#!/usr/bin/env python3
"""Routing figures of a level from the flow's logs."""

import json
import pathlib
import re
import sys


def fail(message):
    print(f"route_summary: {message}", file=sys.stderr)
    sys.exit(1)


def read_metrics(logs, stage):
    path = logs / f"{stage}.json"
    if not path.is_file():
        fail(f"{path} is missing")
    return json.loads(path.read_text())


def metric(metrics, key, stage):
    if key not in metrics:
        fail(f"{stage} has no metric {key}")
    return metrics[key]


def overflow(logs):
    path = logs / "5_1_grt.log"
    if not path.is_file():
        fail(f"{path} is missing")
    # Take the last congestion table, which is the one after the final repair
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", path.read_text(), re.M)
    if not totals:
        fail(f"{path} has no congestion table")
    return [int(value) for value in totals[-1]]


def main():
    if len(sys.argv) != 2:
        fail("usage: route_summary.py LOG_FOLDER")
    logs = pathlib.Path(sys.argv[1])
    print(f"route_summary: reading {logs}", file=sys.stderr)

    horizontal, vertical, total = overflow(logs)
    route = read_metrics(logs, "5_2_route")
    drc = metric(route, "detailedroute__route__drc_errors", "5_2_route")
    antenna_nets = metric(route, "detailedroute__antenna__violating__nets", "5_2_route")
    diodes = metric(route, "detailedroute__antenna_diodes_count", "5_2_route")
    wire = metric(route, "detailedroute__route__wirelength", "5_2_route")

    print(f"{'global route overflow':<28} {total} ({horizontal} horizontal, {vertical} vertical)")
    print(f"{'detailed route violations':<28} {drc}")
    print(f"{'antenna violations':<28} {antenna_nets} nets, {diodes} diodes inserted")
    print(f"{'routed wire length':<28} {wire} um")


if __name__ == "__main__":
    main()
