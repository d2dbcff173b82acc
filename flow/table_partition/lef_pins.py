#!/usr/bin/env python3
# ======================================================================
# lef_pins.py : pin stubs of an abstract joined to its pins
# ======================================================================
"""Joins to each pin of an abstract the metal of its own net that
continues the pin inward on the same track. As an obstruction that
metal stands in the end-of-line keep-out of the pin at the next level
up. The file is rewritten in place."""

import argparse
import re
import sys
from collections import defaultdict
from decimal import Decimal

EPSILON = 1e-6
RECT = re.compile(r"^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")
BUCKET_MICRONS = 1.0


# ---------------------------------------------------------------- partition
# The partition's pieces are taken from the abstract alone: an M4
# obstruction rectangle that abuts a pin's inner end on the pin's track.
def join_abutting(text):
    obs_start = text.index("\n  OBS")
    obs_end = text.index("\n  END", obs_start)
    obs = text[obs_start:obs_end]
    m4_start = obs.index("LAYER M4 ;")
    m4_end = obs.find("LAYER", m4_start + 1)
    m4_end = len(obs) if m4_end < 0 else m4_end
    m4_lines = obs[m4_start:m4_end].splitlines(keepends=True)

    stubs = {}
    for index, line in enumerate(m4_lines):
        match = RECT.match(line)
        if match:
            stubs[index] = tuple(float(value) for value in match.groups())

    # A pin's match ends within its own block, so that a pin without M4
    # (the supply pins on M6) never reaches into the next pin.
    pin_pattern = re.compile(r"(  PIN (\S+)\n(?:(?!  END ).)*?      LAYER M4 ;\n"
                             r"        RECT  ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;\n)", re.S)
    taken = set()
    joined = 0

    def join(match):
        nonlocal joined
        block = match.group(1)
        x1, y1, x2, y2 = (float(value) for value in match.group(3, 4, 5, 6))
        extra = []
        for index, (a1, b1, a2, b2) in stubs.items():
            if index in taken or abs(b1 - y1) > EPSILON or abs(b2 - y2) > EPSILON:
                continue
            if abs(a2 - x1) < EPSILON or abs(a1 - x2) < EPSILON:
                taken.add(index)
                extra.append("        RECT  %g %g %g %g ;\n" % (a1, b1, a2, b2))
        if not extra:
            return block
        joined += 1
        return block + "".join(extra)

    head = re.sub(pin_pattern, join, text[:obs_start])
    kept = [line for index, line in enumerate(m4_lines) if index not in taken]
    obs = obs[:m4_start] + "".join(kept) + obs[m4_end:]
    return head + obs + text[obs_end:], "%d M4 stubs joined to %d pins" % (len(taken), joined)


