#!/usr/bin/env python3
"""Checks of the slice views, corrected by flat timing, for the top's ECO round.

The slice's views come from OpenSTA's write_timing_model, which leaves out the timing derates: the setup and hold
values of each input pin are those of the slice's paths without OCV, while sign-off and flat timing derate every
cell and wire inside the slice by 5%. Flat timing of the start database (scripts/flat_timing.py --table-only) gives,
for each slice placement and pin group, the worst setup slack at SS and hold slack at FF with the views and flat.
Where the views read more slack than flat timing, this script writes a Tcl file of set_assigned_check commands
that raise the view's check at each pin of that group by the difference, setup at the slow corner and hold at the
fast corner, so that the round repairs the paths that flat timing fails. Groups where the views read less slack are
left as the views give them, and output pins, whose arcs are delays and not checks, are not corrected.
"""

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"(u_slice\d+)\s+(\S+) (in|out)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")
HEADER = "placement  group"
CHECK = re.compile(r'timing_type : (setup_rising|hold_rising);\s*'
                   r'rise_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}\s*'
                   r'fall_constraint\(scalar\) \{\s*values\("([-\d.]+)"\);\s*\}')


class CorrectionError(Exception):
    pass


def read_table(path):
    """Rows of the pin group table: (copy, group) of input groups, with their setup and hold differences."""
    rows = {}
    started = False
    for line in Path(path).read_text().splitlines():
        if line.startswith(HEADER):
            started = True
            continue
        if not started or not line.strip():
            continue
        match = ROW.fullmatch(line.strip())
        if not match:
            raise CorrectionError(f"unparsed line in {path}: {line}")
        copy, group, direction = match.group(1, 2, 3)
        setup, hold = (None if text == "-" else float(text) for text in match.group(7, 10))
        rows[copy, group, direction] = (int(match.group(4)), setup, hold)
    if not rows:
        raise CorrectionError(f"{path} has no pin group rows")
    return rows


def read_groups(path):
    """The pins of each group, as scripts/flat_timing.py wrote them."""
    groups = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) < 4:
            raise CorrectionError(f"unparsed line in {path}: {line}")
        copy, group, direction, *pins = fields
        if direction not in ("input", "output"):
            raise CorrectionError(f"unparsed line in {path}: {line}")
        groups[copy, group, direction[:-3]] = pins
    if not groups:
        raise CorrectionError(f"{path} has no pin groups")
    return groups


def read_checks(path):
    """The scalar setup and hold values of each input pin of a view, rise and fall."""
    text = Path(path).read_text()
    checks = {}
    for match in re.finditer(r'\bpin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        # The pin's group ends at the next pin or bus
        following = re.search(r'\b(?:pin|bus)\("', text[match.end():])
        body = text[match.end():match.end() + following.start()] if following else text[match.end():]
        if "direction : input;" not in body:
            continue
        for kind, rise, fall in CHECK.findall(body):
            checks[name, kind.split("_")[0]] = (float(rise), float(fall))
    if not checks:
        raise CorrectionError(f"{path} has no scalar setup or hold checks on its input pins")
    return checks


def corrections(table, groups, setup_checks, hold_checks):
    """set_assigned_check lines and a summary line for each corrected group."""
    lines, summary = [], []
    for key, pins in groups.items():
        copy, group, direction = key
        if key not in table:
            raise CorrectionError(f"the table has no row for {copy} {group} {direction}")
        count, setup, hold = table[key]
        if count != len(pins):
            raise CorrectionError(f"{copy} {group}: {count} pins in the table and {len(pins)} in the groups")
        if direction != "in":
            continue
        for check, difference, checks, corner in (("setup", setup, setup_checks, "slow"),
                                                  ("hold", hold, hold_checks, "fast")):
            if difference is None or difference <= 0:
                continue
            # A pin that no path reaches has no check in the view, as test_mode held at 0
            corrected = 0
            for pin in pins:
                if (pin, check) not in checks:
                    continue
                for edge, value in zip(("rise", "fall"), checks[pin, check]):
                    lines.append(f"set_assigned_check -{check} -corner {corner} -clock rise -{edge} "
                                 f"-from [get_pins {copy}/clk] -to [get_pins {{{copy}/{pin}}}] "
                                 f"{value + difference:.3f}")
                corrected += 1
            if corrected:
                summary.append(f"{copy} {group} {check} +{difference:.2f} ps at {corrected} pins")
    return lines, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", required=True, help="groups.txt of scripts/flat_timing.py")
    parser.add_argument("--groups", required=True, help="pin_groups.txt of scripts/flat_timing.py")
    parser.add_argument("--slow", required=True, help="the slice's view at SS")
    parser.add_argument("--fast", required=True, help="the slice's view at FF")
    parser.add_argument("--out", required=True, help="the Tcl file to write")
    args = parser.parse_args()
    try:
        lines, summary = corrections(read_table(args.table), read_groups(args.groups),
                                     read_checks(args.slow), read_checks(args.fast))
    except (CorrectionError, OSError) as error:
        print(f"view_corrections: FAIL: {error}")
        return 1
    head = [f"# Generated by eco/view_corrections.py from {args.table}, {args.groups}, {args.slow} and {args.fast}",
            "# The slice views' input checks raised by the difference between the views and flat timing",
            *(f"# {line}" for line in summary)]
    Path(args.out).write_text("\n".join(head + lines) + "\n")
    for line in summary:
        print(f"view_corrections: {line}")
    print(f"view_corrections: {len(lines)} checks in {len(summary)} groups written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
