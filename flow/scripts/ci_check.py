#!/usr/bin/env python3
"""Slice placement checks for CI."""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CONFIG = os.path.join(ROOT, "flow", "dje_slice", "config.mk")
SDC = "constraints/dje_slice.sdc"
MODES = ["flow", "func", "shift"]
STRUCTURE = ["macros", "supply", "pins", "chains"]
MISSING_OBJECT = re.compile(r"\[WARNING STA-\d+\].* not found")

# Damage for the self-test: the check that must fail, and a Tcl edit of the placed database or an SDC of its own
DAMAGE = {
    "bogus port": ("sdc", None, "source constraints/dje_slice.sdc\n"
                   "set_false_path -from [get_ports no_such_port]\n"),
    "no port budgets": ("check_setup", None, "create_clock -name clk -period 1086.9 [get_ports clk]\n"),
    "macro in a halo": ("macros", """
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set first [lindex $macros 0]
set second [lindex $macros 1]
$second setPlacementStatus PLACED
lassign [$first getOrigin] x y
$second setOrigin [expr {$x + 2000}] $y
$second setPlacementStatus FIRM
""", None),
    "unconnected supply": ("supply", """
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
""", None),
    "broken chain": ("chains", """
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}
""", None),
}


def run_session(work_home, odb, sdc, mode, stem):
    environment = dict(os.environ, DJE_CHECK_ODB=odb, DJE_CHECK_SDC=sdc)
    environment.pop("SIGNOFF_MODE", None)
    if mode != "flow":
        environment["SIGNOFF_MODE"] = mode
    command = ["make", "--no-print-directory", "-f", os.path.join(FLOW_HOME, "Makefile"),
               f"DESIGN_CONFIG={CONFIG}", f"WORK_HOME={work_home}",
               f"RUN_SCRIPT={os.path.join(ROOT, 'flow', 'scripts', 'ci_check.tcl')}",
               f"RUN_LOG_NAME_STEM={stem}", "run"]
    print(f"ci_check: {stem}: reading {os.path.relpath(odb, ROOT)} with {sdc} in mode {mode}", flush=True)
    try:
        done = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        return None, "timed out"
    if done.returncode != 0:
        return done.stdout, f"exit status {done.returncode}"
    return done.stdout, None


def section(lines, begin, end):
    if begin not in lines or end not in lines:
        return None
    return lines[lines.index(begin) + 1:lines.index(end)]


def judge_session(output, error):
    """Return {check: (passed, detail)} for one session."""
    results = {}
    if output is None or error:
        results["session"] = (False, error or "no output")
        if output is None:
            return results
    lines = [line.rstrip() for line in output.splitlines()]
    if "CHECKS_DONE" not in lines:
        results["session"] = (False, "the check script did not finish")

    sdc = section(lines, "SDC_BEGIN", "SDC_END")
    if sdc is None:
        results["sdc"] = (False, "the SDC was not read")
    else:
        bad = [line for line in sdc if MISSING_OBJECT.search(line) or "[ERROR" in line or line.startswith("Error")]
        results["sdc"] = (not bad, "; ".join(bad[:5]) or "every name matches")

    for name, begin, end in (("check_setup", "SETUP_BEGIN", "SETUP_END"),
                             ("check_setup_free", "SETUP_FREE_BEGIN", "SETUP_FREE_END")):
        setup = section(lines, begin, end)
        if setup is None:
            if name == "check_setup":
                results[name] = (False, "check_setup did not run")
            continue
        bad = [line for line in setup if line.strip()]
        results[name] = (not bad, "; ".join(bad[:5]) or "clean")

    for line in lines:
        found = re.match(r"^CHECK (\S+) (PASS|FAIL) ?(.*)$", line)
        if found:
            results[found.group(1)] = (found.group(2) == "PASS", found.group(3))
    for name in STRUCTURE:
        if name not in results:
            results[name] = (False, "no result")
    for line in lines:
        if re.match(r"^(macro|supply|pin|chain) ", line) or "of the M4 tracks" in line:
            print(f"    {line}")
    return results


