#!/usr/bin/env python3
# ============================================================================
# remove_ports.py -- turn output ports of a netlist into wires
# ============================================================================

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUTPUT PORT..")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # Port list of the first module
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("remove_ports: no module header in " + source)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit("remove_ports: not every port of %s is in %s" % (sorted(ports), source))
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # Declarations become wires
    for port in ports:
        pattern = r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        text, count = re.subn(pattern, lambda match: "wire" + match.group(1).replace(" wire ", " ") + port + ";", text, count=1)
        if count != 1:
            sys.exit("remove_ports: no output declaration of %s" % port)

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
