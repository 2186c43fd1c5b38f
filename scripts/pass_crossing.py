#!/usr/bin/env python3
"""Where the pass-through's wires cross the south macro row, from a routed DEF."""

import argparse
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read(path):
    with open(path) as handle:
        text = handle.read()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) > 2 and tokens[0] == "-":
            components[tokens[1].replace("\\", "")] = tokens[2]
    nets = {}
    wires = defaultdict(list)
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for statement in section.group(1).split(";"):
        tokens = statement.split(None, 2)
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        body = tokens[2] if len(tokens) > 2 else ""
        head, _, routing = body.partition("+ ROUTED")
        nets[name] = [(instance.replace("\\", ""), pin) for instance, pin in
                      re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for piece in re.split(r"\bNEW\b", routing):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            previous = None
            for x_text, y_text in POINT.findall(piece):
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if previous is not None and y == previous[1] and x != previous[0]:
                    wires[name].append((layer, min(x, previous[0]) / scale, max(x, previous[0]) / scale, y / scale))
                previous = (x, y)
    return components, nets, wires


def chains(components, nets):
    """Nets of each stage-1 to stage-2 chain, through repeaters."""
    by_pin = {}
    for net, pins in nets.items():
        for pin in pins:
            by_pin[pin] = net
    found = {}
    for name, master in components.items():
        if not re.match(r"u_pass_through\.stage1", name):
            continue
        net = by_pin.get((name, "Q"))
        members = []
        front = [net] if net else []
        while front:
            current = front.pop()
            members.append(current)
            for instance, pin in nets[current]:
                master = components.get(instance, "")
                if REPEATER.match(master) and pin == "A":
                    output = by_pin.get((instance, "Y" if "_inv_" in master else "X"))
                    if output:
                        front.append(output)
        found[name] = members
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--at", required=True, help="x positions in um, comma separated")
    parser.add_argument("--band", type=float, required=True, help="top of the macro row and its halo, in um")
    args = parser.parse_args()
    components, nets, wires = read(args.def_file)
    found = chains(components, nets)
    if len(found) != 272:
        print(f"ERROR pass_crossing: found {len(found)} stage-1 registers, expected 272")
        sys.exit(2)
    print(f"pass_crossing: {args.def_file}, {len(found)} chains, band up to y = {args.band} um")
    print(f"{'x um':>8} {'in band':>8} {'above':>8} {'layers in band':>24} {'layers above':>24}")
    for x in (float(value) for value in args.at.split(",")):
        low, high = defaultdict(int), defaultdict(int)
        for members in found.values():
            crossing = [(layer, y) for net in members for layer, x1, x2, y in wires[net] if x1 <= x <= x2]
            if not crossing:
                continue
            layer, y = min(crossing, key=lambda item: item[1])
            (low if y <= args.band else high)[layer] += 1
        print(f"{x:8.1f} {sum(low.values()):8d} {sum(high.values()):8d} "
              f"{' '.join(f'{k}:{v}' for k, v in sorted(low.items())):>24} "
              f"{' '.join(f'{k}:{v}' for k, v in sorted(high.items())):>24}")


if __name__ == "__main__":
    main()
