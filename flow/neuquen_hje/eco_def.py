#!/usr/bin/env python3
# ======================================================================
# eco_def.py : trim, splice and comparison of metal-only patch DEFs
# ======================================================================
"""Trims, splices and compares the DEF files of a metal-only patch."""

import argparse
import collections
import re
import sys


# ---------------------------------------------------------------- reading
def read_sections(path):
    """Splits a DEF file into its lines outside NETS and the NETS entries.

    The text outside NETS is returned whole, with a marker where the
    section stood; each net is the list of its lines, by name.
    """
    outside = []
    nets = {}
    order = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r'^NETS \d+ ;', line):
            outside.append('@NETS\n')
            index += 1
            while not lines[index].startswith('END NETS'):
                entry = [lines[index]]
                while not lines[index].rstrip().endswith(';'):
                    index += 1
                    entry.append(lines[index])
                name = entry[0].split()[1]
                nets[name] = entry
                order.append(name)
                index += 1
            index += 1
            continue
        outside.append(line)
        index += 1
    return outside, nets, order


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def net_pins(entry):
    """The net's connections, from the entry's lines ahead of its wiring."""
    text = ''
    for line in entry:
        if re.match(r'^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)', line):
            break
        text += line
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def net_wiring(entry):
    wiring = []
    routed = False
    for line in entry:
        if re.match(r'^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)', line):
            routed = True
        if routed:
            wiring.append(line.strip())
    return wiring


def via_layers(lef_paths, def_path):
    """Layers of each via, from the LEF files and the DEF's own VIAS."""
    layers = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^VIA (\S+).*?^END \1', text, re.M | re.S):
            layers[match.group(1)] = sorted(set(re.findall(r'^\s*LAYER (\S+)', match.group(0), re.M)))
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.M | re.S)
    if section:
        for entry in section.group(1).split(';'):
            name = re.search(r'-\s+(\S+)', entry)
            if not name:
                continue
            found = re.findall(r'\+ (?:RECT|POLYGON) (\S+)', entry)
            rule = re.search(r'\+ LAYERS (\S+) (\S+) (\S+)', entry)
            if rule:
                found += list(rule.groups())
            layers[name.group(1)] = sorted(set(found))
    return layers


def layer_widths(lef_paths, units):
    """Default wire width of each routing layer, in DEF units."""
    widths = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r'^LAYER (\S+)(.*?)^END \1', text, re.M | re.S):
            width = re.search(r'^\s*WIDTH ([0-9.]+) ;', match.group(2), re.M)
            if width and re.search(r'TYPE ROUTING', match.group(2)):
                widths[match.group(1)] = int(round(float(width.group(1)) * units))
    return widths


def def_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'^UNITS DISTANCE MICRONS (\d+)', line)
            if match:
                return int(match.group(1))
    raise ValueError('%s has no UNITS line' % path)


def wiring_layers(wiring, vias):
    """Metal and cut layers that a net's wiring uses."""
    used = set()
    for line in wiring:
        words = re.sub(r'[()]', ' ', line).split()
        for position, word in enumerate(words):
            if word in ('ROUTED', 'FIXED', 'COVER', 'NEW') and position + 1 < len(words):
                used.add(words[position + 1])
            elif word in vias:
                used.update(vias[word])
    return used


# ---------------------------------------------------------------- trim
class Piece:
    """One wiring statement: a path on a layer, a via or a patch."""

    def __init__(self, line, vias):
        self.line = line
        words = re.sub(r'^\s*(\+ ROUTED|NEW)\s+', '', line.strip().rstrip(';')).split()
        self.layer = words[0]
        self.points = []
        self.via = None
        self.patch = None
        position = 1
        while position < len(words):
            if words[position] == '(':
                end = words.index(')', position)
                values = words[position + 1:end]
                if self.patch is not None:
                    self.patch = [int(value) for value in values]
                else:
                    last = self.points[-1] if self.points else (0, 0)
                    x = last[0] if values[0] == '*' else int(values[0])
                    y = last[1] if values[1] == '*' else int(values[1])
                    self.points.append((x, y))
                position = end + 1
            elif words[position] == 'RECT':
                self.patch = []
                position += 1
            elif words[position] in vias:
                self.via = vias[words[position]]
                position += 1
            else:
                position += 1

    def layers(self):
        return set(self.via) if self.via else {self.layer}

    def touches_point(self, layer, point):
        """Whether the piece's centre line on the layer holds the point."""
        if self.patch is not None or layer not in self.layers():
            return False
        if self.via or len(self.points) == 1:
            return point == self.points[-1]
        x, y = point
        for (x0, y0), (x1, y1) in zip(self.points, self.points[1:]):
            if min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1):
                return True
        return False

    def touches_box(self, layer, box, margin=0):
        if self.patch is not None or layer not in self.layers():
            return False
        x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
        for (ax, ay), (bx, by) in zip(self.points, self.points[1:] or self.points):
            if max(min(ax, bx), x0) <= min(max(ax, bx), x1) and max(min(ay, by), y0) <= min(max(ay, by), y1):
                return True
        return False

    def contacts(self, other):
        """The places (layer and point) where the other piece meets this one."""
        places = set()
        for layer in self.layers() & other.layers():
            places |= {(layer, point) for point in self.points if other.touches_point(layer, point)}
            places |= {(layer, point) for point in other.points if self.touches_point(layer, point)}
        return places


