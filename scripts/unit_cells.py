#!/usr/bin/env python3
"""Cells by unit at each level: python3 scripts/unit_cells.py [--out build/unit_cells]."""

import argparse
import gzip
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path("/opt/orfs/flow")

# Level, its flow file and the variable that the flow file passes as DONT_USE_CELLS
LEVELS = {
    "dje_slice": ("flow/flow.mk", "DONT_USE",
                  "build/flow/dje_slice/results/asap7/dje_slice/base/1_synth.v"),
    "malaga_dje": ("flow/top.mk", "TOP_DONT_USE",
                   "build/topflow/malaga_dje/results/asap7/malaga_dje/base/1_synth.v"),
}

# Largest difference allowed between the hierarchical and the flat counts of cells and of flops, in percent.
# Kept hierarchy stops the removal of unread bits at unit boundaries, and ABC maps each unit alone, so the
# hierarchical netlists come out 3.2% (slice) and 4.4% (top) above the flat ones.
TOLERANCE = 5.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
PLAIN_FLOP = re.compile(r"^DFFHQNx([123])_ASAP7_75t_([A-Z]+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
MODULE_LINE = re.compile(r"^\s*module\s+" + NAME)
INSTANCE_LINE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")


class UnitError(Exception):
    pass


def say(text):
    print(f"unit_cells: {text}", flush=True)


def make_query(arguments, variables):
    command = ["make", "-s", "--no-print-directory"] + arguments + [f"print-{name}" for name in variables]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise UnitError(f"make could not print {' '.join(variables)}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(":")
        if name in variables:
            values[name] = value.strip()
    missing = [name for name in variables if name not in values]
    if missing:
        raise UnitError(f"make printed no value for {' '.join(missing)}")
    return values


def flow_settings(level, module):
    flow_file, dont_use_variable, _ = LEVELS[level]

    # Take the dont_use list that the level's flow file gives the ORFS make
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", flow_file,
                             "--eval", f"print-list: ; @echo $({dont_use_variable})", "print-list"],
                            cwd=ROOT, capture_output=True, text=True)
    dont_use = result.stdout.strip()
    if result.returncode != 0 or not dont_use:
        raise UnitError(f"cannot read {dont_use_variable} from {flow_file}: {result.stderr.strip()[-300:]}")

    orfs = ["-f", str(FLOW_HOME / "Makefile"), f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
            f"DONT_USE_CELLS={dont_use}"]
    if module:
        orfs.append(f"DESIGN_NAME={module}")
    values = make_query(orfs, ["LIB_FILES", "DESIGN_NAME"])
    return orfs, values["LIB_FILES"].split(), values["DESIGN_NAME"]


def synthesize(level, orfs, work, threads):
    # Run the flow's own synthesis with every module kept, from a clean folder so that nothing stale is read
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    netlist = work / "results" / "asap7" / level / "base" / "1_2_yosys.v"
    log = work / "synth.log"
    command = ["make", "--no-print-directory"] + orfs + [
        f"WORK_HOME={work}", f"NUM_CORES={threads}", "SYNTH_HIERARCHICAL=1", "SYNTH_MINIMUM_KEEP_SIZE=",
        str(netlist)]
    say(f"synthesizing {level} with its hierarchy kept, log in {log}")
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        tail = log.read_text(errors="replace").strip().splitlines()[-8:]
        raise UnitError(f"yosys failed on {level} (make exited with {result.returncode}):\n    " + "\n    ".join(tail))
    if not netlist.is_file():
        raise UnitError(f"yosys wrote no netlist for {level}")
    say(f"synthesized {level} in {time.time() - start:.0f} s")
    return netlist


def read_liberty(files):
    cells = {}
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise UnitError(f"Liberty file {path} does not exist")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            match = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk)
            area = re.search(r"\barea\s*:\s*([0-9.eE+-]+)", chunk)
            if not match or not area:
                raise UnitError(f"unparsed cell in {path.name}: {chunk[:60]!r}")
            cells[match.group(1)] = (float(area.group(1)), re.search(r"\bff\s*\(", chunk) is not None)
    if not cells:
        raise UnitError("the Liberty files hold no cells")
    return cells


def read_netlist(path):
    if not Path(path).is_file():
        raise UnitError(f"netlist {path} does not exist")
    modules = {}
    current = None
    for number, line in enumerate(open(path, errors="replace"), 1):
        module = MODULE_LINE.match(line)
        if module:
            if current is not None:
                raise UnitError(f"{path}:{number}: module {module.group(1)} starts inside {current}")
            current = module.group(1).lstrip("\\")
            modules[current] = []
            continue
        if line.strip().startswith("endmodule"):
            if current is None:
                raise UnitError(f"{path}:{number}: endmodule outside a module")
            current = None
            continue
        instance = INSTANCE_LINE.match(line)
        if instance and instance.group(1) not in KEYWORDS:
            if current is None:
                raise UnitError(f"{path}:{number}: instance outside a module")
            modules[current].append((instance.group(1).lstrip("\\"), instance.group(2).lstrip("\\")))
    if current is not None:
        raise UnitError(f"{path} ends inside module {current}")
    if not modules:
        raise UnitError(f"{path} holds no module")
    return modules


def count(modules, module, liberty, path):
    """Cells, flops, area and blocks of one module with everything below it."""
    totals = {"cells": 0, "flops": 0, "area": 0.0, "blocks": []}
    for master, name in modules[module]:
        if master in modules:
            below = count(modules, master, liberty, f"{path}/{name}")
            for key in totals:
                totals[key] += below[key]
        elif master in liberty and STANDARD_CELL.search(master):
            # Count each plain flop at the area of its scan twin, because the flow swaps it after synthesis
            swap = PLAIN_FLOP.match(master)
            area, flop = liberty[f"SDFHx{swap.group(1)}_ASAP7_75t_{swap.group(2)}" if swap else master]
            totals["cells"] += 1
            totals["flops"] += flop
            totals["area"] += area
        elif master in liberty:
            totals["blocks"].append(master)
        else:
            raise UnitError(f"cannot count {path}/{name}: its master {master} is neither a module nor a Liberty cell")
    return totals


