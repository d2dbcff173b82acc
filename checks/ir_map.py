#!/usr/bin/env python3
# ======================================================================
# ir_map.py : static IR drop map of the top level, as a PNG
# ======================================================================

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

RAILS   = ("VDD", "VSS")
COLUMNS = ("Instance", "X location", "Y location", "Voltage")

# ---------------------------------------------------------------- picture layout (px)
MARGIN      = 30
GAP         = 60
TEXT_SCALE  = 2
LINE        = 22
BAR_HEIGHT  = 18
FEED_SIZE   = 5
LUMP_SIZE   = 12
WORST_RING  = 11

WHITE       = (255, 255, 255)
BLACK       = (0, 0, 0)
EMPTY       = (205, 205, 205)
WORST       = (230, 30, 30)

# viridis, sampled at nine even steps
COLOUR_SCALE = [(68, 1, 84), (71, 45, 123), (59, 82, 139), (44, 114, 142), (33, 145, 140),
                (40, 174, 128), (94, 201, 98), (173, 220, 48), (253, 231, 37)]

# 5 x 8 glyphs, one byte a row, bit 4 on the left
GLYPHS = {
    '0': "0e11131519110e00", '1': "040c040404040e00", '2': "0e11010204081f00", '3': "0e11010601110e00", '4': "02060a121f020200",
    '5': "1f101e0101110e00", '6': "0608101e11110e00", '7': "1f01020408080800", '8': "0e11110e11110e00", '9': "0e11110f01020c00",
    'A': "0e11111f11111100", 'B': "1e11111e11111e00", 'C': "0e11101010110e00", 'D': "1c12111111121c00", 'E': "1f10101e10101f00",
    'F': "1f10101e10101000", 'G': "0e11101711110f00", 'H': "1111111f11111100", 'I': "0e04040404040e00", 'J': "0702020202120c00",
    'K': "1112141814121100", 'L': "1010101010101f00", 'M': "111b151511111100", 'N': "1111191513111100", 'O': "0e11111111110e00",
    'P': "1e11111e10101000", 'Q': "0e11111115120d00", 'R': "1e11111e14121100", 'S': "0f10100e01011e00", 'T': "1f04040404040400",
    'U': "1111111111110e00", 'V': "11111111110a0400", 'W': "1111111515150a00", 'X': "11110a040a111100", 'Y': "11110a0404040400",
    'Z': "1f01020408101f00", 'a': "00000e010f110f00", 'b': "10101e1111111e00", 'c': "00000f1010100f00", 'd': "01010f1111110f00",
    'e': "00000e111f100e00", 'f': "0608081c08080800", 'g': "00000f11110f010e", 'h': "10101e1111111100", 'i': "04000c0404040e00",
    'j': "020006020202120c", 'k': "1010121418141200", 'l': "0c04040404040e00", 'm': "00001a1515151500", 'n': "00001e1111111100",
    'o': "00000e1111110e00", 'p': "00001e11111e1010", 'q': "00000f11110f0101", 'r': "0000161910101000", 's': "00000f100e011e00",
    't': "08081c0808090600", 'u': "0000111111130d00", 'v': "00001111110a0400", 'w': "0000111115150a00", 'x': "0000110a040a1100",
    'y': "00001111110f010e", 'z': "00001f0204081f00", ' ': "0000000000000000", '.': "00000000000c0c00", ',': "00000000000c0408",
    ':': "000c0c000c0c0000", '-': "0000001f00000000", '+': "0004041f04040000", '=': "00001f001f000000", '(': "0204080808040200",
    ')': "0804020202040800", '%': "1819020408130300", '/': "0001020408100000", '_': "0000000000001f00",
}


class MapError(Exception):
    pass


# ---------------------------------------------------------------- readers
def read_text(path):
    if not os.path.isfile(path):
        raise MapError("%s is missing" % path)
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        raise MapError("%s is empty" % path)
    return text


