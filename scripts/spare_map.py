#!/usr/bin/env python3
"""Map of the spare field: die, macros, register boxes, the units' denser boxes and clusters, as SVG and PNG."""

import argparse
import json
import re
import subprocess
import sys

SCALE = 0.5
MACRO = re.compile(r"^RM_IHPSG13_")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    regions = [[float(value) / units for value in match.groups()]
               for match in re.finditer(r"^\s*- \S+ \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M)]
    macros = []
    spares = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", text, re.M):
        name, master, x, y, orient = match.groups()
        if MACRO.match(master):
            macros.append((master, float(x) / units, float(y) / units, orient))
        elif name.startswith("spare_"):
            spares[name] = (float(x) / units, float(y) / units)
    return die, regions, macros, spares


def macro_size(lefs, masters):
    sizes = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for master in masters:
            found = re.search(rf"MACRO {master}\b.*?SIZE (\S+) BY (\S+)", text, re.S)
            if found:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    missing = set(masters) - set(sizes)
    if missing:
        raise SystemExit(f"spare_map: no size for {', '.join(sorted(missing))} in the LEFs")
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used", help="a lock revision's record of the spares it used")
    parser.add_argument("--svg", required=True)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    die, regions, macros, spares = read_def(args.def_path)
    with open(args.spares) as handle:
        plan = json.load(handle)
    sizes = macro_size(args.lef, {master for master, *_ in macros})
    used = set()
    if args.used:
        with open(args.used) as handle:
            used = {match.group(1) for match in re.finditer(r"\b(spare_\w+)", handle.read())}

    width, height = die[2] - die[0], die[3] - die[1]
    def x(value):
        return (value - die[0]) * SCALE
    def y(value):
        return (die[3] - value) * SCALE

    shapes = [f'<rect x="0" y="0" width="{width * SCALE:.1f}" height="{height * SCALE:.1f}" fill="white" stroke="black"/>']
    for master, mx, my, orient in macros:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        shapes.append(f'<rect x="{x(mx):.1f}" y="{y(my + h):.1f}" width="{w * SCALE:.1f}" height="{h * SCALE:.1f}" '
                      'fill="#c8c8c8" stroke="#808080"/>')
    for x0, y0, x1, y1 in regions:
        shapes.append(f'<rect x="{x(x0):.1f}" y="{y(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" height="{(y1 - y0) * SCALE:.1f}" '
                      'fill="#dde4f8" stroke="#4060c0" stroke-width="2"/>')
    # Boxes see-through, so that their overlaps show, each named above its upper left corner
    for box in plan["boxes"]:
        bx0, by0, bx1, by1 = box["region"]
        shapes.append(f'<rect x="{x(bx0):.1f}" y="{y(by1):.1f}" width="{(bx1 - bx0) * SCALE:.1f}" '
                      f'height="{(by1 - by0) * SCALE:.1f}" fill="#ffd860" fill-opacity="0.35" stroke="#c09000"/>')
        shapes.append(f'<text x="{x(bx0) + 2:.1f}" y="{y(by1) - 3:.1f}" font-size="10" fill="#806000" '
                      f'font-family="DejaVu Sans">{box["name"]}</text>')

    # Alternate labels above and below where clusters crowd one row
    crowded = {}
    for cluster in plan["clusters"]:
        cx, cy = x(cluster["x"]), y(cluster["y"])
        if any(other is not cluster and abs(y(other["y"]) - cy) < 8 and 0 < x(other["x"]) - cx < 60
               for other in plan["clusters"]):
            crowded[cluster["name"]] = cy
    row_index = {}
    for cluster in sorted(plan["clusters"], key=lambda item: item["x"]):
        name = cluster["name"]
        neighbour = any(abs(y(other["y"]) - y(cluster["y"])) < 8 and 0 < x(cluster["x"]) - x(other["x"]) < 60
                        and other["name"] in crowded for other in plan["clusters"])
        if name in crowded or neighbour:
            row = round(y(cluster["y"]))
            row_index[name] = row_index.get(f"row{row}", 0)
            row_index[f"row{row}"] = row_index[name] + 1

    missing = 0
    for cluster in plan["clusters"]:
        cells = [name for name in spares if name.startswith(f"{plan['prefix']}{cluster['name']}_")]
        if not cells:
            missing += 1
        colour = "#d03030" if cluster["clock"] == "aclk" else "#208020"
        taken = sum(1 for name in cells if name in used)
        shapes.append(f'<circle cx="{x(cluster["x"]):.1f}" cy="{y(cluster["y"]):.1f}" r="5" fill="{colour}"/>')
        label = cluster["name"][1:] + (f" ({taken})" if taken else "")
        if cluster["name"] in row_index:
            above = row_index[cluster["name"]] % 2 == 0
            label_y = y(cluster["y"]) + (-9 if above else 16)
            shapes.append(f'<text x="{x(cluster["x"]):.1f}" y="{label_y:.1f}" font-size="9" text-anchor="middle" '
                          f'font-family="DejaVu Sans">{label}</text>')
        else:
            shapes.append(f'<text x="{x(cluster["x"]) + 7:.1f}" y="{y(cluster["y"]) + 4:.1f}" font-size="9" '
                          f'font-family="DejaVu Sans">{label}</text>')
    if missing:
        sys.exit(f"spare_map: {missing} planned clusters have no cell in {args.def_path}")

    legend = ("numbers: clusters; green: flops on clk; red: on aclk; yellow: the units' denser boxes; "
              "blue: register boxes; grey: SRAMs" + ("; (n): spare cells used by the lock" if used else ""))
    shapes.append(f'<text x="4" y="{height * SCALE + 16:.1f}" font-size="12" font-family="DejaVu Sans">{legend}</text>')
    svg = (f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * SCALE + 60:.0f}" height="{height * SCALE + 24:.0f}">\n'
           + "\n".join(shapes) + "\n</svg>\n")
    with open(args.svg, "w") as handle:
        handle.write(svg)
    subprocess.run(["convert", "-background", "white", args.svg, args.png], check=True)
    print(f"spare_map: {len(plan['clusters'])} clusters, {len(spares)} spare cells, {len(used)} used; wrote {args.png}")


if __name__ == "__main__":
    main()
