#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires.

usage: equiv_netlist.py NETLIST OUT PORT [PORT ..]
"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip())
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # port list of the first module
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The declarations become wires, so that the cells and assigns that
    # drive these ports keep their nets.
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
