#!/usr/bin/env python3
# ======================================================================
# lef_pins.py : pin stubs of the partition abstract joined to pins
# ======================================================================
"""Joins to each M4 pin the obstruction piece that abuts its inner end on
the same track. Such a piece is the pin net's own wire leaving the pin,
and as an obstruction it stands in the end-of-line keep-out of the pin
at the top level. The file is rewritten in place."""

import re
import sys

EPSILON = 1e-6


def main():
    path = sys.argv[1]
    text = open(path).read()

    obs_start = text.index("\n  OBS")
    obs_end = text.index("\n  END", obs_start)
    obs = text[obs_start:obs_end]
    m4_start = obs.index("LAYER M4 ;")
    m4_end = obs.find("LAYER", m4_start + 1)
    m4_end = len(obs) if m4_end < 0 else m4_end
    m4_lines = obs[m4_start:m4_end].splitlines(keepends=True)

    rect = re.compile(r"^\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;")
    stubs = {}
    for index, line in enumerate(m4_lines):
        match = rect.match(line)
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
    open(path, "w").write(head + obs + text[obs_end:])
    print("lef pins: %d M4 stubs joined to %d pins in %s" % (len(taken), joined, path))


if __name__ == "__main__":
    main()