def trim_net(name, entry, pins, vias, widths):
    """Drops the branch that led to the net's lost pins.

    Starting at the pieces that touch a lost pin, a piece goes while the
    pieces that stay meet it at one place alone and it touches no kept
    pin. Patches go with the piece that they sit on.
    """
    head = []
    lines = []
    for line in entry:
        if lines or re.match(r'^\s*\+ ROUTED', line):
            lines.append(line)
        else:
            head.append(line)
    pieces = [Piece(line, vias) for line in lines]
    wires = [index for index, piece in enumerate(pieces) if piece.patch is None]
    links = {index: {} for index in wires}
    for index in wires:
        for other in wires:
            if other != index:
                places = pieces[index].contacts(pieces[other])
                if places:
                    links[index][other] = places
    kept_pins = [(layer, box) for kind, pin, layer, box in pins if kind == 'keep']
    lost_pins = [(layer, box) for kind, pin, layer, box in pins if kind == 'lost']

    def on_pin(index, pin_list):
        return any(pieces[index].touches_box(layer, box) for layer, box in pin_list)

    removed = set()
    work = [index for index in wires if on_pin(index, lost_pins)]
    while work:
        index = work.pop()
        if index in removed or on_pin(index, kept_pins):
            continue
        places = set()
        for other, where in links[index].items():
            if other not in removed:
                places |= where
        if len(places) > 1:
            continue
        removed.add(index)
        work.extend(other for other in links[index] if other not in removed)

    # a wire that stays must keep clear of a lost pin by its own width
    stay = [index for index in wires if index not in removed]
    for index in stay:
        piece = pieces[index]
        margin = 0 if piece.via else widths.get(piece.layer, 0) // 2
        if any(piece.touches_box(layer, box, margin) for layer, box in lost_pins):
            raise ValueError('net %s: a kept piece still touches a lost pin' % name)
    seen = {stay[0]} if stay else set()
    work = list(seen)
    while work:
        for other in links[work.pop()]:
            if other not in removed and other not in seen:
                seen.add(other)
                work.append(other)
    if len(seen) != len(stay):
        raise ValueError('net %s: the trimmed wiring falls apart' % name)
    for pin in sorted({pin for kind, pin, layer, box in pins if kind == 'keep'}):
        shapes = [(layer, box) for kind, other, layer, box in pins if other == pin]
        if not any(on_pin(index, shapes) for index in stay):
            raise ValueError('net %s: pin %s lost its wire' % (name, pin))

    kept = []
    for index, piece in enumerate(pieces):
        if piece.patch is not None:
            anchor = piece.points[0]
            if not any(pieces[other].touches_point(piece.layer, anchor) for other in stay):
                continue
        elif index in removed:
            continue
        kept.append(piece.line)
    kept[0] = re.sub(r'^(\s*)NEW ', r'\1+ ROUTED ', kept[0])
    if not kept[-1].rstrip().endswith(';'):
        kept[-1] = kept[-1].rstrip() + ' ;\n'
    return head + kept, len(pieces) - len(kept)


def trim(arguments):
    outside, nets, order = read_sections(arguments.patched)
    vias = via_layers(arguments.lef, arguments.patched)
    widths = layer_widths(arguments.lef, def_units(arguments.patched))
    pins = {}
    with open(arguments.pins) as handle:
        for line in handle:
            words = line.split()
            if words:
                pins.setdefault(words[0], []).append((words[1], words[2], words[3],
                                                      tuple(int(value) for value in words[4:8])))
    for name in sorted(pins):
        try:
            nets[name], count = trim_net(name, nets[name], pins[name], vias, widths)
        except ValueError as error:
            print('FAIL trim: %s' % error)
            return 1
        print('trim: %s loses %d wiring pieces' % (name, count))
    write_def(arguments.out, outside, nets, order)
    return 0


