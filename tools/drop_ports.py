#!/usr/bin/env python3
# ======================================================================
# drop_ports.py : turns named output ports of a netlist into wires
# ======================================================================
"""Usage: drop_ports.py NETLIST OUT PORT [PORT ...]

The equivalence checker compares outputs that both designs have, so the
scan outputs that layout adds are taken off a copy of the netlist, as the
reference loses them too.
"""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        header = re.compile(r"(module\s+\S+\s*\()(.*?)(\);)", re.S)
        match = header.search(text)
        if not match:
            sys.exit("no module header in %s" % source)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit("no port %s in %s" % (port, source))
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(lambda found: "%swire%s %s;" % (found.group(1), found.group(2) or "", port), text, count=1)
        if count != 1:
            sys.exit("no output declaration of %s in %s" % (port, source))
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
