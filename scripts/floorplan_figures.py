#!/usr/bin/env python3
"""Floorplan figures of the slice and the top."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = """\
read_db {%s}
set block [ord::get_db_block]
puts "DBU [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts "MACRO [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  } else {
    incr count([$master getName])
  }
}
foreach name [lsort [array names count]] {
  set master [[ord::get_db] findMaster $name]
  puts "CELL $name [$master getType] [$master getWidth] [$master getHeight] $count($name)"
}
puts "DUMP DONE"
"""

# Swap the end slices, move u_slice1 east and turn u_slice2, so that every top check must fail
DAMAGE_TOP = """\
read_db {%s}
set block [ord::get_db_block]
set west [$block findInst u_slice0]
set east [$block findInst u_slice3]
$west setPlacementStatus PLACED
$east setPlacementStatus PLACED
set west_location [$west getLocation]
set east_location [$east getLocation]
$west setLocation {*}$east_location
$east setLocation {*}$west_location
set moved [$block findInst u_slice1]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x + 20 * [$block getDbUnitsPerMicron]}] $y
set turned [$block findInst u_slice2]
$turned setPlacementStatus PLACED
$turned setOrient MX
write_db {%s}
"""

# Remove every third standard cell, so that the utilization must fall out of its band
DAMAGE_SLICE = """\
read_db {%s}
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]] && [incr index] %% 3 == 0} {
    odb::dbInst_destroy $inst
  }
}
write_db {%s}
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"floorplan_figures: {text}", flush=True)


