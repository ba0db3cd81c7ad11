#!/usr/bin/env python3
"""Clock insertion delay and skew across the top and its slice copies."""

import argparse
import shutil
import statistics
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import flat_timing as flat  # noqa: E402

INSERTION_LIMIT = 595.0
SKEW_LIMIT = 100.0
CLOCK = "clk"
ASYNCHRONOUS_CLOCK = "hclk"


def say(text):
    print(f"clock_tree_figures: {text}", flush=True)


def measure(args, out):
    """The clock pins as (level, pin, clock, late, early) and the clock cells of each level."""
    inputs = flat.session_inputs(args.top, args.slice, "SS")
    sinks_file = out / "sinks.tsv"
    sinks_file.unlink(missing_ok=True)
    inputs.update(FLAT_LIBERTY=" ".join(map(str, flat.libraries("SS", inputs["FLAT_DESIGN"], out))),
                  SIGNOFF_MODE="func", FLAT_STOP_AFTER="constraints", FLAT_SINKS=str(sinks_file))
    say(f"measuring the clock pins of {inputs['FLAT_DESIGN']} at SS in mode func")
    lines = flat.run_session("func SS", flat.ROOT / "scripts" / "clock_tree_figures.tcl", inputs,
                             out / "clock_tree.log", args.time_limit)

    cells = {}
    for line in lines:
        if line.startswith("clock_cells"):
            fields = line.split()
            if len(fields) != 5 or not all(field.isdigit() for field in fields[2:]):
                raise flat.CheckError(f"unparsed line: {line}")
            cells[fields[1]] = tuple(int(field) for field in fields[2:])

    sinks = []
    for line in sinks_file.read_text().splitlines():
        fields = line.split("\t")
        try:
            level, pin, clock, late, early = fields
            if clock == "none":
                sinks.append((level, pin, None, None, None))
            else:
                sinks.append((level, pin, clock, float(late), float(early)))
        except ValueError:
            raise flat.CheckError(f"unparsed line in {sinks_file}: {line}")
    return sinks, cells


def figures(sinks, cells, design, insertion_limit, skew_limit):
    """The lines of the report and the reasons to fail."""
    failures = []
    clocked = [sink for sink in sinks if sink[2] == CLOCK]
    levels = [design] + sorted({sink[0] for sink in sinks} - {design})
    lines = [f"Clock {CLOCK} at SS in mode func, arrivals from the {CLOCK} port in ps", "",
             "level       sinks  hclk sinks  late min   mean      max  early min  buffers  inverters  gates"]
    for level in levels:
        own = [sink for sink in clocked if sink[0] == level]
        asynchronous = sum(1 for sink in sinks if sink[0] == level and sink[2] == ASYNCHRONOUS_CLOCK)
        buffers, inverters, gates = cells.get(level, ("-", "-", "-"))
        if not own:
            lines.append(f"{level:10} {0:6} {asynchronous:11}")
            continue
        late = [sink[3] for sink in own]
        lines.append(f"{level:10} {len(own):6} {asynchronous:11} {min(late):9.1f} {statistics.mean(late):6.1f} "
                     f"{max(late):8.1f} {min(sink[4] for sink in own):10.1f} {buffers:8} {inverters:10} {gates:6}")

    unclocked = [sink[1] for sink in sinks if sink[2] is None]
    others = sorted({sink[2] for sink in sinks} - {CLOCK, ASYNCHRONOUS_CLOCK, None})
    lines.append("")
    lines.append(f"{len(clocked)} pins of {CLOCK}, {sum(1 for sink in sinks if sink[2] == ASYNCHRONOUS_CLOCK)} of "
                 f"{ASYNCHRONOUS_CLOCK} left out, {len(unclocked)} reached by no clock")
    if others:
        lines.append(f"Clocks also found and left out: {' '.join(others)}")
    if unclocked:
        failures.append(f"{len(unclocked)} clock pins are reached by no clock, such as {' '.join(unclocked[:3])}")
    if not clocked:
        failures.append(f"no clock pin of {CLOCK} was found")
        return lines, failures

    # Rank the pins
    lines += ["", "Latest late arrivals"]
    lines += [f"  {sink[3]:8.1f}  {sink[1]}" for sink in sorted(clocked, key=lambda sink: -sink[3])[:5]]
    lines += ["Earliest early arrivals"]
    lines += [f"  {sink[4]:8.1f}  {sink[1]}" for sink in sorted(clocked, key=lambda sink: sink[4])[:5]]

    # Compare with the limits
    insertion = max(sink[3] for sink in clocked)
    skew = insertion - min(sink[4] for sink in clocked)
    lines += ["", f"Insertion delay {insertion:.1f} ps (limit {insertion_limit:g} ps)",
              f"Skew {skew:.1f} ps, latest late less earliest early arrival (limit {skew_limit:g} ps)"]
    if insertion > insertion_limit:
        failures.append(f"insertion delay {insertion:.1f} ps is above the limit of {insertion_limit:g} ps")
    if skew > skew_limit:
        failures.append(f"skew {skew:.1f} ps is above the limit of {skew_limit:g} ps")
    return lines, failures


