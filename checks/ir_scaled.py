#!/usr/bin/env python3
# ======================================================================
# ir_scaled.py : static drop of both levels at 1.25 times peak
# ======================================================================
"""Usage: ir_scaled.py PARTITION_RUN TOP_RUN [--scale 1.25] [--limit 3.0]

Each RUN is a sign-off output folder (report.json and ir/). A partition
cell sees the top's drop at the partition's pins plus the partition's
own, and static drop is linear in current, so the sum is scaled.
"""

import argparse
import glob
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- readers
def rail_drops(run):
    """Percentage drop per rail: report.json first, then the solver logs."""
    drops = {}
    report_path = os.path.join(run, "report.json")
    if os.path.exists(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        for key, value in report.get("figures", {}).items():
            match = re.fullmatch(r"ir_drop_pct_(\w+)", key)
            if match and match.group(1) in RAILS:
                drops[match.group(1)] = float(value)
        for item in report.get("checks", {}).get("ir", {}).get("items", []):
            match = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
            rail = item.get("name", "").split("/")[0]
            if match and rail in RAILS and rail not in drops:
                drops[rail] = float(match.group(1))
    for log_path in glob.glob(os.path.join(run, "ir", "*.log")):
        rail = os.path.basename(log_path)[:-len(".log")]
        with open(log_path) as handle:
            match = re.search(r"^Percentage drop\s*:\s*(-?\d+(?:\.\d+)?)\s*%", handle.read(), re.M)
        if match and rail in RAILS and rail not in drops:
            drops[rail] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise CheckError("no drop of %s in %s" % (", ".join(missing), run))
    return drops


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("partition_run")
    parser.add_argument("top_run")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply per rail")
    arguments = parser.parse_args()

    try:
        partition = rail_drops(arguments.partition_run)
        top = rail_drops(arguments.top_run)
    except (CheckError, OSError, ValueError) as error:
        print("error: %s" % error)
        print("CHECK FAIL ir_scaled no_figure")
        return 1

    worst = 0.0
    print("rail  partition  top     sum     x%.2f   limit" % arguments.scale)
    for rail in RAILS:
        total = partition[rail] + top[rail]
        scaled = arguments.scale * total
        worst = max(worst, scaled)
        print("%-5s %6.2f%%  %6.2f%%  %6.2f%%  %6.2f%%  %.1f%%"
              % (rail, partition[rail], top[rail], total, scaled, arguments.limit))
    verdict = "PASS" if worst <= arguments.limit else "FAIL"
    print("CHECK %s ir_scaled %.2f%%" % (verdict, worst))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