def openroad(script_text, work, name, time_limit):
    script = work / f"{name}.tcl"
    script.write_text(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran out of its {time_limit} s")
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    (work / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"openroad exited with {result.returncode}: {result.stderr.strip()[-300:]}")
    return result.stdout.splitlines()


def read_database(odb, work, name, time_limit):
    if not Path(odb).is_file():
        raise CheckError(f"{odb} does not exist")
    say(f"reading {odb}")
    lines = openroad(DUMP % Path(odb).resolve(), work, name, time_limit)
    if "DUMP DONE" not in lines:
        raise CheckError(f"openroad did not dump {odb} to the end")
    figures = {"macros": [], "cells": []}
    for line in lines:
        fields = line.split()
        if not fields or fields[0] not in ("DBU", "DIE", "CORE", "MACRO", "CELL"):
            continue
        try:
            if fields[0] == "DBU":
                figures["dbu"] = int(fields[1])
            elif fields[0] in ("DIE", "CORE"):
                figures[fields[0].lower()] = tuple(int(value) for value in fields[1:5])
            elif fields[0] == "MACRO":
                figures["macros"].append((fields[1], fields[2], fields[3], tuple(int(value) for value in fields[4:8])))
            else:
                figures["cells"].append((fields[1], fields[2], int(fields[3]) * int(fields[4]) * int(fields[5])))
        except (IndexError, ValueError):
            raise CheckError(f"unparsed line: {line}")
    for key in ("dbu", "die", "core"):
        if key not in figures:
            raise CheckError(f"the dump of {odb} has no {key}")
    return figures


def union_area(boxes):
    # Add up the union of rectangles on compressed coordinates
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if any(box[0] <= left and right <= box[2] and box[1] <= bottom and top <= box[3] for box in boxes):
                area += (right - left) * (top - bottom)
    return area


def standard_cell(name, kind):
    return kind.startswith("CORE") and kind not in PHYSICAL_TYPES and not PHYSICAL_NAMES.match(name)


def check_slice(figures, target, tolerance, halo):
    dbu = figures["dbu"]
    core = figures["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Take the macros and their halos, clipped to the core, out of the core area
    blocked = []
    for name, master, orient, box in figures["macros"]:
        grown = (max(core[0], box[0] - halo * dbu), max(core[1], box[1] - halo * dbu),
                 min(core[2], box[2] + halo * dbu), min(core[3], box[3] + halo * dbu))
        blocked.append(grown)
        say(f"macro {name} ({master}, {orient}) at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) um")
    free_area = core_area - union_area(blocked)
    cell_area = sum(area for name, kind, area in figures["cells"] if standard_cell(name, kind))
    tap_area = sum(area for name, kind, area in figures["cells"] if not standard_cell(name, kind))
    if free_area <= 0 or cell_area == 0:
        raise CheckError("the slice has no free core area or no standard cells")
    utilization = cell_area / free_area
    square = dbu * dbu
    say(f"core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, {core_area / square:.1f} um2, "
        f"{free_area / square:.1f} um2 free of macros and {halo} um halos")
    say(f"standard cells {cell_area / square:.1f} um2 without taps and fill ({tap_area / square:.1f} um2 of those)")
    say(f"utilization {100 * utilization:.1f}%, target {100 * target:.0f}% within {100 * tolerance:.0f} points")
    return abs(utilization - target) <= tolerance


def check_top(figures, channel_limit, ratio_low, ratio_high):
    dbu = figures["dbu"]
    die = figures["die"]
    passed = True
    width = (die[2] - die[0]) / dbu
    height = (die[3] - die[1]) / dbu
    ratio = width / height
    say(f"die {width:.2f} x {height:.2f} um, width over height {ratio:.3f} (band {ratio_low} to {ratio_high})")
    if not ratio_low <= ratio <= ratio_high:
        say("the outline ratio is out of its band")
        passed = False

    # Find the slices and order them from west to east
    slices = {name: (orient, box) for name, master, orient, box in figures["macros"] if name in SLICES}
    missing = [name for name in SLICES if name not in slices]
    if missing:
        raise CheckError(f"the top has no {', '.join(missing)}")
    west_to_east = sorted(SLICES, key=lambda name: slices[name][1][0])
    for name in SLICES:
        orient, box = slices[name]
        say(f"{name} {orient} at ({box[0] / dbu:.2f}, {box[1] / dbu:.2f}) to ({box[2] / dbu:.2f}, {box[3] / dbu:.2f}) um")
    if list(west_to_east) != list(SLICES):
        say(f"the slices stand as {' '.join(west_to_east)} from west to east")
        passed = False
    orients = {slices[name][0] for name in SLICES}
    if len(orients) != 1:
        say(f"the slices have different orientations: {' '.join(sorted(orients))}")
        passed = False

    # Measure each channel between neighbours
    for west, east in zip(west_to_east, west_to_east[1:]):
        channel = (slices[east][1][0] - slices[west][1][2]) / dbu
        verdict = "ok" if 0 < channel <= channel_limit else "out of range"
        say(f"channel {west} to {east}: {channel:.2f} um, {verdict} (at most {channel_limit} um)")
        if verdict != "ok":
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser(description="Utilization of the slice and the top's outline and channels")
    parser.add_argument("--slice", dest="slice_odb", help="placed slice database")
    parser.add_argument("--top", dest="top_odb", help="placed top database")
    parser.add_argument("--target", type=float, default=0.52, help="slice utilization at the start")
    parser.add_argument("--tolerance", type=float, default=0.03, help="allowed difference from the target")
    parser.add_argument("--halo", type=float, default=1.0, help="macro halo in um, used where the database has none")
    parser.add_argument("--channel", type=float, default=12.0, help="widest channel between slices in um")
    parser.add_argument("--ratio", type=float, nargs=2, default=(1.8, 2.2), help="band of width over height")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each openroad run")
    parser.add_argument("--selftest", action="store_true", help="run on damaged copies, each of which must fail")
    args = parser.parse_args()

    work = ROOT / "build" / "checks" / "floorplan"
    work.mkdir(parents=True, exist_ok=True)
    if not args.slice_odb and not args.top_odb:
        say("give --slice, --top or both")
        print("FAIL")
        return 1
    results = []
    try:
        if args.slice_odb:
            odb = args.slice_odb
            if args.selftest:
                odb = work / "damaged_slice.odb"
                say(f"writing {odb} with every third standard cell removed")
                openroad(DAMAGE_SLICE % (Path(args.slice_odb).resolve(), odb), work, "damage_slice", args.time_limit)
            results.append(("slice", check_slice(read_database(odb, work, "slice", args.time_limit),
                                                 args.target, args.tolerance, args.halo)))

            # Show the figure before taps and repair buffers too, when the macro placement database lies beside it
            floorplan = Path(args.slice_odb).parent / "2_2_floorplan_macro.odb"
            if floorplan.is_file() and not args.selftest:
                say("for comparison only, the database after macro placement, before taps and repair:")
                check_slice(read_database(floorplan, work, "floorplan", args.time_limit), args.target, args.tolerance, args.halo)
        if args.top_odb:
            odb = args.top_odb
            if args.selftest:
                odb = work / "damaged_top.odb"
                say(f"writing {odb} with u_slice0 and u_slice3 swapped, u_slice1 moved 20 um east and u_slice2 turned MX")
                openroad(DAMAGE_TOP % (Path(args.top_odb).resolve(), odb), work, "damage_top", args.time_limit)
            results.append(("top", check_top(read_database(odb, work, "top", args.time_limit),
                                             args.channel, args.ratio[0], args.ratio[1])))
    except CheckError as error:
        say(str(error))
        print("FAIL")
        return 1

    for name, passed in results:
        say(f"{name}: {'within' if passed else 'outside'} its limits")
    if args.selftest:
        # Every damaged copy must be outside its limits
        passed = not any(passed for _, passed in results)
        say("every damaged copy failed" if passed else "a damaged copy passed, so the check is not working")
    else:
        passed = all(passed for _, passed in results)
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # Count a crash as a failure
    try:
        sys.exit(main())
    except Exception as error:
        print(f"floorplan_figures: crashed with {type(error).__name__}: {error}", flush=True)
        print("FAIL")
        sys.exit(1)
