#!/usr/bin/env python3
# ======================================================================
# decap_estimate.py : decap capacitance and leakage from device sizes
# ======================================================================
"""Usage: decap_estimate.py cells --work DIR [--corner TT]
       decap_estimate.py level LEVEL DEF --report REPORT --work DIR
                         [--block MASTER=DEF] [--summary FILE] [--corner TT]

The kit's Liberty has no decap cell, so every DECAPxN is simulated from
the device sizes of the kit's cell netlist and its figures are
estimates. A level is counted from its DEF, and each --block master is
counted with the decaps of its own DEF at every instance of it.
"""

import argparse
import collections
import glob
import gzip
import json
import os
import re
import subprocess
import sys

KIT       = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7")
LIBERTY   = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
OSDI      = os.path.join(KIT, "models/osdi/bsimcmg.osdi")
SIZES     = (1, 2, 4, 6, 10)
DECAP     = re.compile(r"^DECAP")
MASTER    = re.compile(r"^DECAPx(\d+)_ASAP7_75t_(SL|L|R)$")
INVERTER  = "INVx1_ASAP7_75t_%s"
VT_NAMES  = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- kit readers
def corner_conditions(corner, flavour):
    """Supply, temperature and INVx1 leakage of the kit's Liberty corner."""
    paths = sorted(glob.glob(os.path.join(LIBERTY, "asap7sc7p5t_INVBUF_%s_%s_nldm_2*.lib.gz"
                                          % (VT_NAMES[flavour], corner))))
    if not paths:
        raise CheckError("no INVBUF Liberty of %s at %s in %s" % (VT_NAMES[flavour], corner, LIBERTY))
    with gzip.open(paths[0], "rt") as handle:
        text = handle.read()
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.M)
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"1pW"', text, re.M)
    if not (voltage and temperature and unit):
        raise CheckError("no nominal voltage, temperature or pW leakage unit in %s" % paths[0])

    inverter = INVERTER % flavour
    cell = re.search(r"cell \(%s\) \{(.*?)\n  cell \(" % inverter, text, re.S)
    if not cell:
        raise CheckError("no %s in %s" % (inverter, paths[0]))
    leakage = {}
    for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", cell.group(1), re.S):
        value = re.search(r"value\s*:\s*([\d.eE+-]+)", group.group(1))
        when = re.search(r'when\s*:\s*"([^"]*)"', group.group(1))
        if value and when and re.search(r"related_pg_pin\s*:\s*VDD", group.group(1)):
            leakage[re.sub(r"[() ]", "", when.group(1))] = float(value.group(1))
    if "!A*Y" not in leakage or "A*!Y" not in leakage:
        raise CheckError("no state leakage of %s in %s" % (inverter, paths[0]))
    return {"liberty": paths[0], "voltage": float(voltage.group(1)),
            "temperature": float(temperature.group(1)),
            "inverter_low_pw": leakage["!A*Y"], "inverter_high_pw": leakage["A*!Y"]}


def subcircuit(flavour, name):
    path = os.path.join(KIT, "netlist", "asap7sc7p5t_28_%s.cdl" % flavour)
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"^\.SUBCKT %s (.*?)\n(.*?)^\.ENDS" % re.escape(name), text, re.S | re.M | re.I)
    if not body:
        raise CheckError("no subcircuit %s in %s" % (name, path))
    devices = []
    for line in body.group(2).splitlines():
        fields = line.split()
        if not fields or not fields[0].upper().startswith("M"):
            continue
        fins = re.search(r"nfin=(\d+)", line)
        length = re.search(r"\bl=([\d.]+n)", line)
        if len(fields) < 6 or not fins or not length:
            raise CheckError("unread device line in %s of %s: %s" % (name, path, line))
        devices.append({"pins": fields[1:5], "model": fields[5], "fins": int(fins.group(1)),
                        "length": length.group(1)})
    return body.group(1).split(), devices


