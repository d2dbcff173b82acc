#!/usr/bin/env python3
# ======================================================================
# cone_diff.py : fan-in cones that differ between two netlists
# ======================================================================
"""Usage: cone_diff.py BASE.v PATCHED.v LIBERTY...

BASE.v and PATCHED.v are flat netlists of one module, and the Liberty
files hold every cell and macro that they instantiate.
"""

import gzip
import hashlib
import re
import sys
from collections import Counter

class CheckError(Exception):
    pass


# ---------------------------------------------------------------- liberty
def liberty_cells(paths):
    """Pin directions of each cell, and whether it holds state."""
    cells = {}
    token = re.compile(r'\s*(?:(\w+)\s*\(([^()]*)\)\s*(\{)?\s*;?|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;?|(\})|(;))',
                       re.S)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
            text = text.replace("\\\n", " ")
        stack = []
        cell = None
        pin = None
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = token.match(text, position)
            if not match:
                raise CheckError("unreadable Liberty near %r in %s" % (text[position:position + 60].strip(), path))
            position = match.end()
            if match.group(1) and match.group(3):
                kind = match.group(1)
                name = match.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = {"name": name, "pins": {}, "buses": {}, "sequential": False}
                    cells[name] = cell
                elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                    pin = {"direction": None, "function": None}
                    (cell["buses"] if kind == "bus" else cell["pins"])[name] = pin
                elif cell is not None and kind in ("ff", "latch", "statetable", "memory", "ff_bank", "latch_bank"):
                    cell["sequential"] = True
            elif match.group(4):
                attribute = match.group(4)
                value = match.group(5).strip().strip('"')
                if pin is not None and stack[-1] in ("pin", "bus"):
                    if attribute == "direction":
                        pin["direction"] = value
                    elif attribute == "function":
                        pin["function"] = value
                if cell is not None and attribute == "clock_gating_integrated_cell":
                    cell["sequential"] = True
            elif match.group(6):
                kind = stack.pop() if stack else None
                if kind == "cell":
                    cell = None
                elif kind in ("pin", "bus") and len(stack) == 2:
                    pin = None
        if stack:
            raise CheckError("unclosed group %s in %s" % (stack[-1], path))

    # A cell without a function on every output is a macro or holds state.
    for name, cell in cells.items():
        outputs = {pin_name: pin for pin_name, pin in list(cell["pins"].items()) + list(cell["buses"].items())
                   if pin["direction"] == "output"}
        if not outputs or cell["buses"] or not all(pin["function"] for pin in outputs.values()):
            cell["sequential"] = True
    return cells


# ---------------------------------------------------------------- netlist
def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise CheckError("unreadable concatenation %r" % text[:60])
        return [part.strip() for part in text[1:-1].split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    inputs = []
    outputs = []
    instances = []
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement).strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "wire"):
            continue
        if word in ("input", "output"):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                raise CheckError("unreadable declaration %r in %s" % (statement[:80], path))
            if match.group(2):
                high, low = int(match.group(2)), int(match.group(3))
                names = ["%s[%d]" % (match.group(4), bit) for bit in range(min(high, low), max(high, low) + 1)]
            else:
                names = [match.group(4)]
            (inputs if word == "input" else outputs).extend(names)
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError("unreadable statement %r in %s" % (statement[:80], path))
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", match.group(3)):
            pins[pin] = net_list(value)
        instances.append((match.group(1), match.group(2), pins))
    if not instances:
        raise CheckError("no instances in %s" % path)
    return inputs, outputs, instances


def plain_name(name):
    """Instance name without the escape and the register kind suffix."""
    return re.sub(r"\$_\w+_$", "", name.lstrip("\\"))


def digest(*parts):
    return hashlib.sha1("\x1f".join(parts).encode()).hexdigest()[:16]


