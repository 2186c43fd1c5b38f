#!/usr/bin/env python3
"""Cell counts and areas of a synthesized netlist, from the cell usage report."""

import re
import sys

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
TIE = re.compile(r"sg13g2_tie")
FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_s?lgcp")
MACRO = re.compile(r"RM_IHPSG13_")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: synth_summary.py CELL_USAGE_REPORT SUMMARY")
    rows = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
            if match and match.group(3) != "cells":
                rows.append((int(match.group(1)), float(match.group(2)), match.group(3)))
    if not rows:
        sys.exit(f"synth_summary: no cell rows in {sys.argv[1]}")

    def total(pattern, negate=False):
        chosen = [row for row in rows if bool(pattern.search(row[2])) != negate]
        return sum(row[0] for row in chosen), sum(row[1] for row in chosen)

    macros, macro_area = total(MACRO)
    buffers, buffer_area = total(BUFFER)
    ties, tie_area = total(TIE)
    flops, flop_area = total(FLOP)
    gates, _ = total(GATE)
    cells = sum(row[0] for row in rows) - macros
    area = sum(row[1] for row in rows) - macro_area
    lines = [
        f"standard cells            {cells:8d}  {area:12.1f} um2",
        f"  without buffers, ties   {cells - buffers - ties:8d}  {area - buffer_area - tie_area:12.1f} um2",
        f"  buffers                 {buffers:8d}  {buffer_area:12.1f} um2",
        f"  tie cells               {ties:8d}  {tie_area:12.1f} um2",
        f"  flops                   {flops:8d}  {flop_area:12.1f} um2",
        f"  clock gates             {gates:8d}",
        f"macros                    {macros:8d}  {macro_area:12.1f} um2",
    ]
    text = "\n".join(lines) + "\n"
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
