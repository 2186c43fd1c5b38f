#!/usr/bin/env python3
"""Floorplan, scan and spare-field check of a placed layout."""

import argparse
import json
import os
import re
import math
import sys
from collections import defaultdict

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
REPEATER = re.compile(r"^sg13g2_(buf|inv)_\d+$|^sg13g2_dlygate\w+$")
FILLER = ("sg13g2_fill", "sg13g2_decap")
PHYSICAL = FILLER + ("sg13g2_antenna",)
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
EPSILON = 0.02
SAMPLE_PITCH = 20.0
# A box's clusters per mm2 of free rows against the rest of the field's. The half
# pitch gives four times the density; the edges of a small box and the keep-outs
# inside it may cost up to half of that.
BOX_DENSITY_MIN = 2.0


class InputError(Exception):
    pass


# Readers

def statements(text):
    """Split DEF or LEF text into statements of tokens, ended by ';'."""
    for raw in text.split(";"):
        tokens = raw.split()
        if tokens:
            yield tokens


def read_lef(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        with open(path) as handle:
            lines = handle.read().splitlines()
        current = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and current is None and len(words) == 2:
                current = {"name": words[1], "class": "SITE" if words[0] == "SITE" else "", "size": (0.0, 0.0), "pins": {}}
                masters[words[1]] = current
            elif current is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                current["class"] = words[1]
            elif words[0] == "SIZE":
                current["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                current["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                current["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                current["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == current["name"]:
                    current = None
    return masters


def read_spares(path):
    if not os.path.isfile(path):
        raise InputError(f"missing spare plan {path}")
    with open(path) as handle:
        plan = json.load(handle)

    # Shape of the plan
    for key in ("prefix", "kinds", "clusters", "radius_um", "max_gap_um", "boxes"):
        if key not in plan:
            raise InputError(f"{path}: no {key}")
    if not isinstance(plan["prefix"], str) or not plan["prefix"]:
        raise InputError(f"{path}: the prefix is empty")
    if not isinstance(plan["kinds"], dict) or not plan["kinds"]:
        raise InputError(f"{path}: no spare kinds")
    for kind, entry in plan["kinds"].items():
        if not isinstance(entry.get("master"), str) or not isinstance(entry.get("count"), int) or entry["count"] < 1:
            raise InputError(f"{path}: kind {kind} needs a master and a count of 1 or more")
    if not isinstance(plan["clusters"], list) or not plan["clusters"]:
        raise InputError(f"{path}: no clusters")
    names = set()
    for cluster in plan["clusters"]:
        if not isinstance(cluster.get("name"), str) or not all(isinstance(cluster.get(axis), (int, float))
                                                               for axis in ("x", "y")):
            raise InputError(f"{path}: cluster {cluster} needs a name, x and y")
        if cluster["name"] in names:
            raise InputError(f"{path}: cluster {cluster['name']} is planned twice")
        names.add(cluster["name"])
    for key in ("radius_um", "max_gap_um"):
        if not isinstance(plan[key], (int, float)) or plan[key] <= 0:
            raise InputError(f"{path}: {key} must be a positive number")
    if not isinstance(plan["boxes"], list):
        raise InputError(f"{path}: boxes must be a list")
    box_names = set()
    for box in plan["boxes"]:
        if not isinstance(box, dict) or not isinstance(box.get("name"), str) or not isinstance(box.get("members"), str):
            raise InputError(f"{path}: box {box} needs a name and a members pattern")
        region = box.get("region")
        if not isinstance(region, list) or len(region) != 4 or \
                not all(isinstance(value, (int, float)) for value in region) or \
                region[0] > region[2] or region[1] > region[3]:
            raise InputError(f"{path}: box {box['name']} needs a region [x0, y0, x1, y1] with x0 <= x1 and y0 <= y1")
        if box["name"] in box_names:
            raise InputError(f"{path}: box {box['name']} is planned twice")
        box_names.add(box["name"])
    for cluster in plan["clusters"]:
        if cluster.get("box") is not None and cluster["box"] not in box_names:
            raise InputError(f"{path}: cluster {cluster['name']} names the unknown box {cluster['box']}")
    return plan


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|REGIONS|GROUPS)\b[^;]*;(.*?)^\s*END\s+\1\b",
                             text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"scale": scale, "die": tuple(int(value) / scale for value in die.groups()),
              "rows": [], "tracks": [], "components": {}, "pins": {}, "nets": {}, "special": [],
              "blockages": [], "regions": {}, "groups": {}}

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site = match.group(1)
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
        layout["rows"].append((site, x / scale, y / scale, (x + count_x * step_x) / scale, count_y))
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;", text, re.M):
        for layer in match.group(5).split():
            layout["tracks"].append((match.group(1), int(match.group(4)) / scale, layer))

    found = sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in found:
            raise InputError(f"{path}: no {name} section")

    for tokens in statements(found["COMPONENTS"]):
        if tokens[0] != "-":
            continue
        component = {"master": tokens[2], "status": None, "x": None, "y": None, "orient": None}
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER"):
                component["status"] = token
                component["x"] = int(tokens[index + 2]) / scale
                component["y"] = int(tokens[index + 3]) / scale
                component["orient"] = tokens[index + 5]
        layout["components"][unescape(tokens[1])] = component

    for tokens in statements(found["PINS"]):
        if tokens[0] != "-":
            continue
        pin = {"net": None, "direction": None, "use": "SIGNAL", "layers": [], "points": []}
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = unescape(tokens[index + 1])
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "LAYER":
                pin["layers"].append(tokens[index + 1])
            elif token in ("PLACED", "FIXED"):
                pin["points"].append((int(tokens[index + 2]) / scale, int(tokens[index + 3]) / scale))
            index += 1
        layout["pins"][unescape(tokens[1])] = pin

    for tokens in statements(found["NETS"]):
        if tokens[0] != "-":
            continue
        name = unescape(tokens[1])
        connections = []
        index = 2
        while index < len(tokens):
            if tokens[index] == "(" and index + 3 < len(tokens) and tokens[index + 3] == ")":
                connections.append((unescape(tokens[index + 1]), unescape(tokens[index + 2])))
                index += 4
            elif tokens[index] == "+":
                break
            else:
                index += 1
        layout["nets"][name] = connections

    for tokens in statements(found.get("SPECIALNETS", "")):
        if tokens[0] != "-":
            continue
        net = tokens[1]
        index = 2
        layer = width = None
        previous = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer, width = tokens[index + 1], int(tokens[index + 2]) / scale
                previous = None
                index += 3
                continue
            if token == "RECT" and layer is not None:
                values = [tokens[index + offset] for offset in (2, 3, 6, 7)]
                x1, y1, x2, y2 = (int(value) / scale for value in values)
                layout["special"].append((net, layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 9
                continue
            if token == "(" and layer is not None:
                x_text, y_text = tokens[index + 1], tokens[index + 2]
                x = previous[0] if x_text == "*" else int(x_text) / scale
                y = previous[1] if y_text == "*" else int(y_text) / scale
                if previous is not None and (x, y) != previous:
                    half = width / 2
                    layout["special"].append((net, layer, (min(x, previous[0]) - half, min(y, previous[1]) - half,
                                                           max(x, previous[0]) + half, max(y, previous[1]) + half)))
                previous = (x, y)
                index += 4 if index + 3 < len(tokens) and tokens[index + 3] == ")" else 3
                continue
            index += 1

    for tokens in statements(found.get("BLOCKAGES", "")):
        if tokens[:2] == ["-", "PLACEMENT"]:
            soft = "SOFT" in tokens
            numbers = [int(token) / scale for token in tokens if re.fullmatch(r"-?\d+", token)]
            if len(numbers) >= 4:
                layout["blockages"].append((soft, tuple(numbers[:4])))

    for tokens in statements(found.get("REGIONS", "")):
        if tokens[0] != "-":
            continue
        numbers = [int(token) / scale for token in tokens if re.fullmatch(r"-?\d+", token)]
        layout["regions"][tokens[1]] = tuple(numbers[:4])

    for tokens in statements(found.get("GROUPS", "")):
        if tokens[0] != "-":
            continue
        members = []
        region = None
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "REGION":
                region = tokens[index + 2]
                index += 3
                continue
            if tokens[index] != "+":
                members.append(unescape(tokens[index]))
            index += 1
        layout["groups"][tokens[1]] = {"region": region, "members": members}
    return layout


# Geometry

def box_of(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise InputError(f"no LEF view of {component['master']}")
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(first, second):
    return first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON and \
        first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON


def inside(inner, outer):
    return inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON and \
        inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def intersection(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def contains(region, point):
    """A point, as a pair or as a cluster with x and y, inside a region [x0, y0, x1, y1]."""
    x, y = (point["x"], point["y"]) if isinstance(point, dict) else point
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def glob(pattern):
    """A port or instance pattern with * and ? only; brackets are literal."""
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


# The check

class Check:
    def __init__(self, targets, floorplan, placed, masters):
        self.targets = targets
        self.floorplan = floorplan
        self.layout = placed
        self.masters = masters
        self.failures = []
        self.count = 0
        rows = []
        for site, x1, y1, x2, count in placed["rows"]:
            if site not in masters:
                raise InputError(f"no LEF view of the site {site}")
            rows.append((x1, y1, x2, y1 + count * masters[site]["size"][1]))
        if not rows:
            raise InputError("the placed DEF has no rows")
        self.rows = rows
        self.row_height = masters[placed["rows"][0][0]]["size"][1]
        self.core = (min(row[0] for row in rows), min(row[1] for row in rows),
                     max(row[2] for row in rows), max(row[3] for row in rows))
        self.macros = {name: component for name, component in placed["components"].items()
                       if self.master_class(component).startswith("BLOCK")}
        self.cells = {name: component for name, component in placed["components"].items() if name not in self.macros}
        self.boxes = {name: box_of(component, masters) for name, component in placed["components"].items()
                      if component["x"] is not None}
        self.loads = defaultdict(list)
        self.drivers = {}
        for net, connections in placed["nets"].items():
            for instance, pin in connections:
                if instance == "PIN":
                    direction = placed["pins"].get(pin, {}).get("direction")
                    (self.drivers.__setitem__(net, ("PIN", pin)) if direction == "INPUT"
                     else self.loads[net].append(("PIN", pin)))
                    continue
                component = placed["components"].get(instance)
                if component is None:
                    continue
                direction = self.pin_direction(component["master"], pin)
                if direction == "OUTPUT":
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.net_of = {}
        for net, connections in placed["nets"].items():
            for instance, pin in connections:
                self.net_of[(instance, pin)] = net

    def master_class(self, component):
        master = self.masters.get(component["master"])
        if master is None:
            raise InputError(f"no LEF view of {component['master']}")
        return master["class"]

    def pin_direction(self, master_name, pin):
        master = self.masters.get(master_name)
        if master is None or pin not in master["pins"]:
            raise InputError(f"no pin {pin} on {master_name}")
        return master["pins"][pin]["direction"]

    def has_pin(self, component, pin):
        return pin in self.masters[component["master"]]["pins"]

    def report(self, name, problems, figures=""):
        self.count += 1
        if problems:
            self.failures.append(name)
            print(f"FAIL {name}: {len(problems)} {'problem' if len(problems) == 1 else 'problems'}" +
                  (f" ({figures})" if figures else ""))
            for problem in problems[:12]:
                print(f"    {problem}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")
        else:
            print(f"PASS {name}" + (f": {figures}" if figures else ""))

    # Outline and utilization

    def check_outline(self):
        problems = []
        die = self.layout["die"]
        margin = self.targets["die_margin"]
        for side, gap in (("west", self.core[0] - die[0]), ("south", self.core[1] - die[1]),
                          ("east", die[2] - self.core[2]), ("north", die[3] - self.core[3])):
            if gap < margin - EPSILON:
                problems.append(f"{side} margin {gap:.2f} um is under {margin} um")

        # The aspect is the die's. Its height may miss the aspect by up to one row, the step of a core
        # of whole rows inside fixed margins.
        width, height = die[2] - die[0], die[3] - die[1]
        aspect = height / width
        miss = height - self.targets["aspect"] * width
        if abs(miss) > self.row_height + EPSILON:
            problems.append(f"die aspect {aspect:.4f}, target {self.targets['aspect']}: {height:.2f} um high, "
                            f"{miss:+.2f} um from {self.targets['aspect'] * width:.2f} um, over a row of {self.row_height} um")
        die_area = area(die)
        limit = self.targets.get("die_max_um2")
        if limit is not None and die_area > limit:
            problems.append(f"die {width:.2f} x {height:.2f} um is {die_area:.0f} um2, over {limit} um2")
        self.report("outline", problems, f"die {width:.2f} x {height:.2f} um, aspect {aspect:.4f}, {die_area:.0f} um2" +
                    (f" of at most {limit}" if limit is not None else "") +
                    f"; core {self.core[2] - self.core[0]:.2f} x {self.core[3] - self.core[1]:.2f} um")

    def cell_area(self, layout):
        total = macros = 0.0
        for component in layout["components"].values():
            size = self.masters[component["master"]]["size"]
            if self.master_class(component).startswith("BLOCK"):
                macros += size[0] * size[1]
            elif not component["master"].startswith(FILLER):
                total += size[0] * size[1]
        return total, macros

    def check_utilization(self):
        problems = []
        core_area = area(self.core)
        cells, macros = self.cell_area(self.floorplan)
        first = (cells + macros) / core_area
        target = self.targets["utilization"]
        bound = self.macro_row_bound()
        if first > target["target"] + target["tolerance"]:
            problems.append(f"floorplan utilization {first:.3f} over the target {target['target']}")
        elif first < target["target"] - target["tolerance"] and not bound:
            problems.append(f"floorplan utilization {first:.3f} under the target {target['target']}, "
                            "and no macro row sets the core's width")
        cells_placed, macros_placed = self.cell_area(self.layout)
        placed = (cells_placed + macros_placed) / core_area
        if placed > target["placed_max"]:
            problems.append(f"placed utilization {placed:.3f} over {target['placed_max']}")
        note = f", core width set by the {bound} macro row" if bound and first < target["target"] - target["tolerance"] else ""
        self.report("utilization", problems,
                    f"floorplan {first:.3f}, placed {placed:.3f} (cells {cells_placed:.0f} um2, "
                    f"macros {macros_placed:.0f} um2, core {core_area:.0f} um2){note}")

    def macro_row_bound(self):
        """The macro row whose needs set the core's width, if one does."""
        north = [self.boxes[name] for name in self.macros if self.row_of(name) == "north"]
        halo, zone = self.targets["macro_halo"], self.targets["eco_zone_width"]
        if north and self.core[2] - (max(box[2] for box in north) + halo + zone) < 2.0:
            return "north"
        south = [self.boxes[name] for name in self.macros if self.row_of(name) == "south"]
        ends = {region["corner"]: self.layout["regions"].get(region["name"]) for region in self.targets["regions"]}
        if south and ends.get("southwest") and ends.get("southeast"):
            west = min(box[0] for box in south) - ends["southwest"][2]
            east = ends["southeast"][0] - max(box[2] for box in south)
            if west < halo + 2.0 and east < halo + 2.0:
                return "south"
        return None

    def row_of(self, name):
        for macro in self.targets["macros"]:
            if macro["instance"] == name:
                return macro["row"]
        return None

    # Macros

    def check_macros(self):
        problems = []
        expected = {macro["instance"]: macro for macro in self.targets["macros"]}
        for name in sorted(set(self.macros) - set(expected)):
            problems.append(f"{name} is not a planned macro")
        for name, macro in expected.items():
            component = self.macros.get(name)
            if component is None:
                problems.append(f"{name} is missing")
                continue
            orient = ORIENT.get(component["orient"], component["orient"])
            if orient != macro["orient"]:
                problems.append(f"{name} is {orient}, planned {macro['orient']}")
            if component["status"] != "FIXED":
                problems.append(f"{name} is {component['status']}, not FIXED")
            box = self.boxes[name]
            middle = (self.core[1] + self.core[3]) / 2
            if macro["row"] == "north" and not self.is_stacked(name) and abs(box[3] - self.core[3]) > EPSILON:
                problems.append(f"{name} does not sit on the north edge of the core")
            if macro["row"] == "north" and box[1] < middle:
                problems.append(f"{name} reaches past the middle of the core")
            if macro["row"] == "south" and not self.is_stacked(name) and abs(box[1] - self.core[1]) > EPSILON:
                problems.append(f"{name} does not sit on the south edge of the core")
            if macro["row"] == "south" and box[3] > middle:
                problems.append(f"{name} reaches past the middle of the core")

        # A stack meets its row's edge with one end
        for row, edge in (("north", 3), ("south", 1)):
            stack = [name for name, macro in expected.items()
                     if macro["row"] == row and self.is_stacked(name) and name in self.macros]
            if stack and not any(abs(self.boxes[name][edge] - self.core[edge]) <= EPSILON for name in stack):
                problems.append(f"the key stack of the {row} row does not meet the core's {row} edge")
        self.report("macro orientation and rows", problems, f"{len(self.macros)} macros")

    def check_macro_gaps(self):
        """Channels between neighbours, pin channels under upright pairs, the corridor and the free zone."""
        problems = []
        halo = self.targets["macro_halo"]
        channel, pin_channel = self.targets["channel_width"], self.targets["pin_channel_width"]
        corridor_width, zone = self.targets["corridor_width"], self.targets["eco_zone_width"]
        north = self.columns([name for name in self.macros if self.row_of(name) == "north"])
        corridors = []
        for (left, left_name), (right, right_name) in zip(north, north[1:]):
            gap = right[0] - left[2]
            if gap >= corridor_width - EPSILON:
                corridors.append((left[2], right[0]))
            elif abs(gap - channel) > 0.5:
                problems.append(f"gap of {gap:.2f} um between {left_name} and {right_name}, planned {channel}")
        if len(corridors) != 1:
            problems.append(f"{len(corridors)} corridors of {corridor_width} um in the north row, planned one")
            self.corridor = None
        else:
            self.corridor = corridors[0]
            low, high = self.targets.get("corridor_span", [0.25, 0.5])
            width = self.core[2] - self.core[0]
            centre = sum(self.corridor) / 2
            if not self.core[0] + low * width < centre < self.core[0] + high * width:
                problems.append(f"corridor centre at {centre:.1f} um lies outside {low:.0%} to {high:.0%} "
                                "of the core's width")
        for box, name in north:
            if box[2] + halo > self.core[2] - zone + EPSILON:
                problems.append(f"{name} ends at {box[2]:.1f} um, inside the free zone or its halo")
        for name, component in self.macros.items():
            if self.is_stacked(name) and ORIENT.get(component["orient"]) == "R0":
                box = self.boxes[name]
                below = [other for other in self.macros if other != name and
                         abs(box[1] - self.boxes[other][3] - pin_channel) < 0.5 and
                         ORIENT.get(self.macros[other]["orient"]) == "MX" and
                         self.boxes[other][0] < box[2] and box[0] < self.boxes[other][2]]
                if not below:
                    problems.append(f"{name} faces south with no macro facing it across a {pin_channel} um pin channel")
        for first in self.macros:
            for second in self.macros:
                if first < second and overlap(self.boxes[first], self.boxes[second]):
                    problems.append(f"{first} overlaps {second}")
        figures = f"corridor {self.corridor[0]:.1f} to {self.corridor[1]:.1f} um" if self.corridor else ""
        self.report("macro channels, corridor and free zone", problems, figures)

    def is_stacked(self, name):
        for macro in self.targets["macros"]:
            if macro["instance"] == name:
                return macro.get("stack", macro["row"] == "south")
        return False

    def columns(self, names):
        """Macros of a row as columns west to east: a stack is one column, its box the stack's outline."""
        columns = []
        for name in sorted(names, key=lambda name: self.boxes[name][0]):
            box = self.boxes[name]
            if columns and box[0] < columns[-1][0][2] - EPSILON:
                outline, label = columns[-1]
                columns[-1] = ((min(outline[0], box[0]), min(outline[1], box[1]), max(outline[2], box[2]),
                                max(outline[3], box[3])), f"{label}+{name}")
            else:
                columns.append((box, name))
        return columns

    # Keep-outs

    def channel_kind(self, box):
        """'repeater' or 'pin' when the box lies in the gap between two facing macros, else None."""
        channel, pin_channel = self.targets["channel_width"], self.targets["pin_channel_width"]
        names = list(self.macros)
        for index, first in enumerate(names):
            for second in names[index + 1:]:
                one, two = self.boxes[first], self.boxes[second]
                for low, high in ((one, two), (two, one)):
                    gap_x = high[0] - low[2]
                    if 0 < gap_x <= pin_channel + 1.0:
                        gap = (low[2], max(low[1], high[1]), high[0], min(low[3], high[3]))
                        if inside(box, gap):
                            return "repeater" if gap_x <= channel + 1.0 else "pin"
                    gap_y = high[1] - low[3]
                    if 0 < gap_y <= pin_channel + 1.0:
                        gap = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
                        if inside(box, gap):
                            return "repeater" if gap_y <= channel + 1.0 else "pin"
        return None

    def check_keepouts(self):
        in_halo = []
        in_channel = []
        halo = self.targets["macro_halo"]
        grown = {name: (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                 for name, box in self.boxes.items() if name in self.macros}
        repeaters = ties = 0
        for name, component in self.cells.items():
            if component["x"] is None:
                in_halo.append(f"{name} is not placed")
                continue
            box = self.boxes[name]
            near = [macro for macro, zone in grown.items() if overlap(box, zone)]
            if not near:
                continue
            if any(overlap(box, self.boxes[macro]) for macro in near):
                in_halo.append(f"{name} overlaps {near[0]}")
                continue
            kind = self.channel_kind(box)
            if component["master"].startswith(PHYSICAL):
                continue
            if kind is None:
                in_halo.append(f"{name} ({component['master']}) lies in the halo of {near[0]}")
            elif kind == "repeater":
                if REPEATER.match(component["master"]):
                    repeaters += 1
                elif TIE.match(component["master"]):
                    ties += 1
                else:
                    in_channel.append(f"{name} ({component['master']}) lies in a repeater channel")
        if self.corridor:
            for name in self.macros:
                box = self.boxes[name]
                if box[0] < self.corridor[1] and self.corridor[0] < box[2] and box[3] > (self.core[1] + self.core[3]) / 2:
                    in_halo.append(f"{name} reaches into the corridor")
        self.report("macro halos", in_halo, f"halo {halo} um")
        self.report("repeater channels", in_channel,
                    f"{repeaters} buffers and inverters, and {ties} tie cells of macro pins, in channels")

    # Groups

    def driver_register(self, net, seen=0):
        driver = self.drivers.get(net)
        if driver is None or driver[0] == "PIN" or seen > 8:
            return None
        instance, _ = driver
        component = self.layout["components"][instance]
        if self.has_pin(component, "CLK") and not self.has_pin(component, "GCLK"):
            return instance
        if REPEATER.match(component["master"]):
            return self.driver_register(self.net_of.get((instance, "A")), seen + 1)
        return None

    def check_groups(self):
        problems = []
        counts = []
        corners = {"southwest": (0, 1), "southeast": (2, 1), "northeast": (2, 3), "northwest": (0, 3),
                   "east": (2, None), "west": (0, None)}
        for region in self.targets["regions"]:
            name = region["name"]
            box = self.layout["regions"].get(name)
            if box is None:
                problems.append(f"region {name} is missing")
                continue
            x_side, y_side = corners[region["corner"]]
            if abs(box[x_side] - self.core[x_side]) > EPSILON or \
                    (y_side is not None and abs(box[y_side] - self.core[y_side]) > EPSILON):
                where = "corner" if y_side is not None else "edge"
                problems.append(f"region {name} is not on the {region['corner']} {where} of the core")
            if "members" in region:
                pattern = glob(region["members"])
                members = [instance for instance, component in self.cells.items()
                           if pattern.match(instance) and self.has_pin(component, "CLK")]
            else:
                ports = [glob(port + "*") for port in region["driving"]]
                members = []
                for port, pin in self.layout["pins"].items():
                    if pin["direction"] == "OUTPUT" and any(pattern.match(port) for pattern in ports):
                        register = self.driver_register(pin["net"])
                        if register is None:
                            problems.append(f"no register drives {port}")
                        else:
                            members.append(register)
            members = sorted(set(members))
            if not members:
                problems.append(f"region {name} has no members")
            outside = [member for member in members if not inside(self.boxes[member], box)]
            for member in outside:
                problems.append(f"{member} lies outside region {name}")
            counts.append(f"{name} {len(members) - len(outside)}/{len(members)}")
        self.report("groups", problems, ", ".join(counts))

    # Pins

    def check_pins(self):
        problems = []
        die = self.layout["die"]
        claimed = set()
        for group in self.targets["pins"]:
            patterns = [glob(port) for port in group["ports"]]
            ports = [port for port, pin in self.layout["pins"].items()
                     if pin["use"] == "SIGNAL" and any(pattern.match(port) for pattern in patterns)]
            if not ports:
                problems.append(f"no port matches {' '.join(group['ports'])}")
            for port in ports:
                claimed.add(port)
                points = self.layout["pins"][port]["points"]
                if not points:
                    problems.append(f"{port} is not placed")
                    continue
                x, y = points[0]
                edge = group["edge"]
                on_edge = {"left": abs(x - die[0]) < 5.0, "right": abs(x - die[2]) < 5.0,
                           "bottom": abs(y - die[1]) < 5.0, "top": abs(y - die[3]) < 5.0}[edge]
                along = y if edge in ("left", "right") else x
                if not on_edge:
                    problems.append(f"{port} at ({x:.2f}, {y:.2f}) is not on the {edge} edge")
                elif not group["begin"] - EPSILON <= along <= group["end"] + EPSILON:
                    problems.append(f"{port} at {along:.2f} um lies outside {group['begin']:.2f} to {group['end']:.2f} on the {edge} edge")
        for port, pin in self.layout["pins"].items():
            if pin["use"] == "SIGNAL" and port not in claimed:
                problems.append(f"{port} belongs to no pin group")
        self.report("pin sides", problems, f"{len(claimed)} signal pins")

    # Scan

    def through_buffers(self, net, depth=0, inverted=False):
        """Loads of a net and of the buffers and inverters behind it, with the fan-out of every net
        passed. A load behind an odd number of inverters is marked as inverted."""
        loads, fanouts = [], [(net, len(self.loads[net]))]
        for instance, pin in self.loads[net]:
            component = self.layout["components"].get(instance) if instance != "PIN" else None
            if component is not None and REPEATER.match(component["master"]) and depth < 32:
                output = "Y" if "_inv_" in component["master"] else "X"
                inner, inner_fanouts = self.through_buffers(self.net_of.get((instance, output)), depth + 1,
                                                            inverted != (output == "Y"))
                loads += inner
                fanouts += inner_fanouts
            else:
                loads.append((instance, pin, inverted))
        return loads, fanouts

    def clock_root(self, instance):
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            component = self.layout["components"][driver[0]]
            if self.has_pin(component, "GCLK"):
                net = self.net_of.get((driver[0], "CLK"))
            elif REPEATER.match(component["master"]):
                net = self.net_of.get((driver[0], "A"))
            else:
                return None
        return None

    def check_scan(self):
        problems = []
        scan = self.targets["scan"]
        flops = {}
        for name, component in self.cells.items():
            if not self.has_pin(component, "CLK") or self.has_pin(component, "GCLK"):
                continue
            if not self.has_pin(component, "SCD"):
                problems.append(f"{name} ({component['master']}) is no scan flop")
                continue
            flops[name] = component

        enable = self.layout["pins"].get(scan["enable"])
        if enable is None:
            problems.append(f"no port {scan['enable']}")
        else:
            loads, fanouts = self.through_buffers(enable["net"])
            enabled = {instance for instance, pin, inverted in loads if pin == "SCE" and not inverted}
            for name in sorted(set(flops) - enabled):
                problems.append(f"{name}/SCE is not on the {scan['enable']} buffer tree")
            for net, fanout in fanouts:
                if fanout > scan["max_fanout"]:
                    problems.append(f"{scan['enable']} tree net {net} drives {fanout} pins, over {scan['max_fanout']}")
            buffers = len(fanouts) - 1

        chained = {}
        lengths = []
        index = 0
        synchronizers = [glob(pattern) for pattern in scan["synchronizers"]]
        for clock, count in scan["chains"].items():
            for _ in range(count):
                port_in = f"{scan['inputs']}[{index}]"
                port_out = f"{scan['outputs']}[{index}]"
                chain = []
                if port_in not in self.layout["pins"] or port_out not in self.layout["pins"]:
                    problems.append(f"chain {index}: no port {port_in} or {port_out}")
                    index += 1
                    continue
                net = self.layout["pins"][port_in]["net"]
                ended = False
                while net is not None and len(chain) <= len(flops):
                    loads, _ = self.through_buffers(net)
                    nexts = [instance for instance, pin, _ in loads if pin == "SCD"]
                    if any(instance == "PIN" and pin == port_out for instance, pin, _ in loads):
                        ended = True
                        break
                    if len(nexts) != 1:
                        problems.append(f"chain {index} breaks after {chain[-1] if chain else port_in}: "
                                        f"{len(nexts)} scan inputs follow")
                        break
                    flop = nexts[0]
                    if flop in chained or flop in chain:
                        problems.append(f"chain {index} reaches {flop} twice")
                        break
                    chain.append(flop)
                    net = self.net_of.get((flop, "Q"))
                if ended:
                    roots = {self.clock_root(flop) for flop in chain}
                    if roots != {clock}:
                        problems.append(f"chain {index} is planned on {clock} but holds flops of {sorted(map(str, roots))}")
                    if chain and any(pattern.match(chain[-1]) for pattern in synchronizers):
                        problems.append(f"chain {index} ends on the synchronizer flop {chain[-1]}")
                    if not chain:
                        problems.append(f"chain {index} holds no flops")
                    lengths.append((clock, len(chain)))
                elif not any(problem.startswith(f"chain {index}") for problem in problems):
                    problems.append(f"chain {index} does not reach {port_out}")
                for flop in chain:
                    chained[flop] = index
                index += 1
        for name in sorted(set(flops) - set(chained)):
            problems.append(f"{name} is in no chain")
        for clock in scan["chains"]:
            sizes = [length for owner, length in lengths if owner == clock]
            if sizes and max(sizes) - min(sizes) > 1 + 0.02 * max(sizes):
                problems.append(f"{clock} chains are unbalanced: {min(sizes)} to {max(sizes)} flops")
        figures = f"{len(flops)} scan flops in {len(lengths)} chains ({', '.join(str(length) for _, length in lengths)})"
        if enable is not None:
            figures += f", {buffers} buffers on {scan['enable']}"
        self.report("scan", problems, figures)

    # Layers

    def check_layers(self):
        problems = []
        layers = self.targets["layers"]
        for layer in layers["signal"]:
            steps = {(direction, step) for direction, step, name in self.layout["tracks"] if name == layer}
            for direction, pitch in (("X", layers["track_pitch_x"]), ("Y", layers["track_pitch_y"])):
                if (direction, pitch) not in {(d, round(s, 3)) for d, s in steps}:
                    problems.append(f"{layer} has no {direction} tracks at a pitch of {pitch} um")
        for port, pin in self.layout["pins"].items():
            if pin["use"] == "SIGNAL":
                for layer in pin["layers"]:
                    if layer not in layers["signal"]:
                        problems.append(f"signal pin {port} is on {layer}")
            elif pin["use"] in ("POWER", "GROUND"):
                for layer in pin["layers"]:
                    if layer != layers["supply_pins"]:
                        problems.append(f"supply pin {port} has a shape on {layer}")
        supply = [port for port, pin in self.layout["pins"].items() if pin["use"] in ("POWER", "GROUND")]
        if not supply:
            problems.append("the block has no supply pins")
        for net, layer, box in self.layout["special"]:
            if layer in layers["unused"]:
                problems.append(f"supply net {net} uses {layer}")
                break
        south = [self.boxes[name] for name in self.macros if self.row_of(name) == "south"]
        share = 0.0
        if south:
            band = (self.core[0], self.core[1], self.core[2], max(box[3] for box in south))
            straps = [intersection(box, band) for net, layer, box in self.layout["special"]
                      if layer == layers["south_strap_layer"]]
            covered = sum(area(box) for box in straps)
            share = covered / area(band)
            if share > layers["south_strap_share_max"]:
                problems.append(f"{layers['south_strap_layer']} straps cover {share:.1%} of the south row, "
                                f"over {layers['south_strap_share_max']:.0%}")
            for name in self.macros:
                if self.row_of(name) != "south":
                    continue
                box = self.boxes[name]
                over = sum(area(intersection(strap, box)) for strap in straps) / area(box)
                if over > layers["south_strap_share_max"]:
                    problems.append(f"{layers['south_strap_layer']} straps cover {over:.1%} of {name}")
        self.report("layers", problems, f"{len(supply)} supply pins, south row strap share {share:.1%}")

    # Spare cells

    def sample_area(self, pitch=SAMPLE_PITCH):
        """Share of the core that each row sample of row_samples stands for."""
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        return width / max(1, round(width / pitch)) * height / max(1, round(height / pitch))

    def row_samples(self, pitch=SAMPLE_PITCH, margin=0.0):
        """Points on a grid of about the pitch that fall on a row, outside every macro with its halo and
        the given margin, and outside the register boxes, which hold their own groups' registers alone."""
        width, height = self.core[2] - self.core[0], self.core[3] - self.core[1]
        columns, lines = max(1, round(width / pitch)), max(1, round(height / pitch))
        xs = [self.core[0] + (index + 0.5) * width / columns for index in range(columns)]
        ys = [self.core[1] + (index + 0.5) * height / lines for index in range(lines)]
        halo = self.targets["macro_halo"] + margin
        keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
                    for name, box in self.boxes.items() if name in self.macros]
        keepouts += list(self.layout["regions"].values())
        samples = []
        for y in ys:
            spans = [(row[0], row[2]) for row in self.rows if row[1] <= y < row[3]]
            for x in xs:
                if any(low <= x < high for low, high in spans) and \
                        not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in keepouts):
                    samples.append((x, y))
        return samples

    def unplanned_spare(self, name, plan):
        rest = name[len(plan["prefix"]):]
        owners = [cluster["name"] for cluster in plan["clusters"] if rest.startswith(cluster["name"] + "_")]
        if not owners:
            return f"{name} belongs to no planned cluster"
        cluster = max(owners, key=len)
        match = re.fullmatch(r"(.+)_(\d+)", rest[len(cluster) + 1:])
        if match is None or match.group(1) not in plan["kinds"]:
            return f"{name} is of no planned kind"
        count = plan["kinds"][match.group(1)]["count"]
        if int(match.group(2)) < count:
            return f"{name} is not a planned name"
        return f"{name} is beyond the {count} {match.group(1)} cells planned for {cluster}"

    def check_spares(self, plan):
        if not isinstance(self.targets.get("spares", {}).get("boxes"), list):
            raise InputError("the targets list no spare boxes")
        problems = []
        prefix, kinds, radius = plan["prefix"], plan["kinds"], plan["radius_um"]
        components = self.layout["components"]
        per_cluster = sum(entry["count"] for entry in kinds.values())

        # Count and place the cells of every cluster
        planned = set()
        complete = []
        kind_clusters = defaultdict(list)
        present = defaultdict(int)
        for cluster in plan["clusters"]:
            faults = []
            missing = 0
            for kind, entry in kinds.items():
                good = 0
                for index in range(entry["count"]):
                    name = f"{prefix}{cluster['name']}_{kind}_{index}"
                    planned.add(name)
                    component = components.get(name)
                    if component is None:
                        missing += 1
                        faults.append(f"{name} is missing")
                        continue
                    present[kind] += 1
                    if component["master"] != entry["master"]:
                        faults.append(f"{name} is {component['master']}, planned {entry['master']}")
                    elif component["status"] not in ("PLACED", "FIXED"):
                        faults.append(f"{name} is {component['status'] or 'UNPLACED'}, not placed")
                    else:
                        box = self.boxes[name]
                        distance = math.hypot((box[0] + box[2]) / 2 - cluster["x"], (box[1] + box[3]) / 2 - cluster["y"])
                        clock_fault = self.spare_clock_fault(name, cluster.get("clock"))
                        if distance > radius + EPSILON:
                            faults.append(f"{name} is {distance:.1f} um from its cluster point, over {radius} um")
                        elif clock_fault:
                            faults.append(clock_fault)
                        else:
                            good += 1
                if good == entry["count"]:
                    kind_clusters[kind].append(cluster)
            if missing == per_cluster:
                problems.append(f"{cluster['name']} at ({cluster['x']:.1f}, {cluster['y']:.1f}): "
                                f"all {per_cluster} cells are missing")
            else:
                problems += faults
            if not faults:
                complete.append(cluster)

        # Reject cells outside the plan
        spares = [name for name in components if name.startswith(prefix)]
        for name in sorted(set(spares) - planned):
            problems.append(self.unplanned_spare(name, plan))

        # Measure the gap from every row sample to the nearest complete cluster
        samples = self.row_samples(margin=plan.get("macro_margin_um", 0.0))
        largest, where, nearest = 0.0, None, None
        far = 0
        for x, y in samples:
            squared, name = min((((x - cluster["x"]) ** 2 + (y - cluster["y"]) ** 2, cluster["name"])
                                 for cluster in complete), default=(math.inf, None))
            gap = math.sqrt(squared)
            if gap > plan["max_gap_um"]:
                far += 1
            if gap > largest:
                largest, where, nearest = gap, (x, y), name
        # List the spread first, so that a long list of cells never hides it
        if not samples:
            problems.insert(0, "no row sample lies outside the macros and their halos")
        elif not complete:
            problems.insert(0, f"no cluster is complete, so none of the {len(samples)} row samples is covered")
        elif far:
            problems.insert(0, f"{far} of {len(samples)} row samples lie over {plan['max_gap_um']} um from a complete "
                               f"cluster, the farthest {largest:.1f} um at ({where[0]:.1f}, {where[1]:.1f})")

        # Report the field
        sizes = [self.masters[components[name]["master"]]["size"] for name in spares]
        cell_area = sum(width * height for width, height in sizes)
        gap_text = (f"largest gap {largest:.1f} um at ({where[0]:.1f}, {where[1]:.1f}) from {nearest}"
                    if where and nearest else "no gap measured")
        self.report("spares", problems,
                    f"{len(complete)} of {len(plan['clusters'])} clusters complete, {len(spares)} cells in "
                    f"{cell_area:.1f} um2, {gap_text}, limit {plan['max_gap_um']} um over {len(samples)} row samples")

        # Count the clusters of each kind in the boxes by their points
        regions = [box["region"] for box in plan["boxes"]]
        for kind, entry in kinds.items():
            inside_count = sum(1 for cluster in kind_clusters[kind] if any(contains(region, cluster) for region in regions))
            print(f"    {kind} ({entry['master']}): {present[kind]} cells, {len(kind_clusters[kind])} of "
                  f"{len(plan['clusters'])} clusters, {inside_count} in the boxes, "
                  f"{len(kind_clusters[kind]) - inside_count} outside")
        self.check_spare_boxes(plan, complete, samples)

    def spare_clock_fault(self, name, clock):
        """Why a spare flop's clock pin is not on its cluster's clock port through buffers alone, or None."""
        component = self.layout["components"][name]
        if not self.has_pin(component, "CLK"):
            return None
        net = self.net_of.get((name, "CLK"))
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return f"{name}/CLK reaches no clock port"
            if driver[0] == "PIN":
                return None if driver[1] == clock else f"{name}/CLK is on {driver[1]}, planned {clock}"
            master = self.layout["components"][driver[0]]["master"]
            if self.has_pin(self.layout["components"][driver[0]], "GCLK"):
                return f"{name}/CLK is behind the clock gate {driver[0]}"
            if not REPEATER.match(master):
                return f"{name}/CLK is driven by {driver[0]} ({master}), not by a clock buffer"
            net = self.net_of.get((driver[0], "A"))
        return f"{name}/CLK passes over 64 buffers"

    def check_spare_boxes(self, plan, complete, samples):
        """Each unit's box at the half pitch, and how near each unit's registers lie to a cluster."""
        problems = []
        wanted = {box["name"]: box for box in self.targets["spares"]["boxes"]}
        planned = {box["name"]: box for box in plan["boxes"]}
        for name, box in wanted.items():
            if name not in planned:
                problems.append(f"box {name} ({box['members']}) is missing from the plan")
            elif planned[name]["members"] != box["members"]:
                problems.append(f"box {name} holds {planned[name]['members']}, planned {box['members']}")
        for name in sorted(set(planned) - set(wanted)):
            problems.append(f"box {name} is in the plan but not in the targets")

        # Density from the row samples, each standing for an equal share of the core
        sample_area = self.sample_area()
        regions = [box["region"] for box in plan["boxes"]]
        rest_clusters = [cluster for cluster in complete if not any(contains(region, cluster) for region in regions)]
        rest_samples = [point for point in samples if not any(contains(region, point) for region in regions)]
        rest_area = len(rest_samples) * sample_area / 1e6
        rest_density = len(rest_clusters) / rest_area if rest_area else 0.0
        lines = []
        for box in plan["boxes"]:
            region = box["region"]
            clusters = [cluster for cluster in complete if contains(region, cluster)]
            own = sum(1 for cluster in plan["clusters"] if cluster.get("box") == box["name"])
            free = sum(1 for point in samples if contains(region, point)) * sample_area / 1e6
            box_density = len(clusters) / free if free else 0.0
            ratio = box_density / rest_density if rest_density else math.inf
            if not clusters:
                problems.append(f"box {box['name']} holds no complete cluster")
            elif not free:
                problems.append(f"box {box['name']} holds no row sample outside the keep-outs")
            elif ratio < BOX_DENSITY_MIN:
                problems.append(f"box {box['name']} holds {box_density:.1f} clusters per mm2, "
                                f"{ratio:.1f} times the rest's {rest_density:.1f}, under {BOX_DENSITY_MIN:.0f} times")
            lines.append(f"    box {box['name']} ({region[0]:.0f}, {region[1]:.0f}) to ({region[2]:.0f}, {region[3]:.0f}): "
                         f"{len(clusters)} complete {'cluster' if len(clusters) == 1 else 'clusters'} "
                         f"({own} planned for the box) in {free:.3f} mm2 of free rows, {box_density:.1f} per mm2")

        # Each unit's registers against its box and the nearest complete cluster
        for name, box in wanted.items():
            pattern = glob(box["members"])
            registers = [instance for instance, component in self.cells.items()
                         if pattern.match(instance) and self.has_pin(component, "CLK")
                         and not self.has_pin(component, "GCLK") and instance in self.boxes]
            if not registers:
                problems.append(f"no placed register matches {box['members']} of box {name}")
                continue
            region = planned[name]["region"] if name in planned else None
            inside_count = 0
            farthest, far_name = 0.0, None
            for instance in registers:
                cell = self.boxes[instance]
                point = {"x": (cell[0] + cell[2]) / 2, "y": (cell[1] + cell[3]) / 2}
                if region and contains(region, point):
                    inside_count += 1
                gap = min((math.hypot(point["x"] - cluster["x"], point["y"] - cluster["y"]) for cluster in complete),
                          default=math.inf)
                if gap > farthest:
                    farthest, far_name = gap, instance
            share_min = self.targets["spares"].get("box_share_min")
            if share_min is not None and inside_count < share_min * len(registers):
                problems.append(f"box {name} holds {inside_count} of its unit's {len(registers)} registers "
                                f"({inside_count / len(registers):.0%}), under {share_min:.0%}")
            lines.append(f"    unit {name} ({box['members']}): {inside_count} of {len(registers)} registers in its box "
                         f"({inside_count / len(registers):.0%}), the farthest {farthest:.1f} um from a complete "
                         f"cluster ({far_name})")
        self.report("spare boxes", problems,
                    f"{len(planned)} boxes, the rest {len(rest_clusters)} complete clusters in {rest_area:.3f} mm2 "
                    f"of free rows, {rest_density:.1f} per mm2")
        for line in lines:
            print(line)


# Fault copy

def drop_cluster(placed, plan, cluster, out):
    """Write a copy of the placed DEF without the named spare cluster's cells or their net connections."""
    if cluster not in {entry["name"] for entry in plan["clusters"]}:
        raise InputError(f"no cluster {cluster} in the spare plan")
    names = {f"{plan['prefix']}{cluster}_{kind}_{index}"
             for kind, entry in plan["kinds"].items() for index in range(entry["count"])}
    if not os.path.isfile(placed):
        raise InputError(f"missing DEF {placed}")
    with open(placed) as handle:
        text = handle.read()

    # Remove the cells and correct the section's count
    section = re.search(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)(.*?)(^\s*END\s+COMPONENTS\b)", text, re.S | re.M)
    if section is None:
        raise InputError(f"{placed}: no COMPONENTS section")
    kept, removed = [], 0
    for statement in re.findall(r"[^;]*;|[^;]+$", section.group(4)):
        tokens = statement.split()
        if len(tokens) > 1 and tokens[0] == "-" and unescape(tokens[1]) in names:
            removed += 1
        else:
            kept.append(statement)
    if removed == 0:
        raise InputError(f"{placed} holds no cell of cluster {cluster}")
    text = (text[:section.start()] + section.group(1) + str(int(section.group(2)) - removed) + section.group(3) +
            "".join(kept) + section.group(5) + text[section.end():])

    # Remove their pins from the nets
    def unhook(match):
        return "" if unescape(match.group(1)) in names else match.group(0)

    for name in ("NETS", "SPECIALNETS"):
        found = re.search(rf"^\s*{name}\b[^;]*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
        if found:
            cleaned = re.sub(r"\(\s*(\S+)\s+\S+\s*\)", unhook, found.group(1))
            text = text[:found.start(1)] + cleaned + text[found.end(1):]
    with open(out, "w") as handle:
        handle.write(text)
    print(f"check_floorplan: wrote {out}, {placed} less the {removed} cells of spare cluster {cluster}")


def plant_outline(placed, width, height, out):
    """Write a copy of a DEF whose rows and die make a core of the given size from the same corner."""
    if not os.path.isfile(placed):
        raise InputError(f"missing DEF {placed}")
    with open(placed) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    rows = list(re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;\n",
                            text, re.M))
    if not units or not rows:
        raise InputError(f"{placed}: no UNITS or rows")
    scale = int(units.group(1))
    site = rows[0].group(1)
    x0 = min(int(row.group(2)) for row in rows)
    y0 = min(int(row.group(3)) for row in rows)
    step = int(rows[0].group(6))
    heights = sorted({int(row.group(3)) for row in rows})
    pitch = heights[1] - heights[0]
    orients = {int(row.group(3)): row.group(4) for row in rows}
    sites = int(round(width * scale / step))
    count = int(round(height * scale / pitch))
    new_rows = "".join(f"ROW ROW_{index} {site} {x0} {y0 + index * pitch} "
                       f"{orients.get(y0 + index * pitch, 'N' if index % 2 == 0 else 'FS')} "
                       f"DO {sites} BY 1 STEP {step} 0 ;\n" for index in range(count))
    first, last = rows[0].start(), rows[-1].end()
    text = text[:first] + new_rows + re.sub(r"^ROW\s[^;]*;\n", "", text[first:last], flags=re.M) + text[last:]
    right, top = 2 * x0 + sites * step, 2 * y0 + count * pitch
    text = re.sub(r"DIEAREA\s+\([^)]*\)\s+\([^)]*\)", f"DIEAREA ( 0 0 ) ( {right} {top} )", text, count=1)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"check_floorplan: wrote {out}, {placed} with a core of {sites * step / scale:.2f} x {count * pitch / scale:.2f} um "
          f"and a die of {right / scale:.2f} x {top / scale:.2f} um")


def main():
    parser = argparse.ArgumentParser(
        description=__doc__,
        epilog="The targets are those that the floorplan stage records from the flow's settings, and the spare "
               "plan is the one that the scan stitch stage writes. "
               "Exit 0 when every check passes, 1 when one fails, 2 when an input can't be read.")
    parser.add_argument("--targets")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    parser.add_argument("--spares", help="spare plan (JSON); adds the spare check")
    parser.add_argument("--drop-cluster", metavar="NAME",
                        help="only write a copy of the placed DEF without this spare cluster, for a fault test")
    parser.add_argument("--plant-outline", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="only write a copy of the DEF with a core of this size in um and the die that the core's "
                             "corner margins give on every side, for a fault test")
    parser.add_argument("--write", metavar="DEF", help="the copy that --drop-cluster or --plant-outline writes")
    args = parser.parse_args()
    if args.drop_cluster and not (args.spares and args.write):
        parser.error("--drop-cluster needs --spares and --write")
    if args.plant_outline and not args.write:
        parser.error("--plant-outline needs --write")
    if not (args.drop_cluster or args.plant_outline) and not (args.targets and args.floorplan):
        parser.error("the check needs --targets and --floorplan")
    try:
        if args.plant_outline:
            plant_outline(args.placed, *args.plant_outline, args.write)
            return
        plan = read_spares(args.spares) if args.spares else None
        if args.drop_cluster:
            drop_cluster(args.placed, plan, args.drop_cluster, args.write)
            return
        with open(args.targets) as handle:
            targets = json.load(handle)
        masters = read_lef([os.path.expandvars(path) for path in targets["lefs"]])
        print(f"check_floorplan: {args.placed} against {args.targets}" + (f" and {args.spares}" if plan else ""))
        check = Check(targets, read_def(args.floorplan), read_def(args.placed), masters)
        check.check_outline()
        check.check_utilization()
        check.check_macros()
        check.check_macro_gaps()
        check.check_keepouts()
        check.check_groups()
        check.check_pins()
        check.check_scan()
        check.check_layers()
        if plan is not None:
            check.check_spares(plan)
    except (InputError, OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"ERROR check_floorplan could not run: {type(error).__name__}: {error}")
        sys.exit(2)
    if check.failures:
        print(f"check_floorplan: {len(check.failures)} of {check.count} checks failed: {', '.join(check.failures)}")
        sys.exit(1)
    print(f"check_floorplan: all {check.count} checks passed")

if __name__ == "__main__":
    main()
