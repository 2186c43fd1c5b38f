#!/usr/bin/env python3
"""Margin at the egress ports, base against I/O revision"""

import argparse
import collections
import re
import sys

CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
GROUPS = ["m_axis_tdata", "m_axis_tkeep", "m_axis_tlast", "m_axis_tuser", "m_axis_tvalid", "m_axis_tready"]


def worst_slacks(folder):
    """Worst setup (slow) and hold (fast) slack of each port group, from the
    slack lines of a sign-off run's timing facts: an output port ends its
    path, an input port starts the worst path to a register."""
    worst = {}
    for kind, corner in CORNERS.items():
        path = f"{folder}/timing/func/{corner}/sta.tsv"
        print(f"reading {path}")
        found = collections.defaultdict(list)
        with open(path) as facts:
            for line in facts:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != kind:
                    continue
                if len(fields) < 6:
                    sys.exit(f"unparsed slack line in {path}: {line.strip()}")
                for name in fields[5:7]:
                    group = re.sub(r"\[.*", "", name)
                    if group in GROUPS:
                        found[group].append(float(fields[4]))
        missing = [group for group in GROUPS if not found[group]]
        # The tables keep the worst path of each endpoint. An input's hold
        # can go unlisted there, where every register that it reaches has a
        # worse hold path from elsewhere; its setup and every output must be
        # listed.
        if kind == "max" and missing:
            sys.exit(f"no {kind} slack for {', '.join(missing)} in {path}")
        for group in missing:
            print(f"{group}: no {kind} path of its own among the worst path of each endpoint in {path}")
        worst[kind] = {group: min(found[group]) if found[group] else None for group in GROUPS}
    return worst


def shown(value, width):
    return f"{value:{width}.3f}" if value is not None else f"{'not listed':>{width}s}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's sign-off folder")
    parser.add_argument("eco", help="the I/O revision's sign-off folder")
    args = parser.parse_args()

    base = worst_slacks(args.base)
    eco = worst_slacks(args.eco)
    print(f"{'ports':16s} {'setup base':>11s} {'setup eco':>10s} {'hold base':>10s} {'hold eco':>9s}")
    for group in GROUPS:
        print(f"{group:16s} {shown(base['max'][group], 11)} {shown(eco['max'][group], 10)} "
              f"{shown(base['min'][group], 10)} {shown(eco['min'][group], 9)}")


if __name__ == "__main__":
    main()