def decap_devices(flavour, name):
    """The cross-coupled pair of a DECAPxN, checked against its topology."""
    ports, devices = subcircuit(flavour, name)
    nmos = [device for device in devices if device["model"].startswith("nmos")]
    pmos = [device for device in devices if device["model"].startswith("pmos")]
    if ports != ["VDD", "VSS"] or len(nmos) != 1 or len(pmos) != 1:
        raise CheckError("%s is not one nmos and one pmos between VDD and VSS" % name)
    low_drain, low_gate, low_source, low_bulk = nmos[0]["pins"]
    high_drain, high_gate, high_source, high_bulk = pmos[0]["pins"]
    if (low_source, low_bulk, high_source, high_bulk) != ("VSS", "VSS", "VDD", "VDD") \
            or low_gate != high_drain or high_gate != low_drain:
        raise CheckError("%s is not a cross-coupled pair" % name)
    if nmos[0]["fins"] != pmos[0]["fins"]:
        raise CheckError("%s has %d nmos and %d pmos fins" % (name, nmos[0]["fins"], pmos[0]["fins"]))
    return {"nmos": nmos[0]["model"], "pmos": pmos[0]["model"], "fins": nmos[0]["fins"],
            "length": nmos[0]["length"]}


def inverter_devices(flavour):
    name = INVERTER % flavour
    ports, devices = subcircuit(flavour, name)
    if ports != ["A", "VDD", "VSS", "Y"] or len(devices) != 2:
        raise CheckError("%s is not a two-device inverter" % name)
    return devices


# ---------------------------------------------------------------- simulation
def simulate(masters, corner, frequency, work):
    """Leakage current and small-signal capacitance of every master, per cell."""
    flavours = sorted({MASTER.match(master).group(2) for master in masters})
    if len(flavours) != 1:
        raise CheckError("decaps of more than one flavour (%s) in one level" % ", ".join(flavours))
    flavour = flavours[0]
    conditions = corner_conditions(corner, flavour)
    models = os.path.join(KIT, "models/ngspice/7nm_%s.pm" % corner)
    for path in (models, OSDI):
        if not os.path.exists(path):
            raise CheckError("missing model file %s" % path)
    voltage = conditions["voltage"]

    # ---------------------------------------------------------------- deck
    # The OSDI device needs names starting with N, and takes fins, not W.
    lines = ["decap_estimate.py: DECAP cells at %s, %.2f V, %g C" % (corner, voltage, conditions["temperature"]),
             ".include %s" % models,
             ".temp %g" % conditions["temperature"]]
    devices = {}
    for master in masters:
        devices[master] = decap_devices(flavour, master)
        pair = devices[master]
        lines += [".subckt %s vdd vss" % master,
                  "Nlow low high vss vss %s l=%s nfin=%d" % (pair["nmos"], pair["length"], pair["fins"]),
                  "Nhigh high low vdd vdd %s l=%s nfin=%d" % (pair["pmos"], pair["length"], pair["fins"]),
                  ".ends"]
    # INVx1 in both input states, against its Liberty leakage
    inverter = INVERTER % flavour
    lines.append(".subckt %s a vdd vss y" % inverter)
    for index, device in enumerate(inverter_devices(flavour)):
        pins = " ".join(pin.lower() for pin in device["pins"])
        lines.append("N%d %s %s l=%s nfin=%d" % (index, pins, device["model"], device["length"], device["fins"]))
    lines.append(".ends")

    for index, master in enumerate(masters):
        lines += ["Vcell%d supply%d 0 dc %g ac 1" % (index, index, voltage),
                  "Xcell%d supply%d 0 %s" % (index, index, master)]
    lines += ["Vinvlow invlow 0 dc %g" % voltage, "Xinvlow 0 invlow 0 outlow %s" % inverter,
              "Vinvhigh invhigh 0 dc %g" % voltage, "Xinvhigh invhigh invhigh 0 outhigh %s" % inverter]

    # operating point, then one AC point at the clock
    lines += [".control", "pre_osdi %s" % OSDI, "op"]
    lines += ["print -i(vcell%d)" % index for index in range(len(masters))]
    lines += ["print -i(vinvlow)", "print -i(vinvhigh)",
              "ac lin 1 %g %g" % (frequency, frequency)]
    lines += ["let cap%d = imag(-i(vcell%d)) / (2 * pi * %g)" % (index, index, frequency)
              for index in range(len(masters))]
    lines += ["print cap%d" % index for index in range(len(masters))]
    lines += [".endc", ".end"]

    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "decap.sp")
    with open(deck, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ---------------------------------------------------------------- run
    environment = dict(os.environ, OMP_NUM_THREADS="1")
    try:
        run = subprocess.run(["ngspice", "-b", "decap.sp"], cwd=work, env=environment,
                             capture_output=True, text=True, timeout=300)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CheckError("ngspice did not run: %s" % error)
    log = os.path.join(work, "decap.log")
    with open(log, "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or re.search(r"^\s*Error", run.stdout + run.stderr, re.M):
        raise CheckError("ngspice failed on %s, see %s" % (deck, log))
    values = {name: float(value) for name, value in
              re.findall(r"^(\S+) = ([-+\d.eE]+)$", run.stdout, re.M)}

    def value(name):
        if name not in values:
            raise CheckError("ngspice gave no %s, see %s" % (name, log))
        return values[name]

    cells = {}
    for index, master in enumerate(masters):
        current = value("-i(vcell%d)" % index)
        capacitance = value("cap%d" % index)
        if current <= 0 or capacitance <= 0:
            raise CheckError("%s has %g A and %g F, not a decap" % (master, current, capacitance))
        cells[master] = {"fins": devices[master]["fins"], "capacitance": capacitance,
                         "current": current, "leakage": current * voltage}
    conditions["inverter_low_sim_pw"] = 1e12 * voltage * value("-i(vinvlow)")
    conditions["inverter_high_sim_pw"] = 1e12 * voltage * value("-i(vinvhigh)")
    conditions.update(corner=corner, flavour=flavour, models=models, deck=deck)
    return cells, conditions


def print_conditions(conditions):
    print("corner        %s, %.2f V, %g C (%s)" % (conditions["corner"], conditions["voltage"],
                                                   conditions["temperature"],
                                                   os.path.basename(conditions["liberty"])))
    print("models        %s through %s" % (os.path.basename(conditions["models"]), os.path.basename(OSDI)))
    print("deck          %s" % conditions["deck"])


def print_inverter(conditions):
    inverter = INVERTER % conditions["flavour"]
    for state, pin in (("low", "A low "), ("high", "A high")):
        simulated = conditions["inverter_%s_sim_pw" % state]
        liberty = conditions["inverter_%s_pw" % state]
        print("reference     %s %s: %.1f pW simulated, %.1f pW in Liberty (%.2f)"
              % (inverter, pin, simulated, liberty, simulated / liberty))


# ---------------------------------------------------------------- layout readers
def def_masters(path):
    if not os.path.exists(path):
        raise CheckError("missing DEF %s" % path)
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CheckError("DEF %s has no COMPONENTS section" % path)
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise CheckError("COMPONENTS of %s declares %s entries, %d read" % (path, section.group(1), len(masters)))
    return collections.Counter(masters)


def decap_counts(path):
    counts = collections.Counter({master: count for master, count in def_masters(path).items()
                                  if DECAP.match(master)})
    if not counts:
        raise CheckError("no decap cell in %s" % path)
    for master in counts:
        if not MASTER.match(master):
            raise CheckError("no estimate for decap master %s in %s" % (master, path))
    return counts


def power_figure(path):
    if not os.path.exists(path):
        raise CheckError("missing sign-off report %s" % path)
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)) or power <= 0:
        raise CheckError("no power figure (power_mw) in %s" % path)
    return float(power)


