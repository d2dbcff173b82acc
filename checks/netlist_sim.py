#!/usr/bin/env python3
# ======================================================================
# netlist_sim.py : run a top-level bench and read its results
# ======================================================================
"""Usage: netlist_sim.py NAME --simulator CMD --bench TB --work DIR
                         [--chains FILE] [--require 'RESULT ...']
                         [--plusarg +ARG ...] [--timeout SECONDS] FILE...

FILE... are the netlists, the cell and memory models and the bench. The
bench prints one 'RESULT name PASS|FAIL detail' line for each item and
closes with 'BENCH PASS' or 'BENCH FAIL'. With --chains the chain table
of that file is passed as plusargs, as scan_shift.py does.
"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CheckError, read_chains  # noqa: E402


# ---------------------------------------------------------------- simulation
def run_simulation(arguments, plusargs):
    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        # benches include their own folder's files and tb/ from the repository
        folders = [os.getcwd()] + sorted({os.path.dirname(os.path.abspath(path)) for path in arguments.files})
        for folder in folders:
            handle.write("+incdir+" + folder + "\n")
        for path in arguments.files:
            handle.write(os.path.abspath(path) + "\n")

    command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", arguments.bench, "--seed", "1"] + plusargs
    log_path = os.path.join(arguments.work, "sim.log")
    with open(log_path, "w") as log:
        log.write("# " + " ".join(shlex.quote(word) for word in command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError("no end within %d s, log in %s" % (arguments.timeout, log_path))
    with open(log_path) as log:
        return status, log.read(), log_path


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--bench", required=True, help="top module of the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--require", default="", help="results that must be reported, separated by spaces")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    name = "netlist_sim_%s" % arguments.name

    try:
        inputs = arguments.files + ([arguments.chains] if arguments.chains else [])
        for path in inputs:
            if not os.path.exists(path):
                raise CheckError("missing input %s" % path)
        plusargs = list(arguments.plusarg)
        for word in plusargs:
            if not word.startswith("+"):
                raise CheckError("plusarg %s has no leading +" % word)
        if arguments.chains:
            for chain in read_chains(arguments.chains):
                plusargs.append("+length%d=%d" % (chain["chain"], chain["length"]))
                plusargs.append("+inverted%d=%d" % (chain["chain"], chain["inverted"] == "yes"))

        status, text, log_path = run_simulation(arguments, plusargs)
        results = re.findall(r"^RESULT (\S+) (PASS|FAIL) ?(.*)$", text, re.M)
        closing = re.findall(r"^BENCH (PASS|FAIL)", text, re.M)
        if not results or len(closing) != 1:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError("simulator exit %d, %d results and %d closing lines in %s\n%s"
                             % (status, len(results), len(closing), log_path, tail))
    except (CheckError, OSError, ValueError) as error:
        print("error: %s" % error)
        print("CHECK FAIL %s no_figure" % name)
        return 1

    good = 0
    for result, verdict, detail in results:
        good += verdict == "PASS"
        print("%s %-34s %s" % (verdict, result, detail))
    reported = {result for result, _, _ in results}
    missing = [result for result in arguments.require.split() if result not in reported]
    for result in missing:
        print("FAIL %-34s not reported" % result)
    if status != 0:
        print("error: simulator exit %d, log in %s" % (status, log_path))

    passed = good == len(results) and not missing and status == 0 and closing[0] == "PASS"
    print("CHECK %s %s %d/%d_results" % ("PASS" if passed else "FAIL", name, good, len(results) + len(missing)))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
