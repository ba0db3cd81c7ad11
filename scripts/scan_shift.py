#!/usr/bin/env python3
"""Scan shift simulation of a placed database."""

import argparse
import os
import re
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "scan_shift_tb.sv"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_DIR = FLOW_HOME / "platforms" / "asap7" / "verilog" / "stdcell"
THRESHOLDS = ("_ASAP7_75t_L", "_ASAP7_75t_SL", "_ASAP7_75t_R")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^INVx\d+p?\d*_ASAP7_75t_(L|SL|R)$")
CLOCK_PORTS = ("clk", "hclk")
HIGH_PORTS = ("scan_en", "test_mode", "rst_n", "hresetn")


class CheckError(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


# Netlist parsing

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


def clean_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def parse_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
        module = Module(clean_name(match.group(1)))
        for statement in split_statements(match.group(3)):
            parse_statement(module, statement)
        modules[module.name] = module
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def split_statements(body):
    # Split at semicolons outside escaped identifiers
    statements = []
    current = []
    escaped = False
    for char in body:
        if escaped:
            current.append(char)
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
            current.append(char)
        elif char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        raise CheckError(f"unterminated statement: {''.join(current).strip()[:80]}")
    return [statement for statement in statements if statement]


def parse_statement(module, statement):
    words = statement.split(None, 1)
    keyword = words[0]
    if keyword in ("input", "output", "inout"):
        match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
        if not match:
            raise CheckError(f"unparsed declaration: {statement[:80]}")
        for name in match.group(5).split(","):
            width = 1
            if match.group(2):
                width = abs(int(match.group(3)) - int(match.group(4))) + 1
            module.ports[clean_name(name)] = (match.group(1), width)
        return
    if keyword == "wire":
        return
    if keyword == "assign":
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if not match:
            raise CheckError(f"unparsed assign: {statement[:80]}")
        module.alias[clean_name(match.group(1))] = clean_name(match.group(2))
        return
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
    if not match:
        raise CheckError(f"unparsed statement: {statement[:80]}")
    master = clean_name(match.group(1))
    name = clean_name(match.group(2))
    pins = {}
    for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", match.group(3)):
        net = pin.group(2).strip()
        if net.startswith("{"):
            # Name every bit of a concatenation, most significant first
            items = [clean_name(item) for item in re.findall(r"\\\S+|[^\s,{}]+", net)]
            for offset, item in enumerate(items):
                pins[f"{pin.group(1)}[{len(items) - 1 - offset}]"] = item
        else:
            pins[pin.group(1)] = clean_name(net)
    module.instances[name] = (master, pins)


# Chain tracing

def load_map(module):
    loads = {}
    drivers = {}
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            if not net or net.startswith("{"):
                continue
            net = module.net(net)
            if pin in ("QN", "Q", "Y", "GCLK") or (pin.startswith("scan_out")):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def port_bits(module, port):
    direction, width = module.ports[port]
    if width == 1:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width)]


def trace_chains(module, sub_chains):
    """Return the chains of a module as (stages, inversions, flop names), from scan_in[n] to scan_out[n]."""
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise CheckError(f"{module.name} has no scan_in or scan_out port")
    loads, drivers = load_map(module)
    outputs = {}
    for index, bit in enumerate(port_bits(module, "scan_out")):
        outputs[module.net(bit)] = index
    chains = []
    for index, bit in enumerate(port_bits(module, "scan_in")):
        stages = 0
        inversions = 0
        flops = []
        net = module.net(bit)
        visited = set()
        while True:
            if net in visited:
                raise CheckError(f"chain {index} loops at net {net}")
            visited.add(net)
            if net in outputs:
                if outputs[net] != index:
                    raise CheckError(f"chain {index} ends at scan_out[{outputs[net]}]")
                break
            steps = next_steps(module, loads, net, sub_chains)
            if len(steps) != 1:
                names = ", ".join(f"{name}/{pin}" for name, pin, _ in steps) or "nothing"
                raise CheckError(f"chain {index} after {stages} stages: net {net} continues into {names}")
            name, pin, kind = steps[0]
            master, pins = module.instances[name]
            if kind == "flop":
                stages += 1
                inversions += 1
                flops.append(name)
                check_scan_enable(module, drivers, name, pins)
                net = module.net(pins["QN"])
            elif kind in ("buffer", "inverter"):
                inversions += kind == "inverter"
                net = module.net(pins["Y"])
            else:
                sub_index = int(re.search(r"\[(\d+)\]", pin).group(1)) if "[" in pin else 0
                sub_stages, sub_inversions, _ = sub_chains[master][sub_index]
                stages += sub_stages
                inversions += sub_inversions
                flops.append(f"{name} chain {sub_index}")
                net = module.net(pins[f"scan_out[{sub_index}]"] if f"scan_out[{sub_index}]" in pins else pins["scan_out"])
        chains.append((stages, inversions % 2, flops))
    return chains


