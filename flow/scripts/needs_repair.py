#!/usr/bin/env python3
"""Whether a routed level needs the repair round after detailed routing.

Reads the level's final summary (flow/scripts/stage_report.tcl and route_summary.py) for the router's violations,
and, where it is given, the summary of sign-off's timing of the routed level (eco/start_timing.tcl) for setup at
SS, with sign-off's port budgets and with those of flat timing, hold at FF, and slew and capacitance. Without the
second summary, setup and hold come from the final summary, which is the flow's own extraction. Exits 0 when any
figure misses, 1 when none does, and 2 when a figure is missing or unreadable, so that the caller fails rather
than skip the repair.
"""

import re
import sys

FINAL = {
    "setup": r"^worst setup slack slow\s+(-?[0-9.]+) ps$",
    "hold": r"^worst hold slack fast\s+(-?[0-9.]+) ps$",
    "violations": r"^detailed route violations\s+([0-9]+)$",
}
SIGNOFF = {
    "setup": r"^worst setup slack slow\s+(-?[0-9.]+) ps$",
    "flat setup": r"^worst setup slack slow over every level\s+(-?[0-9.]+) ps$",
    "hold": r"^worst hold slack fast\s+(-?[0-9.]+) ps$",
    "slew": r"^slew violations\s+([0-9]+)$",
    "capacitance": r"^capacitance violations\s+([0-9]+)$",
}


def read(path, patterns):
    with open(path) as handle:
        lines = handle.read().splitlines()
    figures = {}
    for name, pattern in patterns.items():
        found = [re.match(pattern, line) for line in lines]
        found = [match for match in found if match]
        if len(found) != 1:
            raise ValueError(f"{path}: {len(found)} lines for {name}, expected one")
        figures[name] = float(found[0].group(1))
    return figures


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: needs_repair.py FINAL_SUMMARY [SIGNOFF_TIMING]", file=sys.stderr)
        return 2
    try:
        figures = read(sys.argv[1], FINAL)
        source = "the flow's final report"
        if len(sys.argv) == 3:
            figures.update(read(sys.argv[2], SIGNOFF))
            source = "sign-off's timing"
    except (OSError, ValueError) as error:
        print(f"needs_repair: {error}", file=sys.stderr)
        return 2
    reasons = []
    for name, unit, label in (("setup", "ps at SS", "setup"), ("flat setup", "ps at SS", "setup over every level"),
                              ("hold", "ps at FF", "hold")):
        if name in figures and figures[name] < 0:
            reasons.append(f"{label} {figures[name]:+.1f} {unit}")
    for name, label in (("violations", "router violations"), ("slew", "slew violations"),
                        ("capacitance", "capacitance violations")):
        if figures.get(name, 0) > 0:
            reasons.append(f"{figures[name]:.0f} {label}")
    if reasons:
        print(f"needs_repair: by {source}: " + ", ".join(reasons))
        return 0
    shown = ", ".join(f"{name} {figures[name]:+.1f} ps" for name in ("setup", "flat setup", "hold") if name in figures)
    print(f"needs_repair: none by {source} ({shown}, 0 router violations)")
    return 1


if __name__ == "__main__":
    sys.exit(main())