def read_supply(ir_dir, rail, given):
    log_path = os.path.join(ir_dir, rail + ".log")
    if os.path.isfile(log_path):
        match = re.search(r"^Supply voltage\s*:\s*([-+0-9.eE]+)\s*V", read_text(log_path), re.M)
        if match:
            return float(match.group(1)), rail + ".log"
    if rail == "VSS":
        return 0.0, "ground"

    # The run's script holds the design's supply, which is the power rail's.
    tcl_path = os.path.join(ir_dir, rail + ".tcl")
    if os.path.isfile(tcl_path):
        match = re.search(r'^set ::so::volts "([-+0-9.eE]+)"', read_text(tcl_path), re.M)
        if match:
            return float(match.group(1)), rail + ".tcl"
    if given is None:
        raise MapError("neither %s.log nor %s.tcl states the supply: give --nominal" % (rail, rail))
    return given, "--nominal"


def read_voltages(path):
    text = read_text(path)
    if not text.endswith("\n"):
        raise MapError("%s ends in a partial row" % path)
    rows = csv.reader(text.splitlines())
    header = next(rows)
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise MapError("%s has no column %s" % (path, ", ".join(missing)))
    index = [header.index(column) for column in COLUMNS]
    points = []
    for number, row in enumerate(rows, start=2):
        if len(row) != len(header):
            raise MapError("%s line %d has %d fields, not %d" % (path, number, len(row), len(header)))
        try:
            points.append((row[index[0]], float(row[index[1]]), float(row[index[2]]), float(row[index[3]])))
        except ValueError:
            raise MapError("%s line %d is not a number: %s" % (path, number, ",".join(row)))
    if not points:
        raise MapError("%s has no rows" % path)
    return points


def read_feed_points(path, rail):
    try:
        data = tomllib.loads(read_text(path))
        sources = data["power"]["sources"][rail]
        points = [(float(x), float(y)) for layer, x, y in sources]
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise MapError("%s: no readable power.sources.%s (%s)" % (path, rail, error))
    if not points:
        raise MapError("%s: power.sources.%s is empty" % (path, rail))
    return points


def read_run_sources(ir_dir, rail, units):
    """Feed-point centres that the run itself used, where its script lists them."""
    tcl_path = os.path.join(ir_dir, rail + ".tcl")
    if not os.path.isfile(tcl_path):
        return None
    match = re.search(r"^set ::so::sources (.*)$", read_text(tcl_path), re.M)
    if not match:
        return None
    boxes = re.findall(r'\[list "\w+" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', match.group(1))
    return sorted((round((int(x0) + int(x1)) / (2 * units), 2), round((int(y0) + int(y1)) / (2 * units), 2))
                  for x0, y0, x1, y1 in boxes)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        raise MapError("no MACRO with a SIZE in %s" % " ".join(paths))
    return sizes


def read_def(path, sizes):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise MapError("%s is missing or empty" % path)
    units = None
    die = None
    names = set()
    macros = []
    placement = re.compile(r"\+\s*(FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as handle:
        section = None
        statement = ""
        for line in handle:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS" and len(words) >= 4:
                    units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "COMPONENTS":
                    section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            statement = ""
            if len(words) < 3 or words[0] != "-":
                continue
            names.add(words[1])
            if words[2] not in sizes:
                continue
            match = placement.search(" ".join(words))
            if match:
                macros.append((words[1], words[2], int(match.group(2)), int(match.group(3)), match.group(4)))
    if units is None or die is None:
        raise MapError("%s has no UNITS or DIEAREA" % path)
    if not names:
        raise MapError("%s has no COMPONENTS" % path)
    if not macros:
        raise MapError("%s places none of the LEF macros" % path)

    boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, master, x / units, y / units, x / units + width, y / units + height))
    die_um = tuple(value / units for value in die)
    return units, die_um, names, boxes


def count_bumps(points, reach=10.0):
    """Feed points closer than a pad's half-width belong to one bump."""
    parent = list(range(len(points)))

    def root(i):
        while parent[i] != i:
            parent[i] = parent[parent[i]]
            i = parent[i]
        return i

    for i, (xi, yi) in enumerate(points):
        for j in range(i):
            xj, yj = points[j]
            if abs(xi - xj) <= reach and abs(yi - yj) <= reach:
                parent[root(i)] = root(j)
    return len({root(i) for i in range(len(points))})


