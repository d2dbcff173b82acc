#!/usr/bin/env python3
# ======================================================================
# scan_shift.py : shift a pattern through every scan chain
# ======================================================================
"""Usage: scan_shift.py LEVEL CHAINS --simulator CMD --bench TB --work DIR FILE...

CHAINS is the layout's chain file. FILE... are the netlist, the cell and
memory models and the bench; CMD is the simulator's command line, which
gets -f FILES --top TB --seed 1 and the chain table as plusargs.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

EXPECTED_CHAINS = {"table_partition": 8, "neuquen_hje": 32}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- chain file
def read_chains(path):
    chains = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#") or words[0].isdigit():
                continue
            if words[0] == "chain":
                current = {"chain": int(words[1])}
                chains.append(current)
            elif current is not None and len(words) >= 2:
                current[words[0]] = words[1]
    for chain in chains:
        for field in ("scan_in", "scan_out", "length", "inverted"):
            if field not in chain:
                raise CheckError("chain %d has no %s line" % (chain["chain"], field))
        number = chain["chain"]
        if chain["scan_in"] != "scan_in[%d]" % number or chain["scan_out"] != "scan_out[%d]" % number:
            raise CheckError("chain %d runs from %s to %s" % (number, chain["scan_in"], chain["scan_out"]))
        if chain["inverted"] not in ("yes", "no"):
            raise CheckError("chain %d: inverted is %s" % (number, chain["inverted"]))
        chain["length"] = int(chain["length"])
    return chains


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(EXPECTED_CHAINS))
    parser.add_argument("chains")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--bench", required=True, help="top module of the bench")
    parser.add_argument("--work", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    name = "scan_shift_%s" % arguments.level

    try:
        for path in [arguments.chains] + arguments.files:
            if not os.path.exists(path):
                raise CheckError("missing input %s" % path)
        chains = read_chains(arguments.chains)
        if len(chains) != EXPECTED_CHAINS[arguments.level]:
            raise CheckError("%d chains in %s, %d expected"
                             % (len(chains), arguments.chains, EXPECTED_CHAINS[arguments.level]))

        os.makedirs(arguments.work, exist_ok=True)
        file_list = os.path.join(arguments.work, "files.f")
        with open(file_list, "w") as handle:
            # the benches include their shared chain check from their own folder
            folders = sorted({os.path.dirname(os.path.abspath(path)) for path in arguments.files})
            for folder in folders:
                handle.write("+incdir+" + folder + "\n")
            for path in arguments.files:
                handle.write(os.path.abspath(path) + "\n")
        plusargs = []
        for chain in chains:
            plusargs.append("+length%d=%d" % (chain["chain"], chain["length"]))
            plusargs.append("+inverted%d=%d" % (chain["chain"], chain["inverted"] == "yes"))
        command = shlex.split(arguments.simulator) + ["-f", file_list, "--top", arguments.bench, "--seed", "1"] + plusargs
        log_path = os.path.join(arguments.work, "sim.log")
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
        with open(log_path) as log:
            text = log.read()

        results = re.findall(r"^CHAIN (\d+) length (\d+) inverted (\d) checked (\d+) mismatches (\d+) unknown (\d+)",
                             text, re.M)
        if len(results) != len(chains):
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError("simulator exit %d, %d chain results in %s\n%s" % (status, len(results), log_path, tail))
    except (CheckError, OSError, ValueError) as error:
        print("error: %s" % error)
        print("CHECK FAIL %s no_figure" % name)
        return 1

    good = 0
    for number, length, inverted, checked, mismatches, unknown in results:
        passed = int(checked) > 0 and int(mismatches) == 0 and int(unknown) == 0
        good += passed
        print("%s chain %2s  %5s flops  inverted %s  %5s bits checked  %4s wrong  %4s unknown"
              % ("PASS" if passed else "FAIL", number, length, inverted, checked, mismatches, unknown))
    verdict = "PASS" if good == len(chains) and status == 0 and "SCAN PASS" in text else "FAIL"
    print("CHECK %s %s %d/%d_chains" % (verdict, name, good, len(chains)))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
