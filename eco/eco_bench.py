#!/usr/bin/env python3
# ======================================================================
# eco_bench.py : release 1.2 cases on the base and patched copies
# ======================================================================
"""Usage: eco_bench.py --simulator CMD --base DIR --patched DIR --work DIR
                      --changed 'CASE ...' [--kept 'CASE ...'] [--models 'FILE ...']
                      [--designs BASE.json:ECO.json ...] [--design-root PATH]
                      [--verilator CMD] [--jobs N] [--cases-only]

DIR are copies of the sources. The bench's revision run prints one
'CASE name PASS|FAIL' line for each case. A changed case must fail on
the base copy, which holds the release 1.1 RTL.
"""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys

REVISION_RUN = "+test=revision"
TOP_DESIGN = "designs/neuquen_hje.json"
TIMEOUT_S = 900


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- results
class Results:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, passed, name, detail):
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)


# ---------------------------------------------------------------- design files
def load_json(path):
    if not os.path.exists(path):
        raise CheckError("missing design file %s" % path)
    with open(path) as handle:
        return json.load(handle)


def moved(path, root):
    if path.split("/")[0] in ("rtl", "tb", "tests"):
        return root + "/" + path
    return path


def eco_design(design, root):
    """The base design with every source, bench and model path in the copy."""
    result = json.loads(json.dumps(design))
    result["files"] = [moved(path, root) for path in design["files"]]
    result["bench"]["files"] = [moved(path, root) for path in design["bench"]["files"]]
    result["bench"]["inc"] = [root] + list(design["bench"]["inc"])
    result["model"] = moved(design["model"], root)
    return result


def check_designs(pairs, root, results):
    for pair in pairs:
        base_path, eco_path = pair.split(":")
        expected = eco_design(load_json(base_path), root)
        found = load_json(eco_path)
        if found == expected:
            results.item(True, "design " + eco_path, "%s with its sources under %s" % (base_path, root))
            continue
        keys = sorted(key for key in set(expected) | set(found) if expected.get(key) != found.get(key))
        results.item(False, "design " + eco_path, "differs from %s under %s in %s" % (base_path, root, ", ".join(keys)))


# ---------------------------------------------------------------- runs
def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def write_file_list(copy, models, work):
    design = load_json(TOP_DESIGN)
    sources = [os.path.join(copy, path) for path in design["files"] + design["bench"]["files"]]
    for path in sources + models:
        if not os.path.exists(path):
            raise CheckError("missing source %s" % path)
    os.makedirs(work, exist_ok=True)
    list_path = os.path.join(work, "files.f")
    with open(list_path, "w") as handle:
        # the copy's headers first, then the memory models' own
        handle.write("+incdir+%s\n" % os.path.abspath(copy))
        handle.write("+incdir+%s\n" % os.getcwd())
        for path in models + sources:
            handle.write(os.path.abspath(path) + "\n")
    return design, list_path


def execute(command, log_path):
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("no end within %d s, log in %s" % (TIMEOUT_S, log_path))
    with open(log_path) as log:
        return status, log.read().splitlines()[1:]


class Bench:
    """One copy of the sources, built for one simulator."""

    def __init__(self, label, tool, copy, models, work, arguments):
        self.label = "%s %s" % (label, tool)
        self.work = work
        self.arguments = arguments
        self.design, self.list_path = write_file_list(copy, models, work)
        self.period = "+period_ns=%g" % self.design["clocks"][0]["period_ns"]
        self.timescale = self.design["bench"]["timescale"]
        self.top = self.design["bench"]["top"]
        self.program = None
        if tool == "verilator":
            self.build()

    def build(self):
        directory = os.path.join(self.work, "obj")
        command = shlex.split(self.arguments.verilator) + [
            "--binary", "--timing", "-j", str(self.arguments.jobs), "--timescale", self.timescale,
            "--top-module", self.top, "-Wno-fatal", "-Mdir", directory, "-o", "bench", "-f", self.list_path]
        status, _ = execute(command, os.path.join(self.work, "build.log"))
        self.program = os.path.join(directory, "bench")
        if status != 0 or not os.path.exists(self.program):
            raise CheckError("%s build failed with status %d, log in %s" %
                             (self.label, status, os.path.join(self.work, "build.log")))

    def run(self, plusargs):
        name = run_name(plusargs)
        log_path = os.path.join(self.work, name.replace("=", "_").replace(",", "_") + ".log")
        words = plusargs.split() + [self.period]
        if self.program:
            command = [self.program] + words
        else:
            command = shlex.split(self.arguments.simulator) + [
                "-f", self.list_path, "--top", self.top, "--timescale", self.timescale, "--seed", "1"] + words
        status, lines = execute(command, log_path)
        return Outcome(name, status, lines, log_path)