def selftest(args):
    """Run the check on a missing input and below the measured figures, each of which must fail."""
    folder = flat.WORK / "selftest" / "clock_tree"
    netlist, _ = flat.level_files(args.slice, "SS")
    if not netlist.is_file():
        raise flat.CheckError(f"missing input: {netlist}")

    # Leave out the slow corner's parasitics
    missing = folder / "missing_spef"
    (missing / "layout").mkdir(parents=True, exist_ok=True)
    (missing / "parasitics").mkdir(parents=True, exist_ok=True)
    shutil.copy(netlist, missing / "layout" / "final.v")
    (missing / "parasitics" / "SS.spef").unlink(missing_ok=True)
    cases = [("missing SPEF", ["--slice", str(missing)], ["missing inputs"]),
             ("limits below the figures", ["--slice", str(args.slice), "--insertion-limit", "1", "--skew-limit", "1"],
              ["insertion delay", "skew"])]

    failed = 0
    for name, options, reasons in cases:
        say(f"selftest: {name}")
        command = [sys.executable, __file__, *options, "--out", str(folder / name.replace(" ", "_"))]
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.time_limit)
        output = result.stdout + result.stderr
        if result.returncode != 0 and all(f"FAIL: {reason}" in output for reason in reasons):
            for line in output.splitlines():
                if "FAIL:" in line:
                    say(f"selftest: {name} failed as it must: {line}")
            failed += 1
        else:
            say(f"selftest: {name} did not fail for its reason (exit {result.returncode}):\n{output}")
    return failed == len(cases)


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of clk over every flop and macro clock pin "
                                     "of the top and its slice copies, or of the slice alone when no top is given")
    parser.add_argument("--top", help="the top's sign-off folder (layout/final.v, parasitics/SS.spef)")
    parser.add_argument("--slice", required=True, help="the slice's sign-off folder")
    parser.add_argument("--out", default=str(flat.WORK / "clock_tree"), help="folder for the report and logs")
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for the session")
    parser.add_argument("--insertion-limit", type=float, default=INSERTION_LIMIT, help="ps, lowered only by the self-test")
    parser.add_argument("--skew-limit", type=float, default=SKEW_LIMIT, help="ps, lowered only by the self-test")
    parser.add_argument("--selftest", action="store_true", help="run on bad inputs, each of which must fail")
    args = parser.parse_args()

    try:
        if args.selftest:
            return 0 if selftest(args) else 1
        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        sinks, cells = measure(args, out)
    except flat.CheckError as error:
        say(f"FAIL: {error}")
        return 1

    lines, failures = figures(sinks, cells, flat.TOP if args.top else flat.SLICE, args.insertion_limit, args.skew_limit)
    (out / "clock_tree.txt").write_text("\n".join(lines + [f"FAIL: {failure}" for failure in failures]) + "\n")
    for line in lines:
        say(line)
    for failure in failures:
        say(f"FAIL: {failure}")
    if failures:
        return 1
    say(f"PASS: insertion delay and skew within their limits, report in {out / 'clock_tree.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