# ---------------------------------------------------------------- canvas
class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(WHITE * (width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, int(x0)), min(self.width, int(x1))
        if x1 <= x0:
            return
        row = bytes(colour) * (x1 - x0)
        for y in range(max(0, int(y0)), min(self.height, int(y1))):
            start = 3 * (y * self.width + x0)
            self.pixels[start:start + len(row)] = row

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        for step in range(thickness):
            self.fill(x0 + step, y0 + step, x1 - step, y0 + step + 1, colour)
            self.fill(x0 + step, y1 - step - 1, x1 - step, y1 - step, colour)
            self.fill(x0 + step, y0 + step, x0 + step + 1, y1 - step, colour)
            self.fill(x1 - step - 1, y0 + step, x1 - step, y1 - step, colour)

    def ring(self, cx, cy, radius, colour, thickness=2):
        for y in range(int(cy - radius - 1), int(cy + radius + 2)):
            for x in range(int(cx - radius - 1), int(cx + radius + 2)):
                if radius - thickness < math.hypot(x - cx, y - cy) <= radius:
                    self.fill(x, y, x + 1, y + 1, colour)

    def text(self, x, y, words, colour=BLACK, scale=TEXT_SCALE):
        for character in words:
            glyph = bytes.fromhex(GLYPHS.get(character, GLYPHS[" "]))
            for row, bits in enumerate(glyph):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, colour)
            x += 6 * scale

    def write_png(self, path):
        raw = bytearray()
        stride = 3 * self.width
        for y in range(self.height):
            raw.append(0)
            raw += self.pixels[y * stride:(y + 1) * stride]

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) \
            + chunk(b"IEND", b"")
        with open(path + ".new", "wb") as handle:
            handle.write(data)
        os.replace(path + ".new", path)


def text_width(words, scale=TEXT_SCALE):
    return 6 * scale * len(words) - scale


def label_spot(words, x0, y0, x1, y1, markers):
    """Top-left corner for a label inside a box, clear of every marker."""
    width = text_width(words)
    height = 8 * TEXT_SCALE
    reach = LUMP_SIZE
    x = round((x0 + x1 - width) / 2)
    for y in range(round(y0) + 8, round(y1) - height - 8, 4):
        if not any(x - reach <= mx <= x + width + reach and y - reach <= my <= y + height + reach
                   for mx, my in markers):
            return x, y
    return None


def colour_at(fraction):
    fraction = min(1.0, max(0.0, fraction)) * (len(COLOUR_SCALE) - 1)
    low = min(int(fraction), len(COLOUR_SCALE) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(COLOUR_SCALE[low], COLOUR_SCALE[low + 1]))