def unit_table(level, netlist, design, liberty):
    modules = read_netlist(netlist)
    if design not in modules:
        raise UnitError(f"{netlist} has no module {design}")

    # One row for each instance in the level's own module, and one for the logic of that module itself
    rows = []
    own = {"cells": 0, "flops": 0, "area": 0.0, "blocks": []}
    for master, name in modules[design]:
        if master in modules:
            rows.append((name, master.split("$")[0], count(modules, master, liberty, name)))
        elif master in liberty and not STANDARD_CELL.search(master):
            rows.append((name, master, {"cells": 0, "flops": 0, "area": 0.0, "blocks": [master]}))
        else:
            own_part = count({design: [(master, name)]}, design, liberty, design)
            for key in own:
                own[key] += own_part[key]
    rows.sort(key=lambda row: row[0])
    rows.insert(0, (f"({design} own logic)", design, own))
    return rows


def flat_count(netlist, design, liberty):
    modules = read_netlist(netlist)
    if design not in modules:
        raise UnitError(f"{netlist} has no module {design}")
    if len(modules) != 1:
        raise UnitError(f"{netlist} is not flat: it holds {len(modules)} modules")
    totals = count(modules, design, liberty, design)
    if totals["cells"] == 0 or totals["flops"] == 0:
        raise UnitError(f"{netlist} holds no standard cell or no flop")
    return totals


def report_level(level, rows, flat, tolerance, lines):
    lines.append(f"{level}")
    lines.append(f"  {'unit':34} {'module':18} {'cells':>7} {'flops':>6} {'area um2':>9}  blocks")
    total = {"cells": 0, "flops": 0, "area": 0.0}
    for name, module, unit in rows:
        blocks = ", ".join(sorted(set(unit["blocks"])))
        lines.append(f"  {name:34} {module:18} {unit['cells']:7d} {unit['flops']:6d} {unit['area']:9.1f}  {blocks}")
        for key in total:
            total[key] += unit[key]
    lines.append(f"  {'total':34} {'':18} {total['cells']:7d} {total['flops']:6d} {total['area']:9.1f}")
    lines.append(f"  {'flat netlist':34} {'':18} {flat['cells']:7d} {flat['flops']:6d} {flat['area']:9.1f}  "
                 f"{len(flat['blocks'])} blocks")
    differences = {key: 100.0 * (total[key] - flat[key]) / flat[key] for key in total}
    lines.append(f"  against the flat netlist: cells {differences['cells']:+.2f}%, flops {differences['flops']:+.2f}% "
                 f"(tolerance {tolerance:.1f}%), area {differences['area']:+.2f}%")
    lines.append("")
    return [f"{key} {differences[key]:+.2f}%" for key in ("cells", "flops") if abs(differences[key]) > tolerance]


def pairs(values, option):
    result = {}
    for value in values:
        level, _, setting = value.partition("=")
        if level not in LEVELS or not setting:
            raise UnitError(f"{option} {value}: give LEVEL=VALUE with LEVEL one of {', '.join(LEVELS)}")
        result[level] = setting
    return result


def main():
    parser = argparse.ArgumentParser(description="Standard cells, flops and area of every unit of each level")
    parser.add_argument("--out", default="build/unit_cells", help="folder for the synthesis runs and the report")
    parser.add_argument("--level", action="append", choices=list(LEVELS), help="level to count (default: both)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="flat netlist to compare with, in place of the flow's 1_synth.v")
    parser.add_argument("--module", action="append", default=[], metavar="LEVEL=NAME",
                        help="top module to synthesize, in place of the flow's DESIGN_NAME")
    parser.add_argument("--tolerance", type=float, default=TOLERANCE,
                        help="largest difference of the cell and flop counts from the flat netlist, in percent")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = []
    passed = True
    try:
        netlists = pairs(args.netlist, "--netlist")
        top_modules = pairs(args.module, "--module")
        for level in args.level or list(LEVELS):
            flat_netlist = Path(netlists.get(level, ROOT / LEVELS[level][2]))
            if not flat_netlist.is_file():
                raise UnitError(f"flat netlist {flat_netlist} does not exist")
            orfs, lib_files, design = flow_settings(level, top_modules.get(level))
            netlist = synthesize(level, orfs, out / level, args.threads)
            say(f"reading {len(lib_files)} Liberty files")
            liberty = read_liberty(lib_files)
            rows = unit_table(level, netlist, design, liberty)
            say(f"counting {flat_netlist}")
            flat = flat_count(flat_netlist, design, liberty)
            outside = report_level(level, rows, flat, args.tolerance, lines)
            if outside:
                say(f"{level}: {', '.join(outside)} against the flat netlist, outside the {args.tolerance:.1f}% tolerance")
                passed = False
    except UnitError as error:
        say(str(error))
        print("FAIL")
        return 1

    lines.insert(0, "Standard cells by unit, each plain flop counted at the area of its scan flop. "
                    "Blocks (macros, slices) are listed, not counted.\n")
    (out / "unit_cells.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    say(f"report in {out / 'unit_cells.txt'}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    # Count a crash as a failure
    try:
        sys.exit(main())
    except Exception as error:
        print(f"unit_cells: crashed with {type(error).__name__}: {error}", flush=True)
        print("FAIL")
        sys.exit(1)
