#!/usr/bin/env python3
# ======================================================================
# tap_map.py : TAP instruction map from the RTL
# ======================================================================
"""Writes the TAP instruction map of neuquen_hje: the instruction codes,
each data register and its length, and the memory behind each MBIST fail
bit. Everything is read from the RTL, and the instruction table is then
compared with the interface specification, section 8.1. Any item that
is not found stops the script."""

import argparse
import re
import sys

TOP = "neuquen_hje"
ENGINE = "hje_mbist_engine"


class MapError(Exception):
    pass


def need(match, what):
    if not match:
        raise MapError("not found in the RTL: " + what)
    return match


# ---------------------------------------------------------------- reading the RTL
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            modules[match.group(1)] = match.group(2)
    return modules


def read_params(text, params):
    for name, value in re.findall(r"localparam\s+(?:int|integer)?\s*(\w+)\s*=\s*([^;]+);", text):
        try:
            params[name] = evaluate(value, params)
        except MapError:
            pass
    return params


def evaluate(expression, params):
    text = re.sub(r"\b[A-Za-z_]\w*\b", lambda word: str(params.get(word.group(0), word.group(0))), expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise MapError("cannot evaluate '%s'" % expression.strip())
    return int(eval(text.replace("/", "//")))


def literal(text):
    match = need(re.fullmatch(r"(\d+)'([bhd])([0-9a-fA-F_]+)", text.strip()), "literal " + text)
    base = {"b": 2, "h": 16, "d": 10}[match.group(2)]
    return int(match.group(1)), int(match.group(3).replace("_", ""), base)


def widths(text, params):
    found = {}
    pattern = r"(?:input|output|logic)\s+(?:logic\s+)?(?:\[([^\]:]+):([^\]]+)\]\s*)?(\w+)\s*(\[[^\]]+\])?\s*[,;)]"
    for high, low, name, _ in re.findall(pattern, text):
        if name in ("logic", "input", "output"):
            continue
        try:
            found[name] = evaluate(high, params) - evaluate(low, params) + 1 if high else 1
        except MapError:
            pass
    return found


def ports(text):
    return dict((name, direction) for direction, name in
                re.findall(r"\b(input|output)\s+logic\s*(?:\[[^\]]+\]\s*)?(\w+)", text))


# An instance: module, optional parameters, name and named connections.
INSTANCE = re.compile(r"^\s*(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(\s*(\..*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")


def instances(text):
    return [(module, name, dict((port, value.strip()) for port, value in CONNECTION.findall(body)))
            for module, _, name, body in INSTANCE.findall(text)]


def parse_expression(text):
    """A signal, a bit or part select of it, or a concatenation of these."""
    text = text.strip()
    if text.startswith("{"):
        return [parse_expression(item) for item in text.strip("{}").split(",")]
    match = need(re.fullmatch(r"(\w+)(?:\[(\d+)(?::(\d+))?\])?", text), "a plain connection in '%s'" % text)
    if match.group(2) is None:
        return (match.group(1), None)
    high = int(match.group(2))
    low = int(match.group(3)) if match.group(3) else high
    return (match.group(1), (high, low))


def connected(value, signal):
    """The select of signal in a connection, None for the whole signal,
    or False where the connection does not name it. A connection that
    names the signal inside any other expression cannot be followed."""
    if not re.search(r"\b%s\b" % signal, value):
        return False
    if value.startswith("{"):
        return False
    name, select = parse_expression(value)
    if name != signal:
        raise MapError("cannot follow %s through '%s'" % (signal, value))
    return select


# ---------------------------------------------------------------- hierarchy
class Design:
    def __init__(self, modules, params):
        self.modules = modules
        self.params = params
        self.instances = {name: instances(text) for name, text in modules.items()}
        self.ports = {name: ports(text) for name, text in modules.items()}
        self.widths = {name: widths(text, read_params(text, dict(params))) for name, text in modules.items()}
        self.tree = {}
        self.walk(TOP, "", None)

    def walk(self, module, path, parent):
        self.tree[path] = (module, parent)
        for child, name, _ in self.instances.get(module, []):
            if child in self.modules:
                self.walk(child, path + "." + name if path else name, path)

    def connection(self, path):
        """Connections of the instance at path, as seen in its parent."""
        parent = self.tree[path][1]
        name = path.split(".")[-1]
        for _, instance, connections in self.instances[self.tree[parent][0]]:
            if instance == name:
                return connections
        raise MapError("no instance " + path)

    def macro(self, module):
        """The hard macro inside a memory wrapper, or None."""
        for child, name, _ in self.instances.get(module, []):
            if child not in self.modules and "_ASAP7_" not in child:
                return name, child
        return None


def child_path(path, name):
    return path + "." + name if path else name


def fail_bit(design, path, signal, offset):
    """Follows one bit from an engine's fail output up to the TAP's
    mbist_fail input, and gives its index there."""
    seen = set()
    while True:
        module = design.tree[path][0]
        state = (path, signal, offset)
        if state in seen:
            raise MapError("fail bit loops at %s.%s" % (path, signal))
        seen.add(state)
        if module == "hje_tap" and signal == "mbist_fail":
            return offset
        text = design.modules[module]

        # a concatenation that collects this signal
        moved = False
        for target, items in re.findall(r"(\w+)\s*<?=\s*\{([^{}]*)\}\s*;", text):
            names = [item.strip() for item in items.split(",")]
            if signal in names:
                below = names[names.index(signal) + 1:]
                offset += sum(design.widths[module][name] for name in below)
                signal = target
                moved = True
                break
        if moved:
            continue

        # an output port, joined in the parent
        if design.ports[module].get(signal) == "output" and design.tree[path][1] is not None:
            name, select = parse_expression(design.connection(path)[signal])
            offset += select[1] if select else 0
            path = design.tree[path][1]
            signal = name
            continue

        # an input port of an instance
        for child, name, connections in design.instances[module]:
            if child not in design.modules:
                continue
            for port, value in connections.items():
                select = connected(value, signal)
                if select is False or design.ports[child].get(port) != "input":
                    continue
                low = select[1] if select else 0
                high = select[0] if select else design.widths[module][signal] - 1
                if low <= offset <= high:
                    path, signal, offset = child_path(path, name), port, offset - low
                    moved = True
                    break
            if moved:
                break
        if not moved:
            raise MapError("fail bit lost at %s.%s" % (path or TOP, signal))


def memories_on(design, path, signal, exclude):
    """Memory wrappers whose bist_rdata joins signal in the instance at
    path, with the part of the signal that each one drives."""
    found = []
    module = design.tree[path][0]
    for child, name, connections in design.instances[module]:
        if name == exclude or child not in design.modules:
            continue
        for port, value in connections.items():
            select = connected(value, signal)
            if select is False:
                continue
            if design.macro(child) and port == "bist_rdata":
                found.append((child_path(path, name), select))
            elif select is None and not design.macro(child):
                found += memories_on(design, child_path(path, name), port, None)
    return found


def engine_memories(design, path):
    """The memory behind each fail bit of the engine at path."""
    parent = design.tree[path][1]
    connections = design.connection(path)
    read_data = parse_expression(connections["bist_rdata"])
    name = path.split(".")[-1]

    if isinstance(read_data, list):
        # element m of the engine's read data is the m-th item from the right
        wrappers = {select: memory for memory, select in memories_on(design, parent, read_data[0][0], name)}
        return [wrappers[select] for _, select in reversed(read_data)]

    signal, _ = read_data
    searched, exclude = parent, name
    while design.ports[design.tree[searched][0]].get(signal) == "input":
        signal = parse_expression(design.connection(searched)[signal])[0]
        exclude = searched.split(".")[-1]
        searched = design.tree[searched][1]
    found = memories_on(design, searched, signal, exclude)
    width = min(high - low + 1 for _, (high, low) in found)
    ordered = sorted(found, key=lambda item: item[1][1])
    if [select[1] for _, select in ordered] != [index * width for index in range(len(ordered))]:
        raise MapError("read data of %s is not split evenly" % path)
    return [memory for memory, _ in ordered]


# ---------------------------------------------------------------- TAP
def tap_instructions(design):
    text = design.modules["hje_tap"]
    params = read_params(text, dict(design.params))
    ir_width = design.widths["hje_tap"]["ir_shift"]

    codes = {}
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]+\]\s*IR_(\w+)\s*=\s*([^;]+);", text):
        codes[name] = literal(value)[1]
    if "CAPTURE" not in codes:
        raise MapError("not found in the RTL: IR_CAPTURE")
    capture = codes.pop("CAPTURE")
    idcode = literal(need(re.search(r"IDCODE_VALUE\s*=\s*([^;]+);", text), "IDCODE_VALUE").group(1))[1]

    # decoded instruction flags and the register each one shifts
    selected = dict((flag, code) for flag, code in
                    re.findall(r"(\w+)_selected\s*<=\s*\(ir_shift\s*==\s*IR_(\w+)\)\s*;", text))
    default = need(re.search(r"if\s*\(!trst_n\)\s*begin\s*(\w+)_selected\s*<=\s*1'b1", text),
                   "the instruction after trst_n").group(1)
    registers = dict(re.findall(r"else if\s*\((\w+)_selected\)\s*tdo_next\s*=\s*(\w+)\[0\]\s*;", text))
    bypass = need(re.search(r"else\s+tdo_next\s*=\s*(\w+)\s*;", text), "the bypass register").group(1)

    lengths = {}
    for high, name in re.findall(r"logic\s*\[([^\]:]+):0\]\s*(\w+_register)\s*;", text):
        lengths[name] = evaluate(high, params) + 1
    need(re.search(r"logic\s+" + bypass + r"\s*;", text), "a one-bit " + bypass)
    lengths[bypass] = 1

    # outputs held while an instruction is loaded
    holds = {}
    for output, flag in re.findall(r"assign\s+(\w+)\s*=\s*(\w+)_selected\s*;", text):
        holds.setdefault(flag, []).append(output)
    for flag, output in re.findall(r"\.a\s*\((\w+)_selected\)\s*,\s*\.y\s*\((\w+)\)", text):
        holds.setdefault(flag, []).append(output)

    rows = []
    for flag, code_name in selected.items():
        register = registers.get(flag, bypass)
        rows.append((code_name, codes[code_name], lengths[register], register.replace("_register", ""),
                     ", ".join(holds.get(flag, [])) or "-"))
    all_ones = (1 << ir_width) - 1
    if all_ones in codes.values():
        raise MapError("the all-ones code is decoded, so BYPASS has no code of its own")
    rows.append(("BYPASS", all_ones, 1, bypass.replace("_register", ""), "-"))
    rows.sort(key=lambda row: row[1])

    return {"ir_width": ir_width, "capture": capture, "idcode": idcode,
            "default": need(selected.get(default), "the code of " + default), "rows": rows,
            "status": mbist_status(text)}