# ---------------------------------------------------------------- commands
def size_order(master):
    return int(MASTER.match(master).group(1))


def cells_command(arguments):
    masters = ["DECAPx%d_ASAP7_75t_L" % size for size in SIZES]
    cells, conditions = simulate(masters, arguments.corner, 1e9 * arguments.frequency_ghz, arguments.work)
    print_conditions(conditions)
    print("%-22s %5s %12s %10s %10s %12s %10s" % ("cell", "fins", "capacitance", "leakage", "leakage",
                                                  "per fin", "per fin"))
    print("%-22s %5s %12s %10s %10s %12s %10s" % ("", "", "fF", "pA", "pW", "fF", "pW"))
    for master in masters:
        cell = cells[master]
        fins = 2 * cell["fins"]
        print("%-22s %5d %12.3f %10.2f %10.2f %12.4f %10.3f"
              % (master, fins, 1e15 * cell["capacitance"], 1e12 * cell["current"], 1e12 * cell["leakage"],
                 1e15 * cell["capacitance"] / fins, 1e12 * cell["leakage"] / fins))
    print_inverter(conditions)
    print("REPORT decap_cells estimates of %d cells at %s" % (len(masters), arguments.corner))
    return 0


def level_command(arguments):
    own = decap_counts(arguments.layout)
    blocks = collections.Counter()
    sources = []
    if arguments.block:
        placed = def_masters(arguments.layout)
        for block in arguments.block:
            master, _, path = block.partition("=")
            if not path or placed[master] == 0:
                raise CheckError("no instance of block %s in %s" % (master, arguments.layout))
            for decap, count in decap_counts(path).items():
                blocks[decap] += placed[master] * count
            sources.append((master, placed[master], path))

    masters = sorted(set(own) | set(blocks), key=size_order)
    frequency = 1e9 * arguments.frequency_ghz
    cells, conditions = simulate(masters, arguments.corner, frequency, arguments.work)
    power = 1e-3 * power_figure(arguments.report)
    voltage = conditions["voltage"]

    # ---------------------------------------------------------------- totals
    count = 0
    capacitance = leakage = 0.0
    print("level         %s" % arguments.level)
    print("layout        %s" % arguments.layout)
    for master, instances, path in sources:
        print("blocks        %s x%d from %s" % (master, instances, path))
    print_conditions(conditions)
    print("%-22s %8s %10s %12s %10s" % ("cell", "own", "in blocks", "capacitance", "leakage"))
    print("%-22s %8s %10s %12s %10s" % ("", "", "", "pF", "nW"))
    for master in masters:
        cells_here = own[master] + blocks[master]
        count += cells_here
        capacitance += cells_here * cells[master]["capacitance"]
        leakage += cells_here * cells[master]["leakage"]
        print("%-22s %8d %10d %12.3f %10.3f" % (master, own[master], blocks[master],
                                              1e12 * cells_here * cells[master]["capacitance"],
                                              1e9 * cells_here * cells[master]["leakage"]))

    # ---------------------------------------------------------------- against one cycle
    cycle_charge = power / (voltage * frequency)
    stored_charge = capacitance * voltage
    print("decaps        %d cells, %.3f pF, %.3f nW leakage (estimates)" % (count, 1e12 * capacitance, 1e9 * leakage))
    print("peak power    %.3f mW (sign-off power figure, %s)" % (1e3 * power, arguments.report))
    print("cycle charge  %.2f pC drawn in one cycle at %.2f V and %.3g GHz" % (1e12 * cycle_charge, voltage,
                                                                             arguments.frequency_ghz))
    print("decap charge  %.2f pC held at %.2f V, %.1f%% of the cycle charge" % (1e12 * stored_charge, voltage,
                                                                              100.0 * stored_charge / cycle_charge))
    print_inverter(conditions)

    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("# decap_estimate.py: decap estimate of %s, generated\n" % arguments.level)
            handle.write("level           %s\n" % arguments.level)
            handle.write("blocks          %s\n" % (", ".join("%s x%d" % (master, instances)
                                                        for master, instances, _ in sources) or "none"))
            handle.write("cells           %d\n" % count)
            handle.write("capacitance_pf  %.6g\n" % (1e12 * capacitance))
            handle.write("leakage_mw      %.6g\n" % (1e3 * leakage))
            handle.write("source          device sizes of the kit's DECAP netlists simulated at %s, %.2f V, %g C"
                         " (decap_estimate.py)\n" % (conditions["corner"], voltage, conditions["temperature"]))
    print("CHECK PASS decap_%s %.3f pF" % (arguments.level, 1e12 * capacitance))
    return 0


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    level = commands.add_parser("level")
    level.add_argument("level")
    level.add_argument("layout")
    level.add_argument("--report", required=True, help="sign-off report.json of the level")
    level.add_argument("--block", action="append", help="MASTER=DEF of a block placed in the level")
    level.add_argument("--summary", help="file for the idle-power check")
    for command in (cells, level):
        command.add_argument("--work", required=True, help="folder for the deck and its log")
        command.add_argument("--corner", default="TT", choices=("TT", "SS", "FF"))
        command.add_argument("--frequency-ghz", type=float, default=1.1)
    arguments = parser.parse_args()

    name = "decap_cells" if arguments.command == "cells" else "decap_%s" % arguments.level
    verdict = "REPORT" if arguments.command == "cells" else "CHECK"
    if arguments.command == "level" and arguments.summary and os.path.exists(arguments.summary):
        os.remove(arguments.summary)
    try:
        if arguments.command == "cells":
            return cells_command(arguments)
        return level_command(arguments)
    except (CheckError, OSError, ValueError) as error:
        print("error: %s" % error)
        print("%s FAIL %s no_figure" % (verdict, name))
        return 1


if __name__ == "__main__":
    sys.exit(main())