def next_steps(module, loads, net, sub_chains):
    steps = []
    for name, pin in loads.get(net, []):
        master, _ = module.instances[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            steps.append((name, pin, "flop"))
        elif BUFFER.match(master) and pin == "A":
            steps.append((name, pin, "buffer"))
        elif INVERTER.match(master) and pin == "A":
            steps.append((name, pin, "inverter"))
        elif master in sub_chains and pin.startswith("scan_in"):
            steps.append((name, pin, "block"))
    # A buffer that feeds only functional logic is no continuation
    return [step for step in steps if step[2] in ("flop", "block") or leads_to_scan(module, loads, step, sub_chains, 0)]


def leads_to_scan(module, loads, step, sub_chains, depth):
    name, _, _ = step
    if depth > 20:
        return False
    output = module.net(module.instances[name][1].get("Y", ""))
    if output.startswith("scan_out"):
        return True
    for load_name, pin in loads.get(output, []):
        master, _ = module.instances[load_name]
        if SCAN_FLOP.match(master) and pin == "SI":
            return True
        if master in sub_chains and pin.startswith("scan_in"):
            return True
        if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
            if leads_to_scan(module, loads, (load_name, pin, ""), sub_chains, depth + 1):
                return True
    return False


def check_scan_enable(module, drivers, name, pins):
    net = module.net(pins.get("SE", ""))
    for _ in range(20):
        if net == "scan_en":
            return
        driver = drivers.get(net)
        if driver is None or not BUFFER.match(module.instances[driver[0]][0]):
            break
        net = module.net(module.instances[driver[0]][1]["A"])
    raise CheckError(f"{name} has SE on {pins.get('SE')}, not on scan_en")


def trace_and_cover(module, sub_chains):
    say(f"tracing the chains of {module.name}")
    chains = trace_chains(module, sub_chains)
    for index, (stages, inversion, flops) in enumerate(chains):
        say(f"chain {index}: {stages} stages, {'inverting' if inversion else 'not inverting'}, "
            f"from {flops[0] if flops else '-'} to {flops[-1] if flops else '-'}")

    # Every scan flop must be on a chain
    scan_flops = [name for name, (master, _) in module.instances.items() if SCAN_FLOP.match(master)]
    on_chain = {flop for chain in chains for flop in chain[2]} & set(scan_flops)
    off_chain = [name for name in scan_flops if name not in on_chain]
    say(f"{len(scan_flops)} scan flops of {module.name}, {len(on_chain)} of them on its chains")
    if off_chain:
        raise CheckError(f"{len(off_chain)} scan flops of {module.name} are on no chain, such as {off_chain[0]}")
    return chains


# Cell models

def read_cell_library():
    blocks = {}
    primitives = {}
    files = sorted(CELL_DIR.glob("*.v"))
    if not files:
        raise CheckError(f"no cell models in {CELL_DIR}")
    for path in files:
        if path.name == "dff.v":
            continue
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, flags=re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, flags=re.S | re.M):
            blocks.setdefault(match.group(1), match.group(0))
    return blocks, primitives


def write_cell_models(masters, path, models_dir, damage_model=None):
    blocks, primitives = read_cell_library()
    written = [f"// Cell models mapped by name from {CELL_DIR}\n`timescale 1ns/1ps\n"]
    written.extend(primitives.values())
    project_models = []
    missing = []
    for master in sorted(masters):
        base = None
        for suffix in THRESHOLDS:
            if master.endswith(suffix):
                base = master[: -len(suffix)] + "_ASAP7_75t_R"
        if base in blocks:
            text = re.sub(r"^module\s+\w+", f"module {master}", blocks[base], count=1)
            # Delay flop outputs a little, because zero-delay gated clocks otherwise race the shifted data
            if SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", r"buf #0.005 (\1,", text)
                if master == damage_model:
                    text = text.replace("buf #0.005 (QN,", "not #0.005 (QN,")
            written.append(text)
        elif (models_dir / f"{master}.sv").exists():
            project_models.append(models_dir / f"{master}.sv")
        else:
            missing.append(master)
    if missing:
        raise CheckError(f"no model for {', '.join(missing)}")
    Path(path).write_text("\n\n".join(written) + "\n")
    return project_models


