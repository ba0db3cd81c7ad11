#!/usr/bin/env python3
"""Stage runner keyed to content."""

import argparse
import fcntl
import glob
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
import tomllib
from pathlib import Path

STAGE_KEYS = {"name", "run", "threads", "memory_gb", "minutes", "needs", "after", "reads", "outputs", "tools",
              "report"}
PLAN_KEYS = {"name", "logs", "cores", "memory_gb", "env", "vars", "tools", "stage"}
SCANNED_SUFFIXES = {".tcl", ".py", ".sh", ".sdc", ".mk"}
MENTION_FOLDERS = ("flow/scripts", "scripts", "constraints", "tb", "models")
SKIPPED_FOLDERS = {".git", "build", "__pycache__"}
MAKE_VARIABLES = ("MAKEFLAGS", "MAKELEVEL", "MFLAGS", "MAKEOVERRIDES")

# Faults for scripts/stage_selftest.sh, which must fail with each of them. STAGE_FAULT=no-hash leaves the content of
# files and stages out of the key, and STAGE_FAULT=dates judges a stamp by file dates as make does.
FAULT = os.environ.get("STAGE_FAULT", "")


class PlanError(Exception):
    pass


class Stage:
    def __init__(self, entry, substitute):
        unknown = set(entry) - STAGE_KEYS
        if unknown:
            raise PlanError(f"stage {entry.get('name', '?')}: unknown keys {', '.join(sorted(unknown))}")
        if "name" not in entry or "run" not in entry:
            raise PlanError(f"a stage needs a name and a run command: {entry}")
        self.name = entry["name"]
        self.threads = int(entry.get("threads", 1))
        self.memory = float(entry.get("memory_gb", 1))
        self.minutes = float(entry.get("minutes", 1))
        self.run = substitute(entry["run"], threads=self.threads)
        self.needs = list(entry.get("needs", []))
        self.after = list(entry.get("after", []))
        self.reads = [substitute(pattern) for pattern in entry.get("reads", [])]
        self.outputs = [substitute(path) for path in entry.get("outputs", [])]
        self.tools = list(entry.get("tools", []))
        self.report = substitute(entry["report"]) if "report" in entry else None


class Plan:
    def __init__(self, path, root):
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
        unknown = set(data) - PLAN_KEYS
        if unknown:
            raise PlanError(f"{path}: unknown keys {', '.join(sorted(unknown))}")
        self.root = root
        self.name = data.get("name", Path(path).stem)
        self.logs = root / data.get("logs", "build/stage_logs")
        self.cores = int(data.get("cores", 15))
        self.memory = float(data.get("memory_gb", 48))
        self.env = {key: str(value) for key, value in data.get("env", {}).items()}
        self.variables = {key: str(value) for key, value in data.get("vars", {}).items()}
        self.tools = dict(data.get("tools", {}))
        self.stages = [Stage(entry, self.substitute) for entry in data.get("stage", [])]
        self.by_name = {stage.name: stage for stage in self.stages}
        if len(self.by_name) != len(self.stages):
            raise PlanError(f"{path}: two stages have the same name")
        for stage in self.stages:
            for other in stage.needs + stage.after:
                if other not in self.by_name:
                    raise PlanError(f"stage {stage.name}: no stage {other}")
            for tool in stage.tools:
                if tool not in self.tools:
                    raise PlanError(f"stage {stage.name}: no tool {tool} under [tools]")
        self.check_cycles()

    def substitute(self, text, **extra):
        pattern = re.compile(r"\$(\w+)|\$\{(\w+)\}")
        values = {**self.variables, **{key: str(value) for key, value in extra.items()}}
        return pattern.sub(lambda match: values.get(match.group(1) or match.group(2), match.group(0)), text)

    def check_cycles(self):
        done, active = set(), set()

        def visit(name):
            if name in done:
                return
            if name in active:
                raise PlanError(f"stage {name} depends on itself")
            active.add(name)
            for other in self.by_name[name].needs + self.by_name[name].after:
                visit(other)
            active.discard(name)
            done.add(name)

        for stage in self.stages:
            visit(stage.name)

    def dependents(self, name):
        return [stage for stage in self.stages if name in stage.needs + stage.after]

    def priorities(self):
        """Longest expected path in minutes from the start of each stage to the end of the run."""
        found = {}

        def longest(name):
            if name not in found:
                found[name] = self.by_name[name].minutes + max(
                    [longest(stage.name) for stage in self.dependents(name)], default=0.0)
            return found[name]

        for stage in self.stages:
            longest(stage.name)
        return found

    def selection(self, targets):
        if not targets:
            return [stage.name for stage in self.stages]
        chosen = set()

        def add(name):
            if name not in self.by_name:
                raise PlanError(f"no stage {name}")
            if name not in chosen:
                chosen.add(name)
                for other in self.by_name[name].needs:
                    add(other)

        for target in targets:
            add(target)
        return [stage.name for stage in self.stages if stage.name in chosen]