class Outcome:

    def __init__(self, name, status, lines, log_path):
        self.name = name
        self.status = status
        self.log_path = log_path
        # The simulators' own report lines start with '- '.
        bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
        self.started = any(line.startswith("test ") for line in bench_lines)
        self.passed = (status == 0 and bool(bench_lines) and bench_lines[-1].strip() == "BENCH PASS"
                       and not any("BENCH FAIL" in line for line in bench_lines))
        self.cases = {}
        for line in bench_lines:
            match = re.match(r"CASE (\S+) (PASS|FAIL)$", line.strip())
            if match:
                self.cases[match.group(1)] = match.group(2)
        errors = [line.strip() for line in bench_lines if "ERROR" in line or "Error" in line]
        self.first_error = errors[0] if errors else "no error line"

    def verdict(self):
        if self.passed:
            return "BENCH PASS"
        return "status %d, %s (log %s)" % (self.status, self.first_error, self.log_path)


# ---------------------------------------------------------------- checks
def check_cases(bench, changed, kept, on_base, results):
    outcome = bench.run(REVISION_RUN)
    prefix = "%s %s" % (bench.label, outcome.name)
    if not outcome.started:
        results.item(False, prefix, "the bench did not start: " + outcome.verdict())
        return
    for name in changed + kept:
        expected = "FAIL" if on_base and name in changed else "PASS"
        seen = outcome.cases.get(name)
        if seen is None:
            results.item(False, "%s case %s" % (prefix, name), "no verdict printed (log %s)" % outcome.log_path)
        elif seen != expected:
            results.item(False, "%s case %s" % (prefix, name), "%s, expected %s (%s)" %
                         (seen, expected, outcome.first_error if seen == "FAIL" else outcome.log_path))
        elif on_base and name in changed:
            results.item(True, "%s case %s" % (prefix, name), "fails on release 1.1, as it must")
        else:
            results.item(True, "%s case %s" % (prefix, name), "passes")
    extra = sorted(set(outcome.cases) - set(changed + kept))
    if extra:
        results.item(False, prefix, "cases not listed: " + " ".join(extra))
    if on_base:
        results.item(not outcome.passed, prefix, "BENCH FAIL on release 1.1, as it must"
                     if not outcome.passed else "passes on release 1.1")
    else:
        results.item(outcome.passed, prefix, outcome.verdict())


def bench_runs(pairs):
    runs = []
    for pair in pairs:
        for path in pair.split(":"):
            for plusargs in load_json(path)["bench"]["plusargs"]:
                if plusargs not in runs:
                    runs.append(plusargs)
    if not runs:
        raise CheckError("no bench runs in the design files")
    return runs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--changed", required=True, help="cases that release 1.1 fails")
    parser.add_argument("--kept", default="", help="cases that both releases pass")
    parser.add_argument("--models", default="")
    parser.add_argument("--designs", nargs="*", default=[], help="BASE.json:ECO.json pairs")
    parser.add_argument("--design-root", default="build/eco/src")
    parser.add_argument("--cases-only", action="store_true")
    arguments = parser.parse_args()
    changed = arguments.changed.split()
    kept = arguments.kept.split()
    models = arguments.models.split()
    results = Results()

    try:
        if not changed:
            raise CheckError("no changed cases given")
        check_designs(arguments.designs, arguments.design_root, results)

        base = Bench("base", "simulator", arguments.base, models, os.path.join(arguments.work, "base"), arguments)
        check_cases(base, changed, kept, True, results)
        patched = Bench("patched", "simulator", arguments.patched, models,
                        os.path.join(arguments.work, "patched"), arguments)
        check_cases(patched, changed, kept, False, results)

        if not arguments.cases_only:
            runs = bench_runs(arguments.designs or [TOP_DESIGN + ":" + TOP_DESIGN])
            verilated = Bench("patched", "verilator", arguments.patched, models,
                              os.path.join(arguments.work, "verilator"), arguments)
            check_cases(verilated, changed, kept, False, results)
            for bench in (patched, verilated):
                for plusargs in runs:
                    outcome = bench.run(plusargs)
                    results.item(outcome.passed, "%s %s" % (bench.label, outcome.name), outcome.verdict())
    except (CheckError, OSError, ValueError, KeyError) as error:
        results.item(False, "eco_bench", str(error))

    total = results.passed + results.failed
    print("CHECK %s eco_bench %d/%d_items" % ("PASS" if results.failed == 0 else "FAIL", results.passed, total))
    return 0 if results.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