def mbist_status(text):
    """Bit of the MBIST register for done and for each fail flag."""
    done = need(re.search(r"\.async_in\s*\(mbist_done\)\s*,\s*\.sync_out\s*\(mbist_status\[(\d+)\]\)", text),
                "the done synchronizer")
    fail = need(re.search(r"\.async_in\s*\(mbist_fail\[(\w+)\]\)\s*,\s*\.sync_out\s*\(mbist_status\[\1\s*\+\s*(\d+)\]\)",
                          text), "the fail synchronizers")
    return int(done.group(1)), int(fail.group(2))


# ---------------------------------------------------------------- specification
def spec_instructions(path):
    text = open(path).read()
    start = need(re.search(r"^8\.1 TAP instructions\n-+\n", text, re.M), "section 8.1 in " + path).end()
    end = re.search(r"^\d+\.\d+ ", text[start:], re.M)
    section = text[start:start + end.start()] if end else text[start:]
    rows = re.findall(r"^\|\s*([A-Z_]+)\s*\|\s*0x([0-9A-Fa-f]+)\s*\|\s*(\d+)\s*\|", section, re.M)
    if not rows:
        raise MapError("no instruction rows in section 8.1 of " + path)
    return {name: (int(code, 16), int(length)) for name, code, length in rows}


