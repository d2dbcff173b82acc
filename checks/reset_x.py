#!/usr/bin/env python3
# ======================================================================
# reset_x.py : four-state reset simulation of the top
# ======================================================================
"""Usage: reset_x.py NAME --simulator CMD --work DIR FILE...

Runs tests/reset_x_tb.sv (among FILE...) as CMD -f FILES --top reset_x_tb
--seed 1 in four states, and passes only if every control output is 0
or 1 sixteen clk cycles after both resets are released.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys


class CheckError(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="netlist or RTL, for the result line")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    name = "reset_x_%s" % arguments.name

    try:
        for path in arguments.files:
            if not os.path.exists(path):
                raise CheckError("missing input %s" % path)
        os.makedirs(arguments.work, exist_ok=True)
        file_list = os.path.join(arguments.work, "files.f")
        with open(file_list, "w") as handle:
            for path in arguments.files:
                handle.write(os.path.abspath(path) + "\n")
        command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", "reset_x_tb", "--seed", "1"]
        log_path = os.path.join(arguments.work, "sim.log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()
        summary = re.search(r"^RESET_X (\d+) unknown control output bits", text, re.M)
        if not summary:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError("simulator exit %d, no RESET_X line in %s\n%s" % (status, log_path, tail))
    except (CheckError, OSError) as error:
        print("error: %s" % error)
        print("CHECK FAIL %s no_figure" % name)
        return 1

    for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:40]:
        print(line)
    unknown = int(summary.group(1))
    print(summary.group(0))
    verdict = "PASS" if unknown == 0 and status == 0 else "FAIL"
    print("CHECK %s %s %d_unknown_bits" % (verdict, name, unknown))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