# ---------------------------------------------------------------- cones
class Netlist:
    """Each net gets a hash of the cells and pins behind it. Cones end at
    registers, macros and clock gates, which are named by instance, but
    clock gates by their inputs, because synthesis numbers them."""

    def __init__(self, path, cells):
        inputs, outputs, instances = read_netlist(path)
        self.path = path
        self.cells = cells
        self.outputs = outputs
        self.instances = {}
        self.driver = {port: ("port", port, None) for port in inputs}
        for cell_name, instance, pins in instances:
            if cell_name not in cells:
                raise CheckError("cell %s of %s is in no Liberty file" % (cell_name, instance))
            self.instances[instance] = (cells[cell_name], pins)
            for pin, net in self.pin_bits(instance, "output"):
                if net in self.driver:
                    raise CheckError("net %s has two drivers in %s" % (net, path))
                self.driver[net] = ("cell", instance, pin)
        self.memo = {}
        self.labels = {}

    def pin_bits(self, instance, wanted):
        cell, pins = self.instances[instance]
        result = []
        for pin in sorted(pins):
            record = cell["pins"].get(pin) or cell["buses"].get(pin)
            if record is None or record["direction"] is None:
                raise CheckError("pin %s of cell %s has no direction" % (pin, cell["name"]))
            if (record["direction"] == "output") != (wanted == "output"):
                continue
            nets = pins[pin]
            for bit, net in enumerate(reversed(nets)):
                result.append(("%s[%d]" % (pin, bit) if len(nets) > 1 else pin, net))
        return result

    def is_endpoint(self, instance):
        return self.instances[instance][0]["sequential"]

    def label(self, instance):
        if instance not in self.labels:
            cell = self.instances[instance][0]
            if cell["name"].startswith("ICG") and "clockgate$" in instance:
                self.labels[instance] = "gate " + digest(cell["name"], *self.cone(instance).values())
            else:
                self.labels[instance] = plain_name(instance)
        return self.labels[instance]

    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return digest("undriven")
        origin, instance, pin = source
        if origin == "port":
            return digest("port", instance)
        if self.is_endpoint(instance):
            return digest("endpoint", self.label(instance), pin)
        return None

    def value(self, net):
        # Iterative, because the cones of the output buffer run deep.
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            instance, pin = self.driver[current][1:]
            inputs = self.pin_bits(instance, "input")
            pending = [input_net for _, input_net in inputs if input_net not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            cell = self.instances[instance][0]
            self.memo[current] = digest(cell["name"], pin, *("%s=%s" % (name, self.memo[input_net])
                                                             for name, input_net in inputs))
            stack.pop()
        return self.memo[net]

    def cone(self, instance):
        return {pin: self.value(net) for pin, net in self.pin_bits(instance, "input")}

    def endpoints(self):
        """Registers, macros and output ports by name, and the count of
        clock gates of each label, since synthesis splits one enable over
        several alike gates."""
        points = {}
        gates = Counter()
        for instance in self.instances:
            if not self.is_endpoint(instance):
                continue
            label = self.label(instance)
            if label.startswith("gate "):
                gates[label] += 1
            else:
                points[label] = self.cone(instance)
        for port in self.outputs:
            points["port " + port] = {"": self.value(port)}
        return points, gates

    def logic(self):
        """Combinational cells by the hash of what they drive."""
        found = Counter()
        for net, (origin, instance, _) in self.driver.items():
            if origin == "cell" and not self.is_endpoint(instance):
                found[(self.instances[instance][0]["name"], self.value(net))] += 1
        return found


# ---------------------------------------------------------------- report
def main():
    if len(sys.argv) < 4:
        print(__doc__.strip())
        return 2
    try:
        cells = liberty_cells(sys.argv[3:])
        base = Netlist(sys.argv[1], cells)
        patched = Netlist(sys.argv[2], cells)
        base_points, base_gates = base.endpoints()
        patched_points, patched_gates = patched.endpoints()
        base_logic = base.logic()
        patched_logic = patched.logic()
    except (CheckError, OSError, UnicodeDecodeError) as error:
        print("FAIL cone_diff: %s" % error)
        return 1

    changed = {}
    for label in sorted(set(base_points) & set(patched_points)):
        pins = sorted(pin for pin in set(base_points[label]) | set(patched_points[label])
                      if base_points[label].get(pin) != patched_points[label].get(pin))
        if pins:
            key = (re.sub(r"\[\d+\]", "[*]", label), ",".join(pins))
            changed.setdefault(key, []).append(",".join(re.findall(r"\[(\d+)\]", label)))
    only = (sorted(set(base_points) - set(patched_points)), sorted(set(patched_points) - set(base_points)))

    print("base %s, patched %s" % (base.path, patched.path))
    print("endpoints: %d, of which %d differ in fan-in, %d only in the base and %d only in the patched netlist"
          % (len(base_points), sum(len(members) for members in changed.values()), len(only[0]), len(only[1])))
    print("clock gates: %d and %d, of which %d only in the base and %d only in the patched netlist"
          % (sum(base_gates.values()), sum(patched_gates.values()),
             sum((base_gates - patched_gates).values()), sum((patched_gates - base_gates).values())))
    print("logic cells: %d and %d, of which %d alike"
          % (sum(base_logic.values()), sum(patched_logic.values()), sum((base_logic & patched_logic).values())))
    for (group, pins), members in sorted(changed.items()):
        print("  %-52s %5d  %-8s %s" % (group, len(members), pins, " ".join(bits for bits in members if bits)))
    for side, labels in zip(("base", "patched"), only):
        for label in labels:
            print("  only in the %s netlist: %s" % (side, label))
    return 0


if __name__ == "__main__":
    sys.exit(main())
