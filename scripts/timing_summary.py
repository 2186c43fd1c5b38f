#!/usr/bin/env python3
"""Summary of a placement timing report: slack figures and the worst paths."""

import os
import re
import sys


def figure(path, name):
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"{name} max (-?[\d.]+)", line.strip())
            if match:
                return float(match.group(1))
    sys.exit(f"timing_summary: no '{name}' figure in {path}")


def paths(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        start = re.search(r"Startpoint: (\S+)", block)
        end = re.search(r"Endpoint: (\S+)", block)
        group = re.search(r"Path Group: (\S+)", block)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not (start and end and group and slack):
            sys.exit(f"timing_summary: a path of {path} could not be read")
        arrival = block.split("data arrival time")[0]
        stages = len(re.findall(r"^\s.*\s[v^] \S+/\S+ \((?!RM_)\S+\)$", arrival, re.M))
        found.append((float(slack.group(1)), group.group(1), start.group(1), end.group(1), stages))
    if not found:
        sys.exit(f"timing_summary: no paths in {path}")
    return sorted(found)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: timing_summary.py REPORT_DIR SUMMARY")
    reports, target = sys.argv[1], sys.argv[2]
    lines = []
    for title, suffix in (("after placement and design repair", "_placed"), ("after setup repair", "")):
        worst = figure(os.path.join(reports, f"worst_slack{suffix}.rpt"), "worst slack")
        total = figure(os.path.join(reports, f"tns{suffix}.rpt"), "tns")
        lines += [f"Timing {title}", f"  worst setup slack {worst:.3f} ns", f"  total negative slack {total:.3f} ns", "",
                  f"{'slack':>8}  {'group':<12} {'cells':>5}  startpoint -> endpoint"]
        for slack, group, start, end, stages in paths(os.path.join(reports, f"setup_paths{suffix}.rpt"))[:10]:
            lines.append(f"{slack:8.3f}  {group:<12} {stages:5d}  {start} -> {end}")
        lines.append("")
    text = "\n".join(lines) + "\n"
    with open(target, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