# ---------------------------------------------------------------- map
def build_map(design):
    tap = tap_instructions(design)
    memories = design.params["MEMORIES"]
    bits = {}
    for path, (module, _) in design.tree.items():
        if module != ENGINE:
            continue
        connection = parse_expression(design.connection(path)["fail"])
        parent = design.tree[path][1]
        for index, memory in enumerate(engine_memories(design, path)):
            bit = fail_bit(design, parent, connection[0], index)
            if bit in bits:
                raise MapError("fail bit %d is driven twice" % bit)
            bits[bit] = memory
    if sorted(bits) != list(range(memories)):
        raise MapError("fail bits found: %s, expected 0 to %d" % (sorted(bits), memories - 1))
    mbist_length = next(row[2] for row in tap["rows"] if row[3] == "mbist")
    if memories + 1 != mbist_length:
        raise MapError("the MBIST register has %d bits for %d flags" % (mbist_length, memories + 1))
    return tap, bits


def write_map(handle, design, tap, bits):
    done_bit, fail_offset = tap["status"]
    rows = tap["rows"]

    print("# neuquen_hje TAP instruction map", file=handle)
    print("# Generated by flow/neuquen_hje/tap_map.py from the RTL, and checked against the", file=handle)
    print("# interface specification, section 8.1. Do not edit.", file=handle)
    print("", file=handle)
    print("%-16s %d" % ("ir_length", tap["ir_width"]), file=handle)
    print("%-16s 0b%s" % ("ir_capture", format(tap["capture"], "0%db" % tap["ir_width"])), file=handle)
    print("%-16s 0x%08X" % ("idcode", tap["idcode"]), file=handle)
    print("%-16s %s" % ("after_reset", tap["default"]), file=handle)
    print("%-16s %s" % ("other_codes", "BYPASS"), file=handle)
    print("", file=handle)

    print("%-12s %-6s %-10s %-10s %s" % ("instruction", "code", "dr_length", "register", "asserts"), file=handle)
    for name, code, length, register, holds in rows:
        print("%-12s 0x%-4X %-10d %-10s %s" % (name, code, length, register, holds), file=handle)
    print("", file=handle)

    print("# MBIST register, captured in Capture-DR and shifted out from bit 0", file=handle)
    print("%-10s %-10s %-40s %s" % ("bit", "flag", "memory", "macro"), file=handle)
    print("%-10d %-10s %-40s %s" % (done_bit, "done", "-", "-"), file=handle)
    for flag in range(len(bits)):
        wrapper = bits[flag]
        instance, macro = design.macro(design.tree[wrapper][0])
        print("%-10d %-10s %-40s %s" % (flag + fail_offset, "fail[%d]" % flag, wrapper + "." + instance, macro),
              file=handle)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spec", required=True, help="interface specification (reStructuredText)")
    parser.add_argument("--output", required=True)
    parser.add_argument("rtl", nargs="+", help="RTL files")
    args = parser.parse_args()

    try:
        params = {}
        for path in args.rtl:
            for package in re.findall(r"\bpackage\s+\w+\s*;(.*?)\bendpackage", strip_comments(open(path).read()), re.S):
                read_params(package, params)
        design = Design(read_modules(args.rtl), params)
        tap, bits = build_map(design)

        expected = spec_instructions(args.spec)
        found = {name: (code, length) for name, code, length, _, _ in tap["rows"]}
        if found != expected:
            raise MapError("instructions differ from the interface specification: RTL %s, specification %s"
                           % (sorted(found.items()), sorted(expected.items())))
    except MapError as error:
        print("TAP MAP FAIL: %s" % error)
        return 1

    with open(args.output, "w") as handle:
        write_map(handle, design, tap, bits)
    print("TAP map: %d instructions, %d fail bits, written to %s" % (len(tap["rows"]), len(bits), args.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