def judge_stage_logs(log_dir):
    logs = sorted(glob.glob(os.path.join(log_dir, "*.log")))
    if not logs:
        return False, f"no stage log in {log_dir}"
    bad = []
    for path in logs:
        if os.path.basename(path).startswith("ci_check"):
            continue
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if MISSING_OBJECT.search(line) or line.startswith("[ERROR"):
                bad.append(f"{os.path.basename(path)}: {line}")
        if os.path.basename(path) == "2_1_floorplan.log":
            if "Floorplan check_setup" not in "\n".join(lines):
                bad.append("2_1_floorplan.log: check_setup did not run")
            else:
                start = next(i for i, line in enumerate(lines) if "Floorplan check_setup" in line) + 2
                for line in lines[start:]:
                    if line.startswith("number instances"):
                        break
                    if line.strip():
                        bad.append(f"2_1_floorplan.log: {line}")
    return not bad, "; ".join(bad[:5]) or f"{len(logs)} logs clean"


def check(args):
    if not os.path.isfile(args.odb):
        print(f"ci_check: {args.odb} does not exist")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0

    def record(name, ok, detail):
        nonlocal passed, failed
        print(f"ci_check: {name:<24} {'PASS' if ok else 'FAIL'}  {detail}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1

    ok, detail = judge_stage_logs(args.logs)
    record("stage logs", ok, detail)
    odb = os.path.abspath(args.odb)
    for mode in MODES:
        output, error = run_session(os.path.abspath(args.work), odb, SDC, mode, f"ci_check_{mode}")
        for name, (ok, detail) in judge_session(output, error).items():
            if mode != MODES[0] and name in STRUCTURE:
                continue
            if mode == "shift" and name == "check_setup":
                # OpenSTA passes no clock edge through a clock gate whose SE is held at 1, so every register
                # behind a gate reads as unclocked in shift. The same check with scan_en free is judged instead.
                print(f"ci_check: {'shift check_setup':<24} NOTE  not judged: {detail[:120]}")
                continue
            record(f"{mode} {name}", ok, detail)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def selftest(args):
    if not os.path.isfile(args.odb):
        print(f"ci_check: {args.odb} does not exist")
        print("0 passed, 1 failed")
        return 1
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    passed = failed = 0
    for name, (expected, edit, sdc_text) in DAMAGE.items():
        stem = "selftest_" + name.replace(" ", "_")
        odb = os.path.abspath(args.odb)
        sdc = SDC
        if edit:
            odb = os.path.join(work, stem + ".odb")
            script = os.path.join(work, stem + ".tcl")
            with open(script, "w") as handle:
                handle.write(f"read_db {os.path.abspath(args.odb)}\n{edit}\nwrite_db {odb}\n")
            subprocess.run(["openroad", "-no_init", "-exit", script], cwd=ROOT, stdout=subprocess.DEVNULL,
                           stderr=subprocess.DEVNULL, check=True)
        if sdc_text:
            sdc = os.path.join(work, stem + ".sdc")
            with open(sdc, "w") as handle:
                handle.write(sdc_text)
        output, error = run_session(work, odb, sdc, "flow", stem)
        results = judge_session(output, error)
        caught = expected in results and not results[expected][0]
        print(f"ci_check: damage '{name}' {'caught' if caught else 'MISSED'} by {expected}: "
              f"{results.get(expected, (None, 'no result'))[1]}", flush=True)
        if caught:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--logs", required=True, help="folder of the flow's stage logs")
    parser.add_argument("--work", required=True, help="folder for the check sessions")
    parser.add_argument("--selftest", action="store_true", help="damage the inputs and expect each check to fail")
    args = parser.parse_args()
    sys.exit(selftest(args) if args.selftest else check(args))


if __name__ == "__main__":
    main()