# Bench

def write_wrapper(module, path):
    lines = ["// Scan wrapper written by scripts/scan_shift.py", "`timescale 1ns/1ps", "",
             "module scan_dut #(parameter int CHAINS = 1) (", "  input  logic clk,",
             "  input  logic [CHAINS-1:0] scan_in,", "  output logic [CHAINS-1:0] scan_out", ");", ""]
    connections = []
    for port, (direction, width) in module.ports.items():
        if direction == "input":
            if port in CLOCK_PORTS:
                value = "clk"
            elif port in HIGH_PORTS:
                value = f"{width}'b" + "1" * width
            elif port == "scan_in":
                value = "scan_in"
            else:
                value = f"{width}'d0"
        elif port == "scan_out":
            value = "scan_out"
        else:
            value = ""
        connections.append(f"    .{port} ({value})")
    lines.append(f"  {module.name} u_dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def run(command, log, time_limit, echo=()):
    # Echo the lines that start with one of the given words while the tool runs
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    timer = threading.Timer(time_limit, process.kill)
    timer.start()
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            if echo and line.startswith(echo):
                say(line.rstrip())
    process.wait()
    expired = not timer.is_alive()
    timer.cancel()
    if expired:
        raise CheckError(f"{command[0]} ran out of its {time_limit} s")
    if process.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {process.returncode}:\n" + "\n".join(tail))


def write_netlist(odb, work, time_limit):
    netlist = work / "netlist.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\nexit\n")
    say(f"writing the netlist of {odb}")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], work / "write_netlist.log", time_limit)
    if not netlist.exists():
        raise CheckError("openroad wrote no netlist")
    return netlist


def check(netlist, work, extra, time_limit, damage_model=None):
    say(f"parsing {netlist}")
    modules = parse_netlist(netlist)
    top = list(modules.values())[0]
    for path in extra:
        modules.update(parse_netlist(path))
    sub_chains = {}
    for name, module in modules.items():
        if module is not top and "scan_in" in module.ports:
            sub_chains[name] = trace_and_cover(module, {})
    chains = trace_and_cover(top, sub_chains)

    # Build the bench with the cell models
    masters = {master for module in modules.values() for master, _ in module.instances.values()} - set(modules)
    cells = work / "cells.v"
    project_models = write_cell_models(masters, cells, ROOT / "models", damage_model)
    wrapper = work / "scan_dut.sv"
    write_wrapper(top, wrapper)
    plusargs = []
    for index, (stages, inversion, _) in enumerate(chains):
        plusargs += [f"+length{index}={stages}", f"+invert{index}={inversion}"]
    binary = work / "scan.vvp"
    say(f"building the bench with {len(masters)} cell types")
    sources = [str(BENCH), str(wrapper), str(netlist)] + [str(path) for path in extra] + [str(cells)] + [str(path) for path in project_models]
    run(["iverilog", "-g2012", "-gno-specify", "-o", str(binary), "-s", "scan_shift_tb",
         f"-Pscan_shift_tb.CHAINS={len(chains)}"] + sources, work / "build.log", time_limit)
    say("simulating the shift")
    log = work / "sim.log"
    run(["vvp", "-n", str(binary)] + plusargs, log, time_limit, echo=("CHAIN", "FAIL", "chain", "shifting", "  cycle"))
    lines = log.read_text().splitlines()
    if "SCAN SHIFT PASS" not in lines or any(line.startswith(("FAIL", "SCAN SHIFT FAIL")) for line in lines):
        raise CheckError("the shifted pattern did not come out as traced")
    passed = sum(line.startswith("CHAIN") and " PASS" in line for line in lines)
    if passed != len(chains):
        raise CheckError(f"only {passed} of {len(chains)} chains reported a pass")


# Damaged copies