def write_def(path, outside, nets, order):
    with open(path, 'w') as handle:
        for line in outside:
            if line == '@NETS\n':
                handle.write('NETS %d ;\n' % len(order))
                for name in order:
                    handle.writelines(nets[name])
                handle.write('END NETS\n')
            else:
                handle.write(line)


# ---------------------------------------------------------------- splice
def splice(arguments):
    outside, patched, order = read_sections(arguments.patched)
    _, routed, _ = read_sections(arguments.routed)
    names = read_names(arguments.nets)
    missing = [name for name in names if name not in routed or name not in patched]
    if missing:
        print('FAIL splice: patch nets missing from a DEF: ' + ' '.join(missing))
        return 1
    changed = []
    for name in names:
        if net_pins(routed[name]) != net_pins(patched[name]):
            changed.append(name)
        patched[name] = routed[name]
    if changed:
        print('FAIL splice: the routed session changed the pins of ' + ' '.join(changed))
        return 1
    write_def(arguments.out, outside, patched, order)
    print('splice: %d patch nets taken from %s' % (len(names), arguments.routed))
    return 0


# ---------------------------------------------------------------- compare
def compare(arguments):
    start_outside, start, _ = read_sections(arguments.start)
    final_outside, final, _ = read_sections(arguments.final)
    names = set(read_names(arguments.nets))
    vias = via_layers(arguments.lef, arguments.final)
    faults = []

    if start_outside != final_outside:
        for number, (before, after) in enumerate(zip(start_outside, final_outside)):
            if before != after:
                faults.append('outside NETS, line %d of the sections: %s' % (number + 1, after.strip()[:80]))
                break
        if len(start_outside) != len(final_outside):
            faults.append('outside NETS: %d lines against %d' % (len(final_outside), len(start_outside)))

    rerouted = []
    rewired = []
    layers = set()
    for name in sorted(set(start) | set(final)):
        before = start.get(name)
        after = final.get(name)
        if before == after:
            continue
        if name not in names:
            faults.append('net %s differs and is no patch net' % name)
            continue
        if before is None or after is None or net_pins(before) != net_pins(after):
            rewired.append(name)
        before_wiring = net_wiring(before) if before else []
        after_wiring = net_wiring(after) if after else []
        if before_wiring != after_wiring:
            rerouted.append(name)
            removed = collections.Counter(before_wiring) - collections.Counter(after_wiring)
            added = collections.Counter(after_wiring) - collections.Counter(before_wiring)
            layers |= wiring_layers(removed, vias) | wiring_layers(added, vias)
    for name in sorted(names):
        if name not in final:
            faults.append('patch net %s is not in the final DEF' % name)
        elif not net_wiring(final[name]) and len(net_pins(final[name])) > 1:
            faults.append('patch net %s has no wiring' % name)

    lines = ['nets_rewired %d' % len(rewired), 'nets_rerouted %d' % len(rerouted),
             'layers_changed %s' % (' '.join(sorted(layers)) or '-')]
    lines += ['rerouted %s' % name for name in rerouted]
    lines += ['fault %s' % fault for fault in faults]
    verdict = 'PASS' if not faults else 'FAIL'
    lines.append('CHECK %s eco_def_diff %d_patch_nets %d_faults' % (verdict, len(names), len(faults)))
    text = '\n'.join(lines) + '\n'
    sys.stdout.write(text)
    if arguments.report:
        with open(arguments.report, 'w') as handle:
            handle.write(text)
    return 0 if not faults else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('trim')
    command.add_argument('patched')
    command.add_argument('pins')
    command.add_argument('out')
    command.add_argument('--lef', nargs='+', required=True)
    command = commands.add_parser('splice')
    command.add_argument('patched')
    command.add_argument('routed')
    command.add_argument('nets')
    command.add_argument('out')
    command = commands.add_parser('compare')
    command.add_argument('start')
    command.add_argument('final')
    command.add_argument('nets')
    command.add_argument('--lef', nargs='+', required=True)
    command.add_argument('--report')
    arguments = parser.parse_args()
    return {'trim': trim, 'splice': splice, 'compare': compare}[arguments.command](arguments)


if __name__ == '__main__':
    sys.exit(main())
