#!/usr/bin/env python3
"""Whether a routed level needs the repair round after detailed routing.

Reads the final summary that flow/scripts/stage_report.tcl and route_summary.py write (the flow's own extraction,
which gave the same worst setup and hold as sign-off on the levels of signoff_run10) and exits 0 when setup at SS
or hold at FF is under zero or the detailed route left violations, 1 when none of them is, and 2 when a figure is
missing or unreadable, so that the caller fails rather than skip the repair.
"""

import re
import sys

FIGURES = {
    "setup": r"^worst setup slack slow\s+(-?[0-9.]+) ps$",
    "hold": r"^worst hold slack fast\s+(-?[0-9.]+) ps$",
    "violations": r"^detailed route violations\s+([0-9]+)$",
}


def read(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for name, pattern in FIGURES.items():
        found = [re.match(pattern, line) for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} lines for {name}, expected one")
        figures[name] = float(found[0].group(1))
    return figures


def main():
    if len(sys.argv) != 2:
        print("usage: needs_repair.py SUMMARY", file=sys.stderr)
        return 2
    try:
        figures = read(sys.argv[1])
    except (OSError, ValueError) as error:
        print(f"needs_repair: {error}", file=sys.stderr)
        return 2
    reasons = []
    if figures["setup"] < 0:
        reasons.append(f"setup {figures['setup']:+.1f} ps at SS")
    if figures["hold"] < 0:
        reasons.append(f"hold {figures['hold']:+.1f} ps at FF")
    if figures["violations"] > 0:
        reasons.append(f"{figures['violations']:.0f} router violations")
    if reasons:
        print("needs_repair: " + ", ".join(reasons))
        return 0
    print(f"needs_repair: none (setup {figures['setup']:+.1f} ps, hold {figures['hold']:+.1f} ps, 0 router violations)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