def damage(netlist, kind, target):
    text = Path(netlist).read_text()
    flop = re.search(r"\n\s*(SDFHx1_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S)
    if not flop:
        raise CheckError("no scan flop to damage")
    master, body = flop.group(1), flop.group(3)
    pin = r"\.{}\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)"
    statement = flop.group(0)
    extra = ""
    if kind == "enable_tied":
        statement = re.sub(pin.format("SE"), ".SE(1'b0)", statement, count=1)
    elif kind == "clock_tied":
        statement = re.sub(pin.format("CLK"), ".CLK(1'b0)", statement, count=1)
    elif kind == "flop_bypassed":
        scan_net = re.search(pin.format("SI"), body).group(1).strip()
        output_net = re.search(pin.format("QN"), body).group(1).strip()
        statement = re.sub(pin.format("QN"), ".QN()", statement, count=1)
        extra = f"\n BUFx2_ASAP7_75t_L scan_bypass_buffer (.A({scan_net} ), .Y({output_net} ));"
    elif kind == "model_not_inverting":
        # Move the flop to a threshold variant that nothing else uses, whose model is then damaged
        used = set(re.findall(r"SDFHx1_ASAP7_75t_\w+", text))
        spare = [f"SDFHx1{suffix}" for suffix in THRESHOLDS if f"SDFHx1{suffix}" not in used]
        if not spare:
            raise CheckError("every threshold variant of SDFHx1 is in use")
        statement = statement.replace(master, spare[0], 1)
    if statement == flop.group(0):
        raise CheckError(f"damage {kind} changed nothing")
    text = text.replace(flop.group(0), statement, 1)
    text = text.replace("\nendmodule", extra + "\nendmodule", 1)
    Path(target).write_text(text)
    return spare[0] if kind == "model_not_inverting" else None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed database")
    parser.add_argument("odb", help="placed database (.odb)")
    parser.add_argument("--netlist", help="use this netlist instead of writing one from the database")
    parser.add_argument("--extra", action="append", default=[], help="netlist of a block placed in the database")
    parser.add_argument("--work", help="build folder (default build/checks/scan/NAME)")
    parser.add_argument("--time-limit", type=int, default=1200, help="seconds for each tool run")
    parser.add_argument("--selftest", action="store_true", help="run on damaged copies, each of which must fail")
    args = parser.parse_args()

    odb = Path(args.odb)
    design = odb.parts[-3] if len(odb.parts) >= 3 else "design"
    work = Path(args.work) if args.work else ROOT / "build" / "checks" / "scan" / f"{design}_{odb.stem}"
    work.mkdir(parents=True, exist_ok=True)
    try:
        if not Path(args.odb).exists() and not args.netlist:
            raise CheckError(f"{args.odb} does not exist")
        netlist = Path(args.netlist) if args.netlist else write_netlist(Path(args.odb).resolve(), work, args.time_limit)
        if not args.selftest:
            check(netlist, work, args.extra, args.time_limit)
            print("PASS")
            return 0

        # Each damaged copy must fail
        caught = 0
        kinds = ("enable_tied", "clock_tied", "flop_bypassed", "model_not_inverting")
        for kind in kinds:
            damaged_work = work / "selftest" / kind
            damaged_work.mkdir(parents=True, exist_ok=True)
            damaged = damaged_work / "netlist.v"
            say(f"self-test {kind}")
            try:
                damaged_model = damage(netlist, kind, damaged)
            except CheckError as error:
                say(f"self-test {kind} could not be made: {error}")
                continue
            try:
                check(damaged, damaged_work, args.extra, args.time_limit, damaged_model)
                say(f"self-test {kind} was not caught")
            except CheckError as error:
                say(f"self-test {kind} caught: {str(error).splitlines()[0]}")
                caught += 1
        say(f"{caught} of {len(kinds)} damaged copies caught")
        print("PASS" if caught == len(kinds) else "FAIL")
        return 0 if caught == len(kinds) else 1
    except CheckError as error:
        say(str(error))
        print("FAIL")
        return 1


if __name__ == "__main__":
    # Count a crash as a failure
    try:
        sys.exit(main())
    except Exception as error:
        print(f"scan_shift: crashed with {type(error).__name__}: {error}", flush=True)
        print("FAIL")
        sys.exit(1)
