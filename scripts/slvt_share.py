#!/usr/bin/env python3
"""SLVT share of the standard cells in a database."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")

COUNT_MASTERS = """\
read_db {%s}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  incr count([[$inst getMaster] getName])
}
foreach name [lsort [array names count]] {
  set master [[ord::get_db] findMaster $name]
  puts "MASTER $name [$master getType] [$master getWidth] [$master getHeight] $count($name)"
}
puts "MASTERS DONE"
"""

DAMAGE = """\
read_db {%s}
set block [ord::get_db_block]
set swapped 0
set insts [$block getInsts]
set total [llength $insts]
foreach inst $insts {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && $swapped * 3 < $total} {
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
    print(f"slvt_share: {text}", flush=True)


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


def parse_limit(text):
    match = re.fullmatch(r"\s*([0-9.]+)\s*(%?)\s*", text)
    if not match:
        raise CheckError(f"cannot read the limit {text!r}")
    value = float(match.group(1))
    if match.group(2) or value > 1.0:
        value /= 100.0
    return value


def measure(odb, work, time_limit):
    if not Path(odb).is_file():
        raise CheckError(f"{odb} does not exist")
    say(f"reading {odb}")
    lines = openroad(COUNT_MASTERS % Path(odb).resolve(), work, "masters", time_limit)
    masters = []
    for line in lines:
        if not line.startswith("MASTER"):
            continue
        if line == "MASTERS DONE":
            break
        fields = line.split()
        if len(fields) != 6:
            raise CheckError(f"unparsed line: {line}")
        masters.append((fields[1], fields[2], int(fields[3]) * int(fields[4]), int(fields[5])))
    if "MASTERS DONE" not in lines:
        raise CheckError("openroad did not list the masters to the end")

    # Count the standard cells, leaving out taps, fill and macros
    cells = slvt = 0
    cell_area = slvt_area = 0
    for name, kind, area, count in masters:
        if not kind.startswith("CORE") or kind in PHYSICAL_TYPES or PHYSICAL_NAMES.match(name):
            continue
        cells += count
        cell_area += area * count
        if name.endswith("_SL"):
            slvt += count
            slvt_area += area * count
    if cells == 0:
        raise CheckError("the database has no standard cells")
    return cells, slvt, cell_area, slvt_area


def main():
    parser = argparse.ArgumentParser(description="Share of standard cells whose master ends in _SL")
    parser.add_argument("odb", help="database (.odb)")
    parser.add_argument("limit", help="largest share allowed, such as 25%% or 0.25")
    parser.add_argument("--time-limit", type=int, default=600, help="seconds for each openroad run")
    parser.add_argument("--selftest", action="store_true", help="run on a damaged copy with a third of the cells swapped to SLVT, which must fail")
    args = parser.parse_args()

    work = ROOT / "build" / "checks" / "slvt"
    work.mkdir(parents=True, exist_ok=True)
    try:
        limit = parse_limit(args.limit)
        odb = Path(args.odb)
        if args.selftest:
            if not odb.is_file():
                raise CheckError(f"{odb} does not exist")
            damaged = work / "damaged.odb"
            say(f"writing {damaged} with cells swapped to their SLVT twins")
            lines = openroad(DAMAGE % (odb.resolve(), damaged), work, "damage", args.time_limit)
            say(next((line for line in lines if line.startswith("SWAPPED")), "SWAPPED unknown"))
            odb = damaged
        cells, slvt, cell_area, slvt_area = measure(odb, work, args.time_limit)
    except CheckError as error:
        say(str(error))
        print("FAIL")
        return 1

    share = slvt / cells
    say(f"{slvt} of {cells} standard cells are SLVT: {100 * share:.2f}% (limit {100 * limit:.1f}%)")
    say(f"by area {100 * slvt_area / cell_area:.2f}%, shown only")
    passed = share <= limit
    if args.selftest:
        # The damaged copy must be over the limit
        say("the damaged copy " + ("is within the limit, so the check is not working" if passed else "is over the limit, as it must be"))
        passed = not passed
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # Count a crash as a failure
    try:
        sys.exit(main())
    except Exception as error:
        print(f"slvt_share: crashed with {type(error).__name__}: {error}", flush=True)
        print("FAIL")
        sys.exit(1)