class Hasher:
    """Content hashes, each file read once while its size and date stay the same."""

    def __init__(self):
        self.known = {}

    def file(self, path):
        status = os.stat(path)
        signature = (status.st_size, status.st_mtime_ns, status.st_ino)
        cached = self.known.get(path)
        if cached and cached[0] == signature:
            return cached[1]
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            head = handle.read(1 << 16)
            # A SPEF names the time it was written, which is no part of its content
            if path.endswith(".spef"):
                head = re.sub(rb"(?m)^\*DATE .*\n", b"", head, count=1)
            digest.update(head)
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        self.known[path] = (signature, digest.hexdigest())
        return digest.hexdigest()

    def tree(self, paths):
        digest = hashlib.sha256()
        for top in paths:
            files = [top] if os.path.isfile(top) else sorted(
                str(path) for path in Path(top).rglob("*") if path.is_file())
            if not files:
                digest.update(f"missing {top}\n".encode())
            for path in files:
                digest.update(f"{path} {self.file(path)}\n".encode())
        return digest.hexdigest()


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


class Runner:
    def __init__(self, plan, cores=None, memory=None, rerun=()):
        self.plan = plan
        self.root = plan.root
        self.cores = cores or plan.cores
        self.memory = memory or plan.memory
        self.rerun = set(rerun)
        self.hasher = Hasher()
        self.tool_versions = {}
        self.mentions = None
        self.env = {key: value for key, value in os.environ.items() if key not in MAKE_VARIABLES}
        for key, value in plan.env.items():
            self.env.setdefault(key, value)
        self.build_real = os.path.realpath(self.root / "build")

    def say(self, text):
        print(f"{self.plan.name}: {text}", flush=True)

    # Inputs

    def normalize(self, text):
        text = text.replace(self.build_real, "<build>")
        return text.replace(str(self.root), "<root>")

    def dry_run(self, stage):
        """The commands that make would run for this stage, without running them."""
        try:
            words = shlex.split(stage.run)
        except ValueError:
            return ""
        if not words or words[0] != "make":
            return ""
        # ORFS is called through variables such as $(ORFS), which make -n prints and does not run
        result = subprocess.run(["make", "-n", "--no-print-directory"] + words[1:], cwd=self.root, env=self.env,
                                capture_output=True, text=True, timeout=300)
        return self.normalize(result.stdout + result.stderr + f"exit {result.returncode}\n")

    def mention_pattern(self):
        if self.mentions:
            return self.mentions
        files = []
        for folder, names, filenames in os.walk(self.root):
            names[:] = [name for name in names if name not in SKIPPED_FOLDERS]
            for filename in filenames:
                files.append(os.path.relpath(os.path.join(folder, filename), self.root))
        basenames = {}
        for path in files:
            basenames.setdefault(os.path.basename(path), []).append(path)
        # A make file counts through the dry run of its targets, and only ORFS's design configuration as a file
        files = [path for path in files if not path.endswith(".mk") or os.path.basename(path) == "config.mk"]
        candidates = {}
        for path in files:
            if "/" in path:
                candidates[path] = path
            if path.startswith(MENTION_FOLDERS) and len(basenames[os.path.basename(path)]) == 1:
                candidates.setdefault(os.path.basename(path), path)
        roots = {path for path in files if "/" not in path}
        alternatives = sorted(candidates, key=len, reverse=True)
        pattern = re.compile(r"(?<![\w.-])(" + "|".join(map(re.escape, alternatives)) + r")(?![\w.-])")
        root_pattern = re.compile(r"(?<![\w./-])(" + "|".join(map(re.escape, sorted(roots, key=len, reverse=True)))
                                  + r")(?![\w.-])") if roots else None
        self.mentions = (pattern, candidates, root_pattern)
        return self.mentions

    def mentioned(self, text):
        pattern, candidates, root_pattern = self.mention_pattern()
        found = {candidates[match.group(1)] for match in pattern.finditer(text)}
        if root_pattern:
            found |= {match.group(1) for match in root_pattern.finditer(text)}
        for match in re.finditer(r"(?<![\w.])(/opt/[\w./+-]+)", text):
            path = match.group(1).rstrip(".")
            if os.path.isfile(path) and os.path.getsize(path) < (4 << 20):
                found.add(path)
        return found

    def read_files(self, stage, dry_text):
        """The stage's own reads, what its commands name, and what the scripts among them name in turn."""
        files = set()
        for pattern in stage.reads:
            matches = glob.glob(pattern if os.path.isabs(pattern) else str(self.root / pattern), recursive=True)
            if not matches and not glob.has_magic(pattern):
                files.add(pattern)
            files |= {os.path.relpath(path, self.root) if not os.path.isabs(pattern) else path
                      for path in matches if os.path.isfile(path)}
        # Leave out the make files that the dry run already expanded
        named = re.sub(r"(?<!\S)-f\s+\S+", " ", dry_text + "\n" + self.normalize(stage.run))
        files |= self.mentioned(named)
        queue = sorted(files)
        while queue:
            path = queue.pop()
            full = path if os.path.isabs(path) else str(self.root / path)
            if Path(full).suffix not in SCANNED_SUFFIXES or not os.path.isfile(full):
                continue
            if os.path.getsize(full) > (2 << 20):
                continue
            with open(full, errors="replace") as handle:
                text = handle.read()
            for other in self.mentioned(text) - files:
                files.add(other)
                queue.append(other)
        return sorted(files)

    def tool_version(self, name):
        if name not in self.tool_versions:
            probe = re.sub(r"\$(\w+)", lambda match: self.env.get(match.group(1), match.group(0)),
                           self.plan.substitute(self.plan.tools[name]))
            if probe.startswith("tree:"):
                value = self.hasher.tree(probe[5:].split())
            else:
                try:
                    result = subprocess.run(probe, shell=True, capture_output=True, text=True, timeout=60,
                                            env=self.env)
                    value = (result.stdout + result.stderr).strip().splitlines()[:2]
                    value = text_digest("\n".join(value) + f"\nexit {result.returncode}")
                except subprocess.TimeoutExpired:
                    value = "no answer"
            self.tool_versions[name] = value
        return self.tool_versions[name]

    def output_files(self, stage):
        """The stage's outputs that exist now, and those that are missing; a pattern may match nothing."""
        found, missing = [], []
        for pattern in stage.outputs:
            if glob.has_magic(pattern):
                found += sorted(os.path.relpath(path, self.root)
                                for path in glob.glob(str(self.root / pattern)) if os.path.isfile(path))
            elif (self.root / pattern).is_file():
                found.append(pattern)
            else:
                missing.append(pattern)
        if not stage.outputs:
            log = os.path.relpath(self.log_path(stage), self.root)
            (found if (self.root / log).is_file() else missing).append(log)
        return found, missing

    def output_digest(self, stage):
        found, missing = self.output_files(stage)
        lines = [f"{path} {self.hasher.file(str(self.root / path))}" for path in found]
        lines += [f"{path} missing" for path in missing]
        return text_digest("\n".join(lines))

    def inputs(self, stage):
        dry_text = self.dry_run(stage)
        values = {"command": text_digest(self.normalize(stage.run) + "\n" + dry_text)}
        for path in self.read_files(stage, dry_text):
            full = path if os.path.isabs(path) else str(self.root / path)
            values[f"file:{path}"] = self.hasher.file(full) if os.path.isfile(full) else "missing"
        for name in stage.needs:
            values[f"stage:{name}"] = self.output_digest(self.plan.by_name[name])
        for tool in stage.tools:
            values[f"tool:{tool}"] = self.tool_version(tool)
        if FAULT == "no-hash":
            values = {key: ("" if key.startswith(("file:", "stage:")) else value) for key, value in values.items()}
        return values

    # Stamps

    def log_path(self, stage):
        return self.plan.logs / f"{stage.name}.log"

    def stamp_path(self, stage):
        fixed = [path for path in stage.outputs if not glob.has_magic(path)]
        folder = (self.root / fixed[0]).parent if fixed else self.plan.logs
        return folder / f"{stage.name}.stamp"

    def read_stamp(self, stage):
        try:
            with open(self.stamp_path(stage)) as handle:
                return json.load(handle)
        except (OSError, ValueError):
            return None

    def judge(self, stage, values):
        """Whether the stage is up to date, and if not, why."""
        if stage.name in self.rerun:
            return False, "asked to run again"
        stamp = self.read_stamp(stage)
        if not stamp:
            return False, "no stamp"
        found, missing = self.output_files(stage)
        if missing:
            return False, f"{missing[0]} is missing"
        if FAULT == "dates":
            stamped = self.stamp_path(stage).stat().st_mtime
            for key in values:
                if key.startswith("file:"):
                    path = key[5:] if os.path.isabs(key[5:]) else str(self.root / key[5:])
                    if os.path.exists(path) and os.path.getmtime(path) > stamped:
                        return False, f"{key[5:]} is newer than the stamp"
            return True, "up to date"
        recorded = stamp.get("outputs", {})
        for path in found:
            if recorded.get(path) != self.hasher.file(str(self.root / path)):
                return False, f"{path} is not the one that the stage wrote"
        if stamp.get("key") != text_digest(json.dumps(values, sort_keys=True)):
            old = stamp.get("inputs", {})
            changed = [key for key in sorted(set(values) | set(old)) if values.get(key) != old.get(key)]
            shown = ", ".join(key.split(":", 1)[-1] for key in changed[:3])
            more = f" and {len(changed) - 3} more" if len(changed) > 3 else ""
            return False, f"changed: {shown}{more}" if changed else "its key changed"
        return True, "up to date"

    def write_stamp(self, stage, values, started, seconds, verdict):
        found, _ = self.output_files(stage)
        stamp = {"stage": stage.name, "key": text_digest(json.dumps(values, sort_keys=True)), "inputs": values,
                 "outputs": {path: self.hasher.file(str(self.root / path)) for path in found},
                 "started": time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(started)),
                 "seconds": round(seconds, 1), "verdict": verdict}
        path = self.stamp_path(stage)
        path.parent.mkdir(parents=True, exist_ok=True)
        temporary = path.with_suffix(".stamp.part")
        temporary.write_text(json.dumps(stamp, indent=1, sort_keys=True) + "\n")
        os.replace(temporary, path)

    def clear(self, stage):
        self.stamp_path(stage).unlink(missing_ok=True)
        for pattern in stage.outputs:
            for path in glob.glob(str(self.root / pattern)):
                if os.path.isfile(path):
                    os.unlink(path)

    def verdict(self, stage):
        if not stage.report:
            return None
        try:
            with open(self.root / stage.report) as handle:
                return "SIGNOFF " + json.load(handle)["verdict"]
        except (OSError, ValueError, KeyError, TypeError):
            return "no verdict"

    # Run

    def run(self, targets=()):
        self.plan.logs.mkdir(parents=True, exist_ok=True)
        lock = open(self.plan.logs / ".lock", "w")
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except OSError:
            self.say(f"another run holds {os.path.relpath(self.plan.logs / '.lock', self.root)}")
            return 1

        names = self.plan.selection(targets)
        priority = self.plan.priorities()
        waiting = sorted(names, key=lambda name: -priority[name])
        results = {}
        running = {}
        decided = {}
        self.start = time.time()
        stopped = None
        changed = True

        def finished(name):
            return name in results or name not in names

        previous = {signal.SIGINT: signal.getsignal(signal.SIGINT), signal.SIGTERM: signal.getsignal(signal.SIGTERM)}
        signals = []
        signal.signal(signal.SIGINT, lambda number, frame: signals.append(number))
        signal.signal(signal.SIGTERM, lambda number, frame: signals.append(number))
        self.say(f"{len(names)} stages within {self.cores} cores and {self.memory:g} GB, logs in "
                 f"{os.path.relpath(self.plan.logs, self.root)}")
        try:
            while (waiting or running) and not signals:
                # Start the waiting stages in order of their longest path, as far as cores and memory allow
                for name in list(waiting):
                    if signals:
                        break
                    stage = self.plan.by_name[name]
                    if not all(finished(other) for other in stage.needs + stage.after):
                        continue
                    blocked = [other for other in stage.needs if other in results and not results[other]["delivered"]]
                    if blocked:
                        waiting.remove(name)
                        results[name] = self.result("not run", f"needs {blocked[0]}")
                        self.say(f"{name} not run, because {blocked[0]} did not finish")
                        continue
                    # Judge the stage once, when the stages it needs are done
                    if name not in decided:
                        values = self.inputs(stage)
                        decided[name] = (values, *self.judge(stage, values))
                    values, current, reason = decided[name]
                    if current:
                        waiting.remove(name)
                        verdict = self.verdict(stage)
                        results[name] = self.result("up to date", verdict, delivered=True,
                                                    passed=verdict in (None, "SIGNOFF PASS"))
                        self.say(f"{name} up to date" + (f", {verdict}" if verdict else ""))
                        continue
                    # Let no later stage pass one that waits for cores, so that a long one is not held back
                    used = sum(job["stage"].threads for job in running.values())
                    memory = sum(job["stage"].memory for job in running.values())
                    if running and (used + stage.threads > self.cores or memory + stage.memory > self.memory):
                        break
                    waiting.remove(name)
                    running[name] = self.launch(stage, values, reason)
                    changed = True
                # Collect the stages that ended
                for name, job in list(running.items()):
                    code = job["process"].poll()
                    if code is not None:
                        del running[name]
                        results[name] = self.complete(job, code)
                        changed = True
                if changed:
                    self.write_timeline(names, results, running)
                    changed = False
                if running and not signals:
                    time.sleep(0.5)
            # Stop the running stages, which leave no stamp and so run again next time
            if signals:
                stopped = signals[0]
                self.say(f"stopping {', '.join(running) or 'nothing'} on signal {stopped}")
                for name, job in running.items():
                    code = job["process"].poll()
                    if code is not None:
                        results[name] = self.complete(job, code)
                        continue
                    self.halt(job)
                    results[name] = self.result("stopped", None, start=job["start"], end=time.time(),
                                                threads=job["stage"].threads)
                for name in waiting:
                    results.setdefault(name, self.result("not run", "stopped"))
        finally:
            for number, handler in previous.items():
                signal.signal(number, handler)
        status = self.summary(names, results)
        if stopped:
            return 128 + stopped
        return status

    def launch(self, stage, values, reason):
        """Start a stage in a process group of its own, after removing its stamp and outputs."""
        log = open(self.log_path(stage), "w")
        log.write(f"# {stage.run}\n# {time.strftime('%Y-%m-%d %H:%M:%S')}, {reason}\n")
        log.flush()
        self.clear(stage)
        threads = f"{stage.threads} thread" + ("s" if stage.threads > 1 else "")
        self.say(f"{stage.name} started {time.strftime('%H:%M')} with {threads} ({reason})")
        process = subprocess.Popen(["bash", "-c", stage.run], cwd=self.root, env=self.env, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        return {"stage": stage, "values": values, "process": process, "log": log, "start": time.time()}

    def halt(self, job):
        try:
            os.killpg(job["process"].pid, signal.SIGTERM)
        except ProcessLookupError:
            pass
        try:
            job["process"].wait(timeout=60)
        except subprocess.TimeoutExpired:
            os.killpg(job["process"].pid, signal.SIGKILL)
            job["process"].wait()
        job["log"].close()

    def complete(self, job, code):
        """Judge an ended stage, and stamp it if it exited with 0 and wrote its outputs."""
        stage, end = job["stage"], time.time()
        job["log"].close()
        minutes = (end - job["start"]) / 60
        _, missing = self.output_files(stage)
        verdict = self.verdict(stage)
        # A sign-off run that ends SIGNOFF FAIL exits with 1, yet its reports serve the stages after it
        delivered = not missing and (code == 0 or verdict not in (None, "no verdict"))
        if code == 0 and missing:
            code_text = f"did not write {missing[0]}"
        else:
            code_text = f"exit {code}" if code else ""
        if code == 0 and not missing:
            self.write_stamp(stage, job["values"], job["start"], end - job["start"], verdict)
        passed = code == 0 and not missing and verdict in (None, "SIGNOFF PASS")
        state = "passed" if passed else "FAILED"
        detail = verdict or code_text
        result = self.result(state, detail, delivered=delivered, passed=passed, start=job["start"], end=end,
                             threads=stage.threads)
        self.say(f"{stage.name} {state.lower() if passed else state}" + (f", {detail}" if detail else "")
                 + f" ({minutes:.0f} min)")
        if not passed:
            self.say(f"last lines of {os.path.relpath(self.log_path(stage), self.root)}:")
            with open(self.log_path(stage), errors="replace") as handle:
                for line in handle.readlines()[-15:]:
                    print(line.rstrip("\n"), flush=True)
        return result

    def result(self, state, detail, delivered=False, passed=False, start=None, end=None, threads=None):
        return {"state": state, "detail": detail, "delivered": delivered, "passed": passed, "start": start,
                "end": end, "threads": threads}

    # Report

    def write_timeline(self, names, results, running, final=False):
        lasted = f"{(time.time() - self.start) / 60:.0f} min" + (" in all" if final else " so far")
        lines = [f"{self.plan.name}: run of {time.strftime('%Y-%m-%d %H:%M', time.localtime(self.start))}, "
                 f"{lasted}, {self.cores} cores, {self.memory:g} GB", "",
                 f"{'stage':20} {'result':34} {'start':>6} {'end':>6} {'minutes':>8} {'threads':>8}"]
        for name in names:
            if name in running:
                job = running[name]
                row = {"state": "running", "detail": None, "start": job["start"], "end": None,
                       "threads": job["stage"].threads}
            else:
                row = results.get(name, {"state": "waiting", "detail": None, "start": None, "end": None,
                                         "threads": None})
            text = row["state"] + (f", {row['detail']}" if row["detail"] else "")
            start = f"{(row['start'] - self.start) / 60:6.1f}" if row["start"] else f"{'-':>6}"
            end = f"{(row['end'] - self.start) / 60:6.1f}" if row["end"] else f"{'-':>6}"
            minutes = f"{(row['end'] - row['start']) / 60:8.1f}" if row["start"] and row["end"] else f"{'-':>8}"
            threads = f"{row['threads']:8d}" if row["threads"] else f"{'-':>8}"
            lines.append(f"{name:20} {text:34} {start} {end} {minutes} {threads}")
        path = self.plan.logs / "timeline.txt"
        path.with_suffix(".part").write_text("\n".join(lines) + "\n")
        os.replace(path.with_suffix(".part"), path)
        return lines

    def summary(self, names, results):
        lines = self.write_timeline(names, results, {}, final=True)
        self.say("summary")
        for line in lines[2:]:
            print(f"  {line}", flush=True)
        verdicts = []
        for name in names:
            if self.plan.by_name[name].report:
                detail = results.get(name, {}).get("detail") or ""
                verdicts.append(f"{name}: {detail if detail.startswith('SIGNOFF') else 'no verdict'}")
        states = {name: results.get(name, {"state": "not run", "passed": False}) for name in names}
        passed = [name for name in names if states[name]["passed"]]
        current = [name for name in passed if states[name]["state"] == "up to date"]
        skipped = [name for name in names if states[name]["state"] == "not run"]
        failures = [name for name in names if name not in passed and name not in skipped]
        self.say(f"verdicts: {' '.join(verdicts) or 'none'}")
        if failures:
            self.say(f"failed steps: {' '.join(failures)}")
        if skipped:
            self.say(f"not run: {' '.join(skipped)}")
        print(f"{len(passed)} passed ({len(current)} of them up to date), {len(failures)} failed, "
              f"{len(skipped)} not run", flush=True)
        return 1 if failures or skipped else 0

    # Plan

    def show(self, targets=(), with_inputs=False):
        names = self.plan.selection(targets)
        current = {}
        for name in names:
            stage = self.plan.by_name[name]
            pending = [other for other in stage.needs if not current.get(other)]
            if pending:
                current[name] = False
                state = f"runs after {pending[0]}"
                values = None
            else:
                values = self.inputs(stage)
                current[name], state = self.judge(stage, values)
                state = "up to date" if current[name] else f"runs: {state}"
            self.say(f"{name}: {state}")
            print(f"  {stage.run}")
            for line in self.dry_run(stage).replace("\\\n", " ").splitlines():
                goals = orfs_goals(line)
                if goals:
                    print(f"  ORFS {' '.join(goals)}")
            if with_inputs and values:
                for key in sorted(values):
                    print(f"    {key}")
        return 0

    def expect(self, targets=()):
        """Simulate a whole run from nothing with each stage's expected minutes."""
        names = self.plan.selection(targets)
        priority = self.plan.priorities()
        waiting = sorted(names, key=lambda name: -priority[name])
        running, done, clock = {}, {}, 0.0
        while waiting or running:
            for name in list(waiting):
                stage = self.plan.by_name[name]
                if not all(other in done or other not in names for other in stage.needs + stage.after):
                    continue
                used = sum(self.plan.by_name[other].threads for other in running)
                memory = sum(self.plan.by_name[other].memory for other in running)
                if running and (used + stage.threads > self.cores or memory + stage.memory > self.memory):
                    break
                waiting.remove(name)
                running[name] = clock
            name = min(running, key=lambda other: running[other] + self.plan.by_name[other].minutes)
            clock = running[name] + self.plan.by_name[name].minutes
            done[name] = (running.pop(name), clock)
        print(f"{'stage':20} {'start':>6} {'end':>6} {'minutes':>8} {'threads':>8}")
        for name in sorted(done, key=lambda other: done[other]):
            start, end = done[name]
            print(f"{name:20} {start:6.0f} {end:6.0f} {end - start:8.1f} {self.plan.by_name[name].threads:8d}")
        print(f"{'end of run':20} {clock:6.0f} min ({clock / 60:.1f} h); serially "
              f"{sum(self.plan.by_name[name].minutes for name in names):.0f} min")
        return 0


def orfs_goals(line):
    """The targets of one ORFS call in a dry run, or nothing for other lines."""
    try:
        words = shlex.split(line)
    except ValueError:
        return []
    for index, word in enumerate(words[:-1]):
        if word == "-f" and words[index + 1].endswith("/Makefile"):
            goals = []
            for other in words[index + 2:]:
                if other in ("&&", "||", "|", ";") or other.endswith(";"):
                    goals += [other.rstrip(";")] if other.endswith(";") and other != ";" else []
                    break
                if "=" not in other and not other.startswith("-"):
                    goals.append(other)
            return goals
    return []


def main():
    parser = argparse.ArgumentParser(description="Run a plan of stages, each skipped while the content of its "
                                     "inputs is unchanged and its outputs stand")
    parser.add_argument("action", choices=["run", "plan", "expect"])
    parser.add_argument("plan", help="the plan, a TOML file")
    parser.add_argument("targets", nargs="*", help="stages to reach (default: all)")
    parser.add_argument("--rerun", action="append", default=[], help="run this stage even if it is up to date")
    parser.add_argument("--cores", type=int, help="cores for all stages together (default: the plan's)")
    parser.add_argument("--memory", type=float, help="GB for all stages together (default: the plan's)")
    parser.add_argument("--inputs", action="store_true", help="with plan, list each stage's inputs")
    args = parser.parse_args()

    root = Path.cwd()
    try:
        plan = Plan(args.plan, root)
        runner = Runner(plan, cores=args.cores, memory=args.memory, rerun=args.rerun)
        if args.action == "plan":
            return runner.show(args.targets, args.inputs)
        if args.action == "expect":
            return runner.expect(args.targets)
        return runner.run(args.targets)
    except PlanError as error:
        print(f"stage.py: {error}", flush=True)
        return 2


if __name__ == "__main__":
    sys.exit(main())
