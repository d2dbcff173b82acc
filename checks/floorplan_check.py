#!/usr/bin/env python3
# ======================================================================
# floorplan_check.py : placed design against floorplan and scan targets
# ======================================================================
"""Usage: floorplan_check.py LEVEL DEF [--lef FILE ...] [--flow FILE ...]

Prints one line per target and ends with FLOORPLAN PASS or FLOORPLAN FAIL.
Exit status 0 only on a pass; a file or section that can't be read fails.
"""

import argparse
import glob
import os
import re
import sys

# ---------------------------------------------------------------- targets
TARGETS = {
    "table_partition": {
        # the specification's 52%, within one point
        "utilisation_pct": (51.0, 53.0),
        "macros": "fakeram_256x64",
        "macro_orient": {"west": "FN", "east": "N"},
        "pin_edge": "east",
        "pin_split_um": 67.0,
        "pin_pitch_um": 0.096,
        "south_pins": ["req_*", "clk", "rst_n", "mbist_*", "scan_*"],
        "north_pins": ["rsp_*"],
        "keepout_per_macro": 1,
        "chains": 8,
        "top_layer": "M6",
        "supply_layer": "M6",
    },
    "neuquen_hje": {
        "utilisation_pct": (40.0, 65.0),
        "free_area_only": True,
        "partitions": {"u_partition_0": "N", "u_partition_2": "N",
                       "u_partition_1": "FN", "u_partition_3": "FN"},
        "channel_um": 12.0,
        # the specification's 4:3 die, within 5%
        "aspect": (4.0 / 3.0, 0.05),
        "edges": {"south": ["s_axis_*", "clk", "rst_n"],
                  "north": ["m_axis_*"],
                  "west": ["tck", "tms", "tdi", "tdo", "trst_n", "scan_*"]},
        "chains": 32,
        # the TAP's tck flops and the two flops with a set that hold the
        # core reset request
        "unscanned": ("u_tap.", "u_reset_sync.request_hold", "u_reset_sync.request_seen"),
        "top_layer": "M7",
        "supply_layer": "M9",
    },
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
SCAN_MASTER = re.compile(r"^SDF")
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")


# A placed design has not yet grown by its clock tree, repair and hold
# buffers: 344.5 um2 on the routed partition of d0ac516, 2.6 points of
# its 52% core. Before the tree, the floor is lowered by 3 points.
PLACED_ALLOWANCE_PCT = 3.0


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- readers
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise CheckError("no MACRO SIZE read from the LEF files")
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [part.strip() for part in re.split(r"\n\s*-\s", "\n" + body) if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise CheckError("DEF has no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()]}

    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise CheckError("DEF has no ROW")
    design["rows"] = [(int(x) / scale, int(y) / scale, int(count) * int(step_x) / scale)
                      for x, y, count, _, step_x, _ in rows]

    components = statements(text, "COMPONENTS")
    pins = statements(text, "PINS")
    nets = statements(text, "NETS")
    if components is None or pins is None or nets is None:
        raise CheckError("DEF lacks COMPONENTS, PINS or NETS")

    design["components"] = {}
    for entry in components:
        match = re.match(r"(\S+) (\S+)(.*?)(?:\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if not match:
            raise CheckError("unparsed component: %s" % entry[:80])
        name, master = match.group(1), match.group(2)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed:
            raise CheckError("component %s is not placed" % name)
        design["components"][name] = (master, int(placed.group(2)) / scale,
                                      int(placed.group(3)) / scale, placed.group(4))

    design["pins"] = {}
    for entry in pins:
        name = entry.split()[0]
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        if not layer or not placed:
            raise CheckError("pin %s has no layer or place" % name)
        design["pins"][name] = (layer.group(1), int(placed.group(1)) / scale,
                                int(placed.group(2)) / scale, use.group(1) if use else "SIGNAL")

    design["nets"] = {}
    for entry in nets:
        name = entry.split()[0]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", entry)

    blockages = statements(text, "BLOCKAGES") or []
    design["blockages"] = []
    for entry in blockages:
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if entry.startswith("PLACEMENT") and rect:
            design["blockages"].append([int(value) / scale for value in rect.groups()])

    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d)", special.group(1))) if special else set()
    return design


# ---------------------------------------------------------------- helpers
def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(pattern.replace("*", ".*"), base) for pattern in patterns)


def edge_of(x, y, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(y - y1) < tolerance:
        return "north"
    return "inside"


def oriented_size(sizes, master, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


# ---------------------------------------------------------------- checks
def check_utilisation(design, sizes, target, results, placed=False):
    # the core is the box of the rows, macros included
    heights = sorted({y for _, y, _ in design["rows"]})
    row_height = min(b - a for a, b in zip(heights, heights[1:]))
    left = min(x for x, _, _ in design["rows"])
    right = max(x + width for x, _, width in design["rows"])
    core_area = (right - left) * (heights[-1] + row_height - heights[0])
    used = 0.0
    blocks = 0.0
    for master, _, _, _ in design["components"].values():
        if FILL_MASTER.match(master):
            continue
        if master not in sizes:
            raise CheckError("no LEF size for %s" % master)
        width, height = sizes[master]
        if width > 5.0 and height > 5.0:
            blocks += width * height
        used += width * height
    low, high = target["utilisation_pct"]
    if placed:
        low -= PLACED_ALLOWANCE_PCT
    if target.get("free_area_only"):
        percent = 100.0 * (used - blocks) / (core_area - blocks)
        where = "of the core outside macros and partitions"
    else:
        percent = 100.0 * used / core_area
        where = "of the core, macros included"
    results.append(("utilisation", low <= percent <= high,
                    "%.1f%% %s (target %.0f to %.0f%s)" % (percent, where, low, high,
                                                            ", placed" if placed else "")))


def check_partition_macros(design, sizes, target, results):
    die = design["die"]
    middle = (die[0] + die[2]) / 2
    banks = {name: value for name, value in design["components"].items() if value[0] == target["macros"]}
    if not banks:
        results.append(("macro orientation", False, "no %s found" % target["macros"]))
        return
    wrong = []
    for name, (master, x, y, orient) in sorted(banks.items()):
        width, _ = oriented_size(sizes, master, orient)
        side = "west" if x + width / 2 < middle else "east"
        if orient != target["macro_orient"][side]:
            wrong.append("%s %s in the %s column" % (name, orient, side))
    results.append(("macro orientation", not wrong,
                    "; ".join(wrong) if wrong else "%d banks, pins face the middle" % len(banks)))

    missing = []
    for name, (master, x, y, orient) in sorted(banks.items()):
        width, height = oriented_size(sizes, master, orient)
        pin_x = x + width if orient == "FN" else x
        near = [box for box in design["blockages"]
                if box[0] - 3.0 <= pin_x <= box[2] + 3.0 and box[1] < y + height and box[3] > y]
        if len(near) < target["keepout_per_macro"]:
            missing.append(name)
    results.append(("keep-outs", not missing,
                    "no blockage at the pin edge of " + ", ".join(missing) if missing
                    else "a blockage at every bank's pin edge"))


def check_partition_pins(design, target, results):
    die = design["die"]
    split = die[1] + target["pin_split_um"]
    wrong = []
    heights = []
    for name, (layer, x, y, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        heights.append(y)
        if edge_of(x, y, die) != target["pin_edge"]:
            wrong.append("%s off the %s edge" % (name, target["pin_edge"]))
        elif matches(name, target["south_pins"]) and y > split:
            wrong.append("%s north of %.1f um" % (name, target["pin_split_um"]))
        elif matches(name, target["north_pins"]) and y < split:
            wrong.append("%s south of %.1f um" % (name, target["pin_split_um"]))
    results.append(("pin sides", not wrong,
                    "%d misplaced, first %s" % (len(wrong), wrong[0]) if wrong else "all signal pins placed"))

    heights.sort()
    gaps = [upper - lower for lower, upper in zip(heights, heights[1:])]
    closest = min(gaps) if gaps else 0.0
    results.append(("pin pitch", closest >= target["pin_pitch_um"] - 1e-6,
                    "closest signal pins %.3f um apart (at least %.3f)" % (closest, target["pin_pitch_um"])))


def check_top_macros(design, sizes, target, results):
    wrong = []
    boxes = {}
    for name, orient in target["partitions"].items():
        if name not in design["components"]:
            wrong.append("%s missing" % name)
            continue
        master, x, y, actual = design["components"][name]
        if actual != orient:
            wrong.append("%s %s, not %s" % (name, actual, orient))
        width, height = oriented_size(sizes, master, actual)
        boxes[name] = (x, y, x + width, y + height)
    results.append(("macro orientation", not wrong,
                    "; ".join(wrong) if wrong else "partitions 0 and 2 R0, 1 and 3 MY"))

    if len(boxes) == 4:
        gaps = [boxes["u_partition_2"][1] - boxes["u_partition_0"][3],
                boxes["u_partition_3"][1] - boxes["u_partition_1"][3]]
        widest = max(gaps)
        results.append(("channels", 0 < min(gaps) and widest <= target["channel_um"],
                        "%.2f and %.2f um between stacked partitions (limit %.0f)"
                        % (gaps[0], gaps[1], target["channel_um"])))


def check_aspect(design, target, results):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    wanted, tolerance = target["aspect"]
    results.append(("aspect", abs(ratio / wanted - 1.0) <= tolerance,
                    "die %.1f x %.1f um, %.3f:1 (target %.3f:1 within %.0f%%)"
                    % (width, height, ratio, wanted, 100 * tolerance)))


def check_top_pins(design, target, results):
    wrong = []
    for name, (layer, x, y, use) in sorted(design["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        edge = edge_of(x, y, design["die"])
        wanted = [side for side, patterns in target["edges"].items() if matches(name, patterns)]
        if not wanted:
            wrong.append("%s has no edge target" % name)
        elif edge != wanted[0]:
            wrong.append("%s on the %s edge, not %s" % (name, edge, wanted[0]))
    results.append(("pin sides", not wrong,
                    "%d misplaced, first %s" % (len(wrong), wrong[0]) if wrong else "all signal pins on their edges"))


def check_layers(design, target, flow_files, results):
    top = LAYER_ORDER.index(target["top_layer"])
    high = [name for name, (layer, _, _, use) in design["pins"].items()
            if use not in ("POWER", "GROUND") and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top]
    supply = sorted(design["supply_layers"], key=LAYER_ORDER.index)
    supply_ok = bool(supply) and supply[-1] == target["supply_layer"]
    settings = []
    for path in flow_files:
        with open(path) as handle:
            settings += re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)", handle.read())
    settings_ok = bool(settings) and all(value.split("-")[-1] == target["top_layer"] for value in settings)
    detail = "signal pins up to %s, supply up to %s, flow signal layers %s" % (
        target["top_layer"], supply[-1] if supply else "none", ", ".join(settings) or "not found")
    results.append(("routing layers", not high and supply_ok and settings_ok, detail))


def check_chains(design, target, results):
    exempt = target.get("unscanned")
    flops = {name: master for name, (master, _, _, _) in design["components"].items()
             if FLOP_MASTER.match(master) and not (exempt and name.startswith(exempt))}
    plain = [name for name, master in flops.items() if not SCAN_MASTER.match(master)]
    scan = {name for name, master in flops.items() if SCAN_MASTER.match(master)}
    results.append(("scan flops", not plain,
                    "%d of %d flops are scan flops" % (len(scan), len(flops))))

    driver_of_si = {}
    fanout = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            if instance in scan and pin == "SI":
                driver_of_si[instance] = net
            fanout.setdefault(net, []).append((instance, pin))
    stitched = [name for name in scan if name in driver_of_si]
    if not stitched:
        results.append(("chains", False, "not stitched: no SI pin is connected"))
        return

    output_net = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            output_net[(instance, pin)] = net

    lengths = []
    for index in range(target["chains"]):
        net_name = "scan_in[%d]" % index
        length = 0
        seen = set()
        net = next((name for name, terms in design["nets"].items()
                    if ("PIN", net_name) in terms), None)
        while net is not None:
            # breadth-first through buffers and inverters (repair and hold
            # cells) to the next scan input or lockup latch
            found = None
            frontier = [net]
            visited = set()
            while frontier and found is None:
                current = frontier.pop(0)
                visited.add(current)
                terms = fanout.get(current, [])
                following = [instance for instance, pin in terms
                             if instance in scan and pin == "SI" and instance not in seen]
                latches = [instance for instance, pin in terms
                           if instance != "PIN" and pin == "D" and design["components"][instance][0].startswith("DLL")
                           and instance not in seen]
                if following:
                    found = following[0]
                elif latches:
                    found = latches[0]
                else:
                    for instance, pin in terms:
                        if instance != "PIN" and pin == "A" and BUFFER_MASTER.match(design["components"][instance][0]):
                            out = output_net.get((instance, "Y"))
                            if out is not None and out not in visited:
                                frontier.append(out)
            if found is None:
                break
            instance = found
            if instance in scan:
                length += 1
            seen.add(instance)
            output = "QN" if instance in scan else "Q"
            net = output_net.get((instance, output))
        lengths.append(length)
    mean = sum(lengths) / len(lengths)
    longest = max(lengths)
    within = mean > 0 and longest <= 1.05 * mean and sum(lengths) == len(scan)
    results.append(("chains", within,
                    "%d chains, %d to %d flops, mean %.1f, longest %.1f%% over, %d of %d flops on chains"
                    % (len(lengths), min(lengths), longest, mean,
                       100.0 * (longest / mean - 1) if mean else 0, sum(lengths), len(scan))))


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--placed", action="store_true",
                        help="a design before its clock tree: the utilisation floor is lowered")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]

    results = []
    try:
        lefs = [path for pattern in arguments.lef for path in glob.glob(pattern)]
        flows = [path for pattern in arguments.flow for path in glob.glob(pattern)]
        if not lefs or not flows or not os.path.exists(arguments.def_file):
            raise CheckError("missing input: DEF %s, %d LEF files, %d flow files"
                             % (arguments.def_file, len(lefs), len(flows)))
        sizes = read_lef_sizes(lefs)
        design = read_def(arguments.def_file)
        check_utilisation(design, sizes, target, results, arguments.placed)
        if arguments.level == "table_partition":
            check_partition_macros(design, sizes, target, results)
            check_partition_pins(design, target, results)
        else:
            check_top_macros(design, sizes, target, results)
            check_aspect(design, target, results)
            check_top_pins(design, target, results)
        check_layers(design, target, flows, results)
        check_chains(design, target, results)
    except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
        results.append(("read", False, str(error)))

    for name, passed, detail in results:
        print("%-4s %-18s %s" % ("PASS" if passed else "FAIL", name, detail))
    failed = [name for name, passed, _ in results if not passed]
    print("FLOORPLAN %s %s" % ("FAIL" if failed else "PASS", arguments.level))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