# ---------------------------------------------------------------- listed stubs
# Pieces listed from the layout, on any layer. Each is added to its pin,
# and every signal pin with its pieces is cut out of the obstruction of
# its layer, which the abstract writer grows over the pins as well.
def micron(value, units):
    return format((Decimal(value) / units).normalize(), "f")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def cut(rect, hole):
    x1, y1, x2, y2 = rect
    h1, h2 = max(x1, hole[0]), min(x2, hole[2])
    pieces = [(x1, y1, h1, y2), (h2, y1, x2, y2),
              (h1, y1, h2, max(y1, hole[1])), (h1, min(y2, hole[3]), h2, y2)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def buckets(rect, units):
    size = int(BUCKET_MICRONS * units)
    for column in range(rect[0] // size, rect[2] // size + 1):
        for row in range(rect[1] // size, rect[3] // size + 1):
            yield column, row


def fail(message):
    print("lef pins: %s" % message)
    sys.exit(1)


def join_listed(text, stub_path):
    units_match = re.search(r"DATABASE MICRONS (\d+) ;", text)
    if not units_match:
        fail("no DATABASE MICRONS in the abstract")
    units = int(units_match.group(1))

    def dbu(value):
        return round(float(value) * units)

    obs_start = text.find("\n  OBS")
    obs_end = text.index("\n  END", obs_start) if obs_start >= 0 else len(text)
    head = text if obs_start < 0 else text[:obs_start]

    # pins: their lines, and the shapes of each signal pin by layer
    pins = {}
    holes = defaultdict(list)
    pin_block = re.compile(r"^  PIN (\S+)\n.*?^  END \1$", re.S | re.M)
    for match in pin_block.finditer(head):
        name = match.group(1)
        lines = match.group(0).splitlines(keepends=True)
        supply = any(re.match(r"^\s*USE\s+(POWER|GROUND)\s*;", line) for line in lines)
        last_rect = {}
        layer = None
        for index, line in enumerate(lines):
            layer_match = LAYER.match(line)
            rect_match = RECT.match(line)
            if layer_match:
                layer = layer_match.group(1)
            elif rect_match and layer:
                last_rect[layer] = index
                if not supply:
                    holes[layer].append(tuple(dbu(value) for value in rect_match.groups()))
        pins[name] = (match.start(), match.end(), lines, last_rect, defaultdict(list))

    # stubs
    try:
        stub_lines = open(stub_path).read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (stub_path, error))
    count = 0
    for number, line in enumerate(stub_lines, 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6:
            fail("%s:%d: expected pin, layer and four coordinates" % (stub_path, number))
        name, layer = fields[0], fields[1]
        if name not in pins or layer not in pins[name][3]:
            fail("%s:%d: no pin %s on %s in the abstract" % (stub_path, number, name, layer))
        rect = tuple(dbu(value) for value in fields[2:])
        pins[name][4][layer].append(rect)
        holes[layer].append(rect)
        count += 1

    pieces = []
    position = 0
    joined = 0
    for name, (start, end, lines, last_rect, stubs) in sorted(pins.items(), key=lambda item: item[1][0]):
        if stubs:
            joined += 1
        extra = defaultdict(list)
        for layer, rects in stubs.items():
            extra[last_rect[layer]] += ["        RECT  %s ;\n" % " ".join(micron(value, units) for value in rect)
                                        for rect in rects]
        pieces.append(head[position:start])
        pieces.extend(line + "".join(extra[index]) for index, line in enumerate(lines))
        position = end
    pieces.append(head[position:])

    # obstruction, cut where it covers a pin or a stub
    grid = defaultdict(list)
    for layer, rects in holes.items():
        for rect in rects:
            for key in buckets(rect, units):
                grid[layer, key].append(rect)

    rewritten = 0
    if obs_start >= 0:
        layer = None
        for line in text[obs_start:obs_end].splitlines(keepends=True):
            layer_match = LAYER.match(line)
            rect_match = RECT.match(line)
            if layer_match:
                layer = layer_match.group(1)
            if not rect_match or layer not in holes:
                pieces.append(line)
                continue
            rect = tuple(dbu(value) for value in rect_match.groups())
            near = {hole for key in buckets(rect, units) for hole in grid[layer, key] if overlaps(rect, hole)}
            if not near:
                pieces.append(line)
                continue
            left = [rect]
            for hole in near:
                left = [piece for part in left for piece in (cut(part, hole) if overlaps(part, hole) else [part])]
            indent = line[:len(line) - len(line.lstrip())]
            parts = ["%sRECT  %s ;" % (indent, " ".join(micron(value, units) for value in part)) for part in left]
            pieces.append("\n".join(parts) + ("\n" if line.endswith("\n") and parts else ""))
            rewritten += 1
        pieces.append(text[obs_end:])
    return "".join(pieces), "%d stubs joined to %d pins, %d obstruction rectangles cut" % (count, joined, rewritten)


def main():
    parser = argparse.ArgumentParser(description="join pin stubs of a LEF abstract to its pins")
    parser.add_argument("--stubs", help="stub list from the layout: pin, layer, x1 y1 x2 y2 in microns")
    parser.add_argument("lef")
    args = parser.parse_args()

    text = open(args.lef).read()
    if args.stubs:
        text, summary = join_listed(text, args.stubs)
    else:
        text, summary = join_abutting(text)
    open(args.lef, "w").write(text)
    print("lef pins: %s in %s" % (summary, args.lef))


if __name__ == "__main__":
    main()
