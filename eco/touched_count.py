#!/usr/bin/env python3
"""Cells touched by a timing ECO."""

import argparse
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Fillers, taps and decaps are left out of every count, because each round removes and refills them
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
DRIVE = re.compile(r"x(p?\d+(p\d+)?f?)$")
KINDS = ("resized", "swapped", "replaced", "added", "removed", "moved")

DUMP = """\
read_db {%s}
set block [ord::get_db_block]
puts "INSTANCES [llength [$block getInsts]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts [join [list INST [$inst getName] [$master getName] [$master getType] {*}[$inst getLocation] [$inst getOrient]] \\t]
}
puts "DUMP DONE"
"""

DAMAGE = """\
read_db {%s}
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {$swapped >= %d} break
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "SWAPPED $swapped"
write_db {%s}
"""


class CheckError(Exception):
    pass


def say(text):
    print(f"touched_count: {text}", flush=True)


def openroad(script_text, work, name, time_limit=900):
    script = Path(work) / f"{name}.tcl"
    script.write_text(script_text)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"openroad ran out of its {time_limit} s")
    except FileNotFoundError:
        raise CheckError("openroad is not installed")
    (Path(work) / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise CheckError(f"openroad exited with {result.returncode}: {result.stderr.strip()[-300:]}")
    return result.stdout


def parse_dump(text, label):
    """Counted instances of a dump, by name: (master, x, y, orient)."""
    declared = None
    seen = 0
    cells = {}
    done = False
    for line in text.splitlines():
        if line.startswith("INSTANCES"):
            match = re.fullmatch(r"INSTANCES (\d+)", line)
            if not match:
                raise CheckError(f"{label}: unparsed line {line!r}")
            declared = int(match.group(1))
        elif line.startswith("INST\t"):
            fields = line.split("\t")
            if len(fields) != 7 or not re.fullmatch(r"-?\d+", fields[4]) or not re.fullmatch(r"-?\d+", fields[5]):
                raise CheckError(f"{label}: unparsed line {line!r}")
            seen += 1
            name, master, kind = fields[1:4]
            if kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(master):
                continue
            cells[name] = (master, int(fields[4]), int(fields[5]), fields[6])
        elif line == "DUMP DONE":
            done = True
    if declared is None or not done:
        raise CheckError(f"{label}: the dump is incomplete")
    if seen != declared:
        raise CheckError(f"{label}: {seen} instances read of {declared}")
    if not cells:
        raise CheckError(f"{label}: no instances")
    return cells


def read_cells(odb, work, name):
    if not Path(odb).is_file():
        raise CheckError(f"no database {odb}")
    return parse_dump(openroad(DUMP % Path(odb).resolve(), work, name), str(odb))


def cell_function(master):
    base = VT_SUFFIX.sub("", master)
    return DRIVE.sub("", base)


def compare(start, eco):
    kinds = {kind: [] for kind in KINDS}
    for name, (master, x, y, orient) in start.items():
        if name not in eco:
            kinds["removed"].append(name)
            continue
        new_master, new_x, new_y, new_orient = eco[name]
        if new_master != master:
            if VT_SUFFIX.sub("", new_master) == VT_SUFFIX.sub("", master):
                kinds["swapped"].append(name)
            elif cell_function(new_master) == cell_function(master):
                kinds["resized"].append(name)
            else:
                kinds["replaced"].append(name)
        if (new_x, new_y, new_orient) != (x, y, orient):
            kinds["moved"].append(name)
    kinds["added"] = [name for name in eco if name not in start]
    return kinds


def count(start_odb, eco_odb, limit, work):
    start = read_cells(start_odb, work, "start")
    eco = read_cells(eco_odb, work, "eco")
    kinds = compare(start, eco)
    touched = set()
    for names in kinds.values():
        touched.update(names)
    share = len(touched) / len(start)
    say(f"{eco_odb} against {start_odb}: {len(start)} cells at the start, {len(eco)} after "
        "(fillers, taps and decaps left out)")
    for kind in KINDS:
        examples = ", ".join(sorted(kinds[kind])[:3])
        say(f"  {kind:9s} {len(kinds[kind]):6d}  {examples}")
    say(f"  touched   {len(touched):6d}  {100 * share:.2f}% of {len(start)}, limit {100 * limit:.0f}%")
    return share <= limit


def selftest(start_odb, limit, work):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    outcomes = []

    def case(label, expected, action):
        try:
            passed = action()
            outcome = "pass" if passed else "fail"
        except CheckError as error:
            say(f"{label}: {error}")
            outcome = "fail"
        right = outcome == expected
        say(f"{label}: {outcome}, as it must" if right else f"{label}: {outcome}, but it must {expected}")
        outcomes.append(right)

    start = read_cells(start_odb, work, "selftest_start")
    damaged = work / "swapped_5pct.odb"
    swaps = math.ceil(0.05 * len(start)) + 1
    output = openroad(DAMAGE % (Path(start_odb).resolve(), swaps, damaged.resolve()), work, "selftest_damage")
    if f"SWAPPED {swaps}" not in output:
        raise CheckError(f"the damaged copy did not get its {swaps} swaps")
    say(f"{damaged}: {swaps} cells swapped from LVT to SLVT")

    case("the start against itself", "pass", lambda: count(start_odb, start_odb, limit, work))
    case("5% of the cells swapped", "fail", lambda: count(start_odb, damaged, limit, work))
    case("a missing database", "fail", lambda: count(start_odb, work / "missing.odb", limit, work))
    case("a dump with no instances", "fail", lambda: bool(parse_dump("INSTANCES 0\nDUMP DONE\n", "empty")))
    case("a dump with an unparsed line", "fail",
         lambda: bool(parse_dump("INSTANCES 1\nINST\tu_a\tBUFx2_ASAP7_75t_L\tCORE\tx\t0\tR0\nDUMP DONE\n", "bad")))
    case("a dump cut short", "fail",
         lambda: bool(parse_dump("INSTANCES 2\nINST\tu_a\tBUFx2_ASAP7_75t_L\tCORE\t0\t0\tR0\n", "short")))
    right = sum(outcomes)
    print(f"{right} passed, {len(outcomes) - right} failed", flush=True)
    return right == len(outcomes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the level's 920 MHz routed database")
    parser.add_argument("--eco", help="the ECO revision's database")
    parser.add_argument("--limit", type=float, default=4.0, help="percent of the start's cells")
    parser.add_argument("--work", help="folder for the dumps")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    limit = args.limit / 100.0
    try:
        if args.selftest:
            if not args.work:
                raise CheckError("--selftest needs --work")
            return 0 if selftest(args.start, limit, args.work) else 1
        if not args.eco:
            raise CheckError("--eco is missing")
        if args.work:
            Path(args.work).mkdir(parents=True, exist_ok=True)
            passed = count(args.start, args.eco, limit, args.work)
        else:
            with tempfile.TemporaryDirectory() as work:
                passed = count(args.start, args.eco, limit, work)
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS" if passed else "FAIL: over the limit")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
