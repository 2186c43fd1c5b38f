#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into inner wires."""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {source}")
    for port in ports:
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {source}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)

        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"drop_ports: expected one output declaration of {port}, found {count}")
        print(f"drop_ports: {port} is now an inner wire")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
