#!/usr/bin/env python3
"""Flat timing of the top with its slice copies."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIB_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
TOP = "malaga_dje"
SLICE = "dje_slice"
COPIES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MACROS = {TOP: ["fakeram7_256x256"], SLICE: ["fakeram_256x128", "fakeregfile_64x64"]}
CELL_LIBRARIES = ["AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                  "OA_{vt}_{corner}_nldm_211120.lib.gz", "SEQ_{vt}_{corner}_nldm_220123.lib",
                  "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
WORK = ROOT / "build" / "flat"
VIEWS = ROOT / "build" / "topflow" / "abstract"

# Warning 1212 is the kit's timing groups on output pins, which the reader drops
HARMLESS_WARNINGS = {"1212"}
FIGURE = re.compile(r"figure (\w+) (\S+)")
SETUP_FINDING = re.compile(r"Warning: There (?:is|are) (\d+) (.+?)\.")
GROUP = re.compile(r"group (\S+) (\S+) (input|output) (\d+) (\S+) (\S+)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class CheckError(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def timer_command():
    for tool in ("sta", "openroad"):
        if shutil.which(tool):
            return [tool, "-no_init", "-no_splash", "-threads", "1", "-exit"]
    raise CheckError("neither sta nor openroad is installed")


def libraries(corner, design, work):
    files = [LIB_DIR / f"asap7sc7p5t_{name.format(vt=vt, corner=corner)}"
             for vt in ("LVT", "SLVT") for name in CELL_LIBRARIES]
    files.append(LIB_DIR / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
    files += [LIB_DIR / f"{macro}.lib" for macro in typical_only(design)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise CheckError(f"missing libraries: {' '.join(missing)}")
    return [mend(path, work / "liberty" / corner) if "_SEQ_" in path.name else path for path in files]


def mend(path, folder):
    # Drop the condition on the clock gates' first falling arc from CLK to GCLK
    # Where case analysis holds a gate open, OpenSTA takes that condition to disable the gate's default arc, and the
    # gated clock loses an edge. Sign-off times with the same change.
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                          path.read_text(errors="replace"))
    if not count:
        return path
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / path.name
    copy.write_text(text)
    return copy


def typical_only(design):
    return MACROS[SLICE] + (MACROS[TOP] if design == TOP else [])


def level_files(folder, corner):
    folder = Path(folder)
    return folder / "layout" / "final.v", folder / "parasitics" / f"{corner}.spef"


def session_inputs(top, slice_folder, corner, link_only=False):
    """The environment of one session and the files it reads."""
    design = TOP if top else SLICE
    slice_netlist, slice_spef = level_files(slice_folder, corner)
    inputs = {"FLAT_DESIGN": design, "FLAT_SDC": f"constraints/{design}.sdc", "FLAT_ROOT": str(ROOT),
              "FLAT_TYPICAL_ONLY": " ".join(typical_only(design))}
    if top:
        top_netlist, top_spef = level_files(top, corner)
        inputs.update(FLAT_NETLISTS=f"{top_netlist} {slice_netlist}", FLAT_SPEF=str(top_spef),
                      FLAT_COPIES=" ".join(COPIES), FLAT_COPY_SPEF=str(slice_spef))
        files = [top_netlist, slice_netlist, top_spef, slice_spef]
    else:
        inputs.update(FLAT_NETLISTS=str(slice_netlist), FLAT_SPEF=str(slice_spef), FLAT_COPIES="", FLAT_COPY_SPEF="")
        files = [slice_netlist, slice_spef]
    files.append(ROOT / inputs["FLAT_SDC"])
    if link_only:
        files = [path for path in files if path.suffix != ".spef"]
    missing = [str(path) for path in files if not Path(path).is_file()]
    if missing:
        raise CheckError(f"missing inputs: {' '.join(missing)}")
    if any(" " in str(path) for path in files):
        raise CheckError("input paths must not contain spaces")
    return inputs


def run_session(label, script, inputs, log, time_limit):
    """Run one timer session and return its output lines, after checking them for errors."""
    command = timer_command() + [str(script)]
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, env={**os.environ, **inputs}, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        timed_out = threading.Event()
        watchdog = threading.Timer(time_limit, lambda: (timed_out.set(), process.kill()))
        watchdog.start()
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("flat: ") and line.strip() != "flat: done":
                print(f"{label}: {line[6:].strip()}", flush=True)
        code = process.wait()
        watchdog.cancel()
    if timed_out.is_set():
        raise CheckError(f"{label}: the timer ran out of its {time_limit} s, see {log}")
    errors = [line for line in lines if line.startswith("Error")]
    if code or errors:
        raise CheckError(f"{label}: the timer exited with {code}: {(errors or lines or ['no output'])[-1]}, see {log}")
    warnings = [line for line in lines if line.startswith("Warning")
                and not any(line.startswith(f"Warning {number}:") for number in HARMLESS_WARNINGS)]
    if warnings:
        raise CheckError(f"{label}: {len(warnings)} warnings, the first: {warnings[0]}, see {log}")
    if "flat: done" not in lines:
        raise CheckError(f"{label}: the session stopped before its end, see {log}")
    return lines


def figures(lines, label):
    found = {}
    for line in lines:
        if not line.startswith("figure"):
            continue
        match = FIGURE.fullmatch(line)
        try:
            found[match.group(1)] = float(match.group(2))
        except (AttributeError, ValueError):
            raise CheckError(f"{label}: unparsed line: {line}")
    return found


def references(lines, label):
    """{clock: (pin, late, early)}: each clock's port budget reference pin and its arrivals, in ps."""
    found = {}
    for line in lines:
        if not line.startswith("reference "):
            continue
        fields = line.split()
        try:
            found[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        except (IndexError, ValueError):
            raise CheckError(f"{label}: unparsed line: {line}")
        if len(fields) != 5:
            raise CheckError(f"{label}: unparsed line: {line}")
    return found


def setup_findings(path, label):
    findings = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith(" "):
            continue
        match = SETUP_FINDING.fullmatch(line)
        if not match:
            raise CheckError(f"{label}: unparsed line in {path}: {line}")
        findings[match.group(2)] = int(match.group(1))
    return findings


def slice_groups(netlist):
    """The slice's pins by the prefix of their port names and by direction."""
    module = re.search(rf"^module {SLICE}\b.*?^endmodule", netlist.read_text(), re.M | re.S)
    if not module:
        raise CheckError(f"{netlist} has no module {SLICE}")

    # Leave out the clock pin, through which no data path passes flat
    ports = {}
    for direction, high, low, port in PORT.findall(module.group(0)):
        if port == "clk":
            continue
        bits = [port]
        if high:
            low, high = sorted((int(low), int(high)))
            bits = [f"{port}[{bit}]" for bit in range(low, high + 1)]
        ports.setdefault((port.split("_")[0], direction), {})[port] = bits
    if not ports:
        raise CheckError(f"{netlist} declares no ports of {SLICE}")

    # Name a group by its port when it has one
    groups = {}
    for (prefix, direction), members in ports.items():
        name = next(iter(members)) if len(members) == 1 else f"{prefix}_*"
        groups[name, direction] = [bit for bits in members.values() for bit in bits]
    return groups


def pin_groups(lines, label):
    found = {}
    for line in lines:
        if not line.startswith("group"):
            continue
        match = GROUP.fullmatch(line)
        try:
            copy, name, direction, pins = match.group(1, 2, 3, 4)
            slacks = [None if text == "none" else float(text) for text in match.group(5, 6)]
        except (AttributeError, ValueError):
            raise CheckError(f"{label}: unparsed line: {line}")
        found[copy, name, direction] = (int(pins), *slacks)
    return found


def time_one(args, mode, corner, liberty, out, view=None, groups=None):
    name = f"view_{mode}_{corner}" if view else f"{mode}_{corner}"
    label = name.replace("_", " ")
    started = time.time()
    inputs = session_inputs(args.top, args.slice, corner)
    if view:
        # Link the top alone, with the slice's view in place of its netlist
        inputs.update(FLAT_NETLISTS=inputs["FLAT_NETLISTS"].split()[0], FLAT_COPIES="", FLAT_COPY_SPEF="")
        liberty = [*liberty, view]
    inputs.update(FLAT_LIBERTY=" ".join(map(str, liberty)),
                  SIGNOFF_MODE=mode, FLAT_REPORT=str(out / f"{name}.rpt"),
                  FLAT_CHECKS=str(out / f"{name}.checks"))
    if groups:
        inputs["FLAT_PIN_GROUPS"] = str(groups)
    say(f"{label}: timing {inputs['FLAT_DESIGN']}{' with the slice views' if view else ''}")
    lines = run_session(label, ROOT / "scripts" / "flat_timing.tcl", inputs, out / f"{name}.log", args.time_limit)
    found = figures(lines, label)
    names = [f"{check}_{kind}" for check in ("setup", "hold") for kind in ("wns", "tns", "violators")]
    if set(found) != set(names):
        raise CheckError(f"{label}: the session printed {sorted(found)} instead of {names}")
    found["findings"] = setup_findings(Path(inputs["FLAT_CHECKS"]), label)
    found["references"] = references(lines, label)
    if groups:
        found["groups"] = pin_groups(lines, label)
    found["seconds"] = time.time() - started
    say(f"{label}: setup {found['setup_wns']:.2f} ps, hold {found['hold_wns']:.2f} ps, "
        f"{found['findings'].get('unconstrained endpoints', 0)} unconstrained endpoints, {found['seconds']:.0f} s")
    return found


def judge(results, min_slack):
    """The lines of the summary and the reasons to fail."""
    lines = ["mode   corner  setup WNS  TNS       violators  hold WNS  TNS       violators  seconds"]
    failures = []
    for (mode, corner), found in results.items():
        if isinstance(found, CheckError):
            lines.append(f"{mode:6} {corner:6}  did not run")
            failures.append(str(found))
            continue
        lines.append(f"{mode:6} {corner:6}  {found['setup_wns']:9.2f} {found['setup_tns']:9.2f} "
                     f"{found['setup_violators']:10.0f}  {found['hold_wns']:8.2f} {found['hold_tns']:9.2f} "
                     f"{found['hold_violators']:10.0f}  {found['seconds']:7.0f}")
        for check in ("setup", "hold"):
            if found[f"{check}_wns"] > 1e20:
                failures.append(f"{mode} {corner}: no {check} path is constrained")
            elif found[f"{check}_wns"] < min_slack or found[f"{check}_violators"] > 0:
                failures.append(f"{mode} {corner}: {check} slack {found[f'{check}_wns']:.2f} ps is below "
                                f"{min_slack:g} ps, {found[f'{check}_violators']:.0f} endpoints violate")
        for finding, count in found["findings"].items():
            failures.append(f"{mode} {corner}: check_setup finds {count} {finding}")
    return lines, failures


def group_table(flat, view, groups):
    """The worst setup slack at SS and hold slack at FF through each slice pin group, with the views and flat."""
    sessions = {"func SS": flat.get(("func", "SS")), "func FF": flat.get(("func", "FF")),
                "view func SS": view.get("SS"), "view func FF": view.get("FF")}
    pins = {(copy, *key): len(bits) for copy in COPIES for key, bits in groups.items()}
    for label, found in sessions.items():
        if not isinstance(found, dict):
            raise CheckError(str(found) if found else f"the session {label} did not run")
        timed = {key: value[0] for key, value in found["groups"].items()}
        if timed != pins:
            missing = sorted(" ".join(key) for key in pins.keys() - timed.keys())
            raise CheckError(f"the session {label} timed {len(timed)} of {len(pins)} pin groups "
                             f"({', '.join(missing) or 'with other pin counts'})")

    def slack(value):
        return "none" if value is None else f"{value:.2f}"

    def difference(view_slack, flat_slack):
        return "-" if view_slack is None or flat_slack is None else f"{view_slack - flat_slack:+.2f}"

    lines = ["placement  group                 pins  view setup  flat setup  difference  view hold  flat hold  "
             "difference"]
    for key, count in pins.items():
        copy, name, direction = key
        view_setup, flat_setup = sessions["view func SS"]["groups"][key][1], sessions["func SS"]["groups"][key][1]
        view_hold, flat_hold = sessions["view func FF"]["groups"][key][2], sessions["func FF"]["groups"][key][2]
        lines.append(f"{copy:10} {name + ' ' + direction.replace('put', ''):20} {count:5}  {slack(view_setup):>10}  "
                     f"{slack(flat_setup):>10}  {difference(view_setup, flat_setup):>10}  {slack(view_hold):>9}  "
                     f"{slack(flat_hold):>9}  {difference(view_hold, flat_hold):>10}")
    return lines


def link_check(args, out):
    inputs = session_inputs(args.top, args.slice, "SS", link_only=True)
    inputs.update(FLAT_LIBERTY=" ".join(map(str, libraries("SS", inputs["FLAT_DESIGN"], out))), FLAT_STOP_AFTER="link")
    run_session("link", ROOT / "scripts" / "flat_timing.tcl", inputs, out / "link.log", args.time_limit)
    say(f"linked {inputs['FLAT_DESIGN']}")


def selftest(args):
    """Run the check on damaged inputs, each of which must fail for the expected reason."""
    folder = WORK / "selftest" / "timing"
    netlist, _ = level_files(args.slice, "SS")
    if not netlist.is_file():
        raise CheckError(f"missing input: {netlist}")
    cases = []

    # Leave out the slow corner's parasitics
    missing = folder / "missing_spef"
    (missing / "layout").mkdir(parents=True, exist_ok=True)
    (missing / "parasitics").mkdir(parents=True, exist_ok=True)
    shutil.copy(netlist, missing / "layout" / "final.v")
    (missing / "parasitics" / "SS.spef").unlink(missing_ok=True)
    cases.append(("missing SPEF", ["--slice", str(missing)], "missing inputs"))

    # Rename one cell to one that no library has
    damaged = folder / "damaged_netlist"
    (damaged / "layout").mkdir(parents=True, exist_ok=True)
    (damaged / "parasitics").mkdir(parents=True, exist_ok=True)
    text, count = re.subn(r"\bSDFHx1_ASAP7_75t_L\b", "SDFHx1_ASAP7_75t_X", netlist.read_text(), count=1)
    if not count:
        raise CheckError(f"{netlist} has no SDFHx1_ASAP7_75t_L to damage")
    (damaged / "layout" / "final.v").write_text(text)
    spef = damaged / "parasitics" / "SS.spef"
    spef.unlink(missing_ok=True)
    spef.symlink_to(level_files(args.slice, "SS")[1].resolve())
    cases.append(("damaged netlist", ["--slice", str(damaged)], "no library cell for"))

    # Ask for more slack than the layout has
    cases.append(("slack below the limit", ["--slice", str(args.slice), "--min-slack", "1000"], "is below 1000 ps"))

    failed = 0
    for name, options, reason in cases:
        say(f"selftest: {name}")
        command = [sys.executable, __file__, *options, "--modes", "func", "--corners", "SS",
                   "--out", str(folder / name.replace(" ", "_"))]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.time_limit)
        output = result.stdout + result.stderr
        if result.returncode != 0 and reason in output:
            say(f"selftest: {name} failed as it must: {[line for line in output.splitlines() if reason in line][0]}")
            failed += 1
        else:
            say(f"selftest: {name} did not fail for its reason (exit {result.returncode}):\n{output}")
    return failed == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold timing of the top with its slice copies, "
                                     "or of the slice alone when no top is given")
    parser.add_argument("--top", help="the top's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--slice", required=True, help="the slice's sign-off folder")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"], choices=["SS", "TT", "FF"])
    parser.add_argument("--out", default=str(WORK / "timing"), help="folder for reports and logs")
    parser.add_argument("--views", default=str(VIEWS), help="folder of the slice's views, dje_slice_CORNER.lib")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each session")
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack in ps, raised only by the self-test")
    parser.add_argument("--link-only", action="store_true", help="link the netlists and stop")
    parser.add_argument("--table-only", action="store_true",
                        help="make the pin group table of the top and pass once it is made, whatever the slack; "
                        "for the ECO round, which starts from a database that misses the ECO period")
    parser.add_argument("--selftest", action="store_true", help="run on damaged inputs, each of which must fail")
    args = parser.parse_args()

    try:
        if args.selftest:
            return 0 if selftest(args) else 1
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        if args.link_only:
            link_check(args, out)
            return 0
        if args.table_only and not (args.top and "func" in args.modes and {"SS", "FF"} <= set(args.corners)):
            raise CheckError("--table-only needs --top and the func mode at SS and FF")

        # Check every input before the first session
        liberty = {}
        for corner in args.corners:
            session_inputs(args.top, args.slice, corner)
            liberty[corner] = libraries(corner, TOP if args.top else SLICE, out)
        views, groups, group_file = {}, {}, None
        if args.top and "func" in args.modes and {"SS", "FF"} <= set(args.corners):
            views = {corner: Path(args.views) / f"{SLICE}_{corner}.lib" for corner in ("SS", "FF")}
            missing = [str(path) for path in views.values() if not path.is_file()]
            if missing:
                raise CheckError(f"missing slice views: {' '.join(missing)}")
            groups = slice_groups(level_files(args.slice, "SS")[0])
            group_file = out / "pin_groups.txt"
            group_file.write_text("".join(f"{copy} {name} {direction} {' '.join(bits)}\n"
                                          for copy in COPIES for (name, direction), bits in groups.items()))
            say(f"timing {sum(map(len, groups.values()))} slice pins in {len(groups)} groups, with the views and flat")
        elif args.top:
            say("no pin group table, which needs the func mode at SS and FF")

        # Time each mode and corner in a session of its own, and the top with the slice views for the pin groups
        pairs = [(mode, corner) for mode in args.modes for corner in args.corners]
        results = {}
        view_results = {}
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 4))) as pool:
            futures = {pair: pool.submit(time_one, args, *pair, liberty[pair[1]], out,
                                         groups=group_file if pair[0] == "func" and pair[1] in views else None)
                       for pair in pairs}
            view_futures = {corner: pool.submit(time_one, args, "func", corner, liberty[corner], out, view, group_file)
                            for corner, view in views.items()}
            for found, waiting in ((results, futures), (view_results, view_futures)):
                for key, future in waiting.items():
                    try:
                        found[key] = future.result()
                    except CheckError as error:
                        say(str(error))
                        found[key] = error
    except CheckError as error:
        say(f"FAIL: {error}")
        return 1

    # Summarize
    lines, failures = judge(results, args.min_slack)
    if args.table_only:
        # The slack does not decide here, but a session that did not run does
        failures = [f"{mode} {corner}: {found}" for (mode, corner), found in results.items()
                    if isinstance(found, CheckError)]
    if views:
        (out / "groups.txt").unlink(missing_ok=True)
        try:
            table = group_table(results, view_results, groups)
        except CheckError as error:
            failures.append(f"no pin group table: {error}")
        else:
            title = "worst slack in ps through each slice pin group in mode func, setup at SS and hold at FF"
            source = "Made by scripts/flat_timing.py from {} and {}, with the views of {}".format(
                *(os.path.relpath(path, ROOT) for path in (args.top, args.slice, args.views)))
            (out / "groups.txt").write_text("\n".join([source, f"{title}, difference view - flat", "", *table]) + "\n")
            lines += ["", f"{title}, difference view - flat", *table, ""]
    # The budgets' reference pins of every flat session, for the top's timing ECO round
    reference_lines = [f"{mode} {corner} {clock} {pin} {late:.3f} {early:.3f}"
                       for (mode, corner), found in results.items() if isinstance(found, dict)
                       for clock, (pin, late, early) in sorted(found["references"].items())]
    (out / "references.txt").write_text("".join(f"{line}\n" for line in reference_lines))
    (out / "summary.txt").write_text("\n".join(lines + failures) + "\n")
    for line in lines:
        say(line)
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        return 1
    if args.table_only:
        say(f"PASS: the pin group table is made, {out / 'groups.txt'}; its slack was not judged")
        return 0
    say(f"PASS: every mode and corner meets timing, reports in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
