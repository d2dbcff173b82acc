#!/usr/bin/env python3
# ======================================================================
# vt_mix.py : share of SLVT cells in a final netlist
# ======================================================================
"""Usage: vt_mix.py LEVEL NETLIST [--limit PCT]

NETLIST is a DEF (COMPONENTS) or a structural Verilog netlist. Fill,
decap and tap cells hold no logic and are left out of the count.
"""

import argparse
import collections
import os
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- readers
def def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("DEF has no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError("COMPONENTS declares %s entries, %d read" % (section.group(1), len(masters)))
    return masters


def verilog_masters(text):
    # cell instances: a master name followed by an instance name and a port list
    return [master for master in re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
            if master not in ("module", "input", "output", "inout", "wire")]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        if not os.path.exists(arguments.netlist):
            raise CheckError("missing netlist %s" % arguments.netlist)
        with open(arguments.netlist) as handle:
            text = handle.read()
        if re.search(r"^DESIGN\s", text, re.M):
            masters = def_masters(text)
        else:
            masters = verilog_masters(text)

        counts = collections.Counter()
        others = collections.Counter()
        for master in masters:
            if PHYSICAL.match(master):
                continue
            flavour = FLAVOUR.search(master)
            if flavour:
                counts[flavour.group(1)] += 1
            else:
                others[master] += 1
        total = sum(counts.values())
        if total == 0:
            raise CheckError("no standard cell with a flavour suffix in %s" % arguments.netlist)
    except (CheckError, OSError, ValueError) as error:
        print("error: %s" % error)
        print("CHECK FAIL vt_mix_%s no_figure" % arguments.level)
        return 1

    for flavour in ("SL", "L", "R"):
        print("%-5s %7d cells  %5.1f%%" % (NAMES[flavour], counts[flavour], 100.0 * counts[flavour] / total))
    for master, count in sorted(others.items()):
        print("other %7d %s (not counted)" % (count, master))
    share = 100.0 * counts["SL"] / total
    print("SLVT share %.1f%% of %d logic cells (limit %.0f%%)" % (share, total, arguments.limit))
    verdict = "PASS" if share <= arguments.limit else "FAIL"
    print("CHECK %s vt_mix_%s %.1f%%" % (verdict, arguments.level, share))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