def scale_ticks(top):
    """A round upper end for the colour bar and its tick step."""
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50, 100):
        if top / step <= 6:
            return step * math.ceil(top / step - 1e-9), step
    return top, top


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Static IR drop of both rails, side by side, with the bump feed points.")
    parser.add_argument("ir_dir", help="sign-off IR folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the run")
    parser.add_argument("--bumps", required=True, help="TOML with power.sources.VDD and .VSS")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the partition and the memories")
    parser.add_argument("--nominal", type=float, help="VDD in volts, where the run does not state it")
    parser.add_argument("--bin-um", type=float, default=2.0)
    parser.add_argument("--width", type=int, default=1400, help="picture width in px")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    try:
        sizes = read_lef_sizes(arguments.lef)
        units, die, placed, boxes = read_def(arguments.def_file, sizes)
        macro_names = {box[0] for box in boxes}
        rails = {}
        for rail in RAILS:
            supply, supply_from = read_supply(arguments.ir_dir, rail, arguments.nominal)
            points = read_voltages(os.path.join(arguments.ir_dir, rail + ".voltage.csv"))
            feeds = read_feed_points(arguments.bumps, rail)

            # The map must belong to this layout and this bump file.
            listed = {point[0] for point in points}
            if listed != placed:
                raise MapError("%s.voltage.csv lists %d instances that the DEF lacks and lacks %d of its %d"
                               % (rail, len(listed - placed), len(placed - listed), len(placed)))
            outside = [feed for feed in feeds if not (die[0] <= feed[0] <= die[2] and die[1] <= feed[1] <= die[3])]
            if outside:
                raise MapError("%d %s feed points lie outside the die, first at (%.3f, %.3f)"
                               % (len(outside), rail, outside[0][0], outside[0][1]))
            used = read_run_sources(arguments.ir_dir, rail, units)
            if used is not None and used != sorted((round(x, 2), round(y, 2)) for x, y in feeds):
                raise MapError("the run fed %s at %d points other than the %d of %s"
                               % (rail, len(used), len(feeds), arguments.bumps))

            sign = 1.0 if rail == "VSS" else -1.0
            drops = [(name, x, y, 1e3 * sign * (volts - supply)) for name, x, y, volts in points]
            rails[rail] = {"supply": supply, "supply_from": supply_from, "drops": drops, "feeds": feeds}
    except (MapError, OSError, UnicodeDecodeError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    # ---------------------------------------------------------------- geometry
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    panel_width = (arguments.width - 2 * MARGIN - GAP) // 2
    px_per_um = panel_width / die_width
    panel_height = round(die_height * px_per_um)
    columns = math.ceil(die_width / arguments.bin_um)
    rows = math.ceil(die_height / arguments.bin_um)

    title_y = MARGIN // 2
    panel_top = title_y + 2 * LINE
    stats_y = panel_top + panel_height + 10
    bar_y = stats_y + 3 * LINE + 16
    legend_y = bar_y + BAR_HEIGHT + 2 * LINE + 10
    canvas = Canvas(arguments.width, legend_y + LINE + MARGIN // 2)

    top_drop = max(max(drop for *_, drop in rail["drops"]) for rail in rails.values())
    bar_top, tick = scale_ticks(max(top_drop, 1e-3))

    canvas.text(MARGIN, title_y, "neuquen_hje static IR drop at the sign-off workload, %.1f um bins" % arguments.bin_um)

    for panel, rail in enumerate(RAILS):
        info = rails[rail]
        left = MARGIN + panel * (panel_width + GAP)

        def to_px(x, y):
            return left + (x - die[0]) * px_per_um, panel_top + (die[3] - y) * px_per_um

        # ---------------------------------------------------------------- binned drop
        grid = {}
        lumps = []
        for name, x, y, drop in info["drops"]:
            if name in macro_names:
                lumps.append((x, y, drop))
                continue
            column = min(columns - 1, max(0, int((x - die[0]) / arguments.bin_um)))
            row = min(rows - 1, max(0, int((y - die[1]) / arguments.bin_um)))
            if drop > grid.get((column, row), -math.inf):
                grid[(column, row)] = drop

        canvas.fill(left, panel_top, left + panel_width, panel_top + panel_height, EMPTY)
        for (column, row), drop in grid.items():
            x0, y1 = to_px(die[0] + column * arguments.bin_um, die[1] + row * arguments.bin_um)
            x1, y0 = to_px(min(die[2], die[0] + (column + 1) * arguments.bin_um),
                           min(die[3], die[1] + (row + 1) * arguments.bin_um))
            canvas.fill(round(x0), round(y0), round(x1), round(y1), colour_at(drop / bar_top))

        # ---------------------------------------------------------------- macros
        markers = [to_px(x, y) for x, y in info["feeds"]] + [to_px(x, y) for x, y, _ in lumps]
        for name, master, x0, y0, x1, y1 in boxes:
            px0, py1 = to_px(x0, y0)
            px1, py0 = to_px(x1, y1)
            canvas.frame(round(px0), round(py0), round(px1), round(py1), BLACK)
            canvas.frame(round(px0) + 1, round(py0) + 1, round(px1) - 1, round(py1) - 1, WHITE)
            if master == "table_partition":
                spot = label_spot(name, px0, py0, px1, py1, markers)
                if spot:
                    canvas.text(spot[0], spot[1], name)
        for x, y, drop in lumps:
            px, py = to_px(x, y)
            half = LUMP_SIZE // 2
            canvas.fill(round(px) - half - 2, round(py) - half - 2, round(px) + half + 2, round(py) + half + 2, WHITE)
            canvas.fill(round(px) - half - 1, round(py) - half - 1, round(px) + half + 1, round(py) + half + 1, BLACK)
            canvas.fill(round(px) - half, round(py) - half, round(px) + half, round(py) + half, colour_at(drop / bar_top))

        # ---------------------------------------------------------------- bump feed points
        for x, y in info["feeds"]:
            px, py = to_px(x, y)
            half = FEED_SIZE // 2
            canvas.fill(round(px) - half - 1, round(py) - half - 1, round(px) + half + 2, round(py) + half + 2, BLACK)
            canvas.fill(round(px) - half, round(py) - half, round(px) + half + 1, round(py) + half + 1, WHITE)

        worst = max(info["drops"], key=lambda point: point[3])
        least = min(info["drops"], key=lambda point: point[3])
        px, py = to_px(worst[1], worst[2])
        canvas.ring(px, py, WORST_RING, WORST, 3)

        canvas.frame(left - 2, panel_top - 2, left + panel_width + 2, panel_top + panel_height + 2, BLACK, 2)

        # ---------------------------------------------------------------- panel text
        if rail == "VSS":
            heading = "VSS: rise above %.3f V" % info["supply"]
        else:
            heading = "VDD: drop below %.3f V" % info["supply"]
        canvas.text(left, title_y + LINE + 2, heading)

        fit = panel_width // (6 * TEXT_SCALE)
        where = "max at (%.1f, %.1f) um, %s" % (worst[1], worst[2], worst[0])
        lines = ["min %.2f mV, max %.2f mV" % (least[3], worst[3]),
                 where if len(where) <= fit else where[:fit - 3] + "...",
                 "%d feed points under %d bumps" % (len(info["feeds"]), count_bumps(info["feeds"]))]
        for number, words in enumerate(lines):
            canvas.text(left, stats_y + number * LINE, words)

        print("%s  supply %.3f V (%s)  min %.3f mV  max %.3f mV at %s (%.3f, %.3f)  %d points"
              % (rail, info["supply"], info["supply_from"], least[3], worst[3], worst[0], worst[1], worst[2],
                 len(info["drops"])))

    # ---------------------------------------------------------------- colour bar
    bar_left = (arguments.width - panel_width) // 2
    for offset in range(panel_width):
        canvas.fill(bar_left + offset, bar_y, bar_left + offset + 1, bar_y + BAR_HEIGHT,
                    colour_at(offset / (panel_width - 1)))
    canvas.frame(bar_left - 1, bar_y - 1, bar_left + panel_width + 1, bar_y + BAR_HEIGHT + 1, BLACK)
    caption = "drop (mV)"
    canvas.text(bar_left - text_width(caption) - 16, bar_y + 1, caption)
    for number in range(round(bar_top / tick) + 1):
        value = number * tick
        x = bar_left + round(value / bar_top * (panel_width - 1))
        canvas.fill(x, bar_y + BAR_HEIGHT, x + 1, bar_y + BAR_HEIGHT + 6, BLACK)
        label = ("%g" % round(value, 3))
        canvas.text(x - text_width(label) // 2, bar_y + BAR_HEIGHT + 9, label)

    # ---------------------------------------------------------------- legend
    x = MARGIN
    y = legend_y
    canvas.fill(x - 1, y + 2, x + FEED_SIZE + 2, y + FEED_SIZE + 5, BLACK)
    canvas.fill(x, y + 3, x + FEED_SIZE + 1, y + FEED_SIZE + 4, WHITE)
    x += 20
    canvas.text(x, y, "bump feed point")
    x += text_width("bump feed point") + 36
    canvas.fill(x - 1, y - 1, x + LUMP_SIZE + 1, y + LUMP_SIZE + 1, BLACK)
    canvas.fill(x, y, x + LUMP_SIZE, y + LUMP_SIZE, colour_at(0.5))
    x += LUMP_SIZE + 10
    canvas.text(x, y, "supply point of a macro")
    x += text_width("supply point of a macro") + 36
    canvas.ring(x + WORST_RING, y + 7, WORST_RING, WORST, 3)
    x += 2 * WORST_RING + 10
    canvas.text(x, y, "max")
    x += text_width("max") + 36
    canvas.fill(x - 1, y - 1, x + LUMP_SIZE + 1, y + LUMP_SIZE + 1, BLACK)
    canvas.fill(x, y, x + LUMP_SIZE, y + LUMP_SIZE, EMPTY)
    x += LUMP_SIZE + 10
    canvas.text(x, y, "no top-level cell")

    try:
        canvas.write_png(arguments.output)
    except OSError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    print("wrote %s (%d x %d px)" % (arguments.output, canvas.width, canvas.height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
