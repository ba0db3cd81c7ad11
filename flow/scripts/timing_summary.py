#!/usr/bin/env python3
"""Summarize the worst paths of an OpenSTA report_checks listing."""

import re
import sys

POINT = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack")


def read_paths(path):
    paths = []
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                current = {"start": line.split(":", 1)[1].strip(), "points": [], "slack": None}
                paths.append(current)
            elif current is None:
                continue
            elif line.startswith("Endpoint:"):
                current["end"] = line.split(":", 1)[1].strip()
            elif "data required time" in line:
                current["required"] = True
            elif "required" not in current:
                found = POINT.match(line)
                if found:
                    current["points"].append((float(found.group(2)), found.group(5), found.group(6)))
            found = SLACK.match(line)
            if found and current is not None:
                current["slack"] = float(found.group(1))
    return paths


def contributors(points):
    # A point followed by a pin of the same instance is that cell's input, whose delay is the net's
    items = []
    for index, (delay, pin, cell) in enumerate(points):
        instance = pin.rsplit("/", 1)[0]
        following = points[index + 1][1].rsplit("/", 1)[0] if index + 1 < len(points) else None
        kind = "net to" if following == instance else "cell"
        items.append((delay, f"{kind} {pin} ({cell})"))
    items.sort(key=lambda item: item[0], reverse=True)
    return items[:4]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: timing_summary.py PATHS")
    paths = read_paths(sys.argv[1])
    if not paths:
        sys.exit(f"timing_summary: no path found in {sys.argv[1]}")
    print(f"Worst {len(paths)} setup paths")
    for number, path in enumerate(paths, 1):
        if path["slack"] is None or "end" not in path:
            sys.exit(f"timing_summary: path {number} has no slack or endpoint")
        print()
        print(f"{number:2d}. slack {path['slack']:.1f} ps")
        print(f"    from {path['start']}")
        print(f"    to   {path['end']}")
        total = sum(delay for delay, _, _ in path["points"])
        print(f"    {len(path['points'])} points, {total:.1f} ps of delay; largest:")
        for delay, text in contributors(path["points"]):
            print(f"      {delay:7.1f} ps  {text}")


if __name__ == "__main__":
    main()
