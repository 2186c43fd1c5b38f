#!/usr/bin/env python3
"""Hand-off constraints with resolved port budgets"""

import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Commands copied as they stand, with times in ns and no capacitance
KEPT = {
    "current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_case_analysis", "set_driving_cell",
    "set_timing_derate", "set_max_fanout",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "list", "current_design"}
CAPACITANCE_TO_PF = {"fF": 1e-3, "pF": 1.0}

DELAY = re.compile(r"(set_input_delay|set_output_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (-max|-min) "
                   r"-add_delay -reference_pin \[get_pins \{([^{}]+)\}\] (\[get_ports \{[^{}]+\}\])")
LOAD = re.compile(r"set_load -pin_load (-?[0-9.]+) (\[get_ports \{[^{}]+\}\])")


class Unresolved(Exception):
    pass


def commands(path):
    """Logical commands of an SDC file, each with its first line number and its lines."""
    pending = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not pending:
            first = number
        pending.append(line)
        if line.endswith("\\"):
            continue
        yield first, " ".join(part.rstrip("\\").strip() for part in pending), pending
        pending = []
    if pending:
        raise Unresolved(f"{path}: file ends inside a continued line")


def arrivals(path):
    """Clock arrival of each reference register, ns, keyed by clock and pin."""
    found = {}
    complete = False
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "end":
            complete = True
        if fields[0] != "reference":
            continue
        if len(fields) != 4:
            raise Unresolved(f"{path}: unparsed reference line: {line}")
        key = (fields[1], fields[2])
        value = float(fields[3])
        if found.get(key, value) != value:
            raise Unresolved(f"{path}: two arrivals for {fields[2]} on {fields[1]}")
        found[key] = value
    if not complete:
        raise Unresolved(f"{path}: no end line, the timing run did not finish")
    return found


def capacitance_scale(path):
    """Factor from the capacitance unit of the sign-off's written SDC to pF."""
    match = re.search(r"^\s*set_cmd_units (.*)$", path.read_text(), re.MULTILINE)
    if not match:
        raise Unresolved(f"{path}: no set_cmd_units line, so the units of effective.sdc are unknown")
    words = match.group(1).split()
    units = dict(zip(words[::2], words[1::2]))
    if units.get("-time") != "ns" or units.get("-capacitance") not in CAPACITANCE_TO_PF:
        raise Unresolved(f"{path}: units {match.group(1)} are not handled")
    return CAPACITANCE_TO_PF[units["-capacitance"]]


def check_plain(text, where):
    """Refuse variables and embedded commands other than object queries."""
    bare = re.sub(r"\{[^{}]*\}", "{}", text)
    if "$" in bare:
        raise Unresolved(f"{where}: variable in line: {text}")
    for word in re.findall(r"\[\s*([^\s\[\]]+)", bare):
        if word not in QUERIES:
            raise Unresolved(f"{where}: command {word} inside line: {text}")


def resolve(design, folder, mode, corner):
    timing = folder / "timing" / mode / corner
    source = timing / "effective.sdc"
    for path in (source, timing / "sta.tsv", timing / "sta.tcl"):
        if not path.is_file():
            raise Unresolved(f"missing {path}")
    print(f"reading {source}", flush=True)
    arrival = arrivals(timing / "sta.tsv")
    scale = capacitance_scale(timing / "sta.tcl")

    body = []
    used = {}
    seen_design = False
    for number, text, lines in commands(source):
        where = f"{source}:{number}"
        if not text.strip() or text.startswith("#"):
            continue
        check_plain(text, where)
        word = text.split()[0]

        # Resolve budgets against a reference register
        if "-reference_pin" in text:
            match = DELAY.fullmatch(text)
            if not match:
                raise Unresolved(f"{where}: reference pin in a form not handled: {text}")
            command, value, clock, side, pin, ports = match.groups()
            if (clock, pin) not in arrival:
                raise Unresolved(f"{where}: no arrival of {clock} at {pin} in {timing / 'sta.tsv'}")
            time = arrival[(clock, pin)]
            used[(clock, pin)] = time
            budget = float(value) + time if command == "set_input_delay" else float(value) - time
            body.append(f"{command} {budget:.6f} -clock [get_clocks {{{clock}}}] {side} -add_delay {ports}")
            continue

        # Convert loads to pF
        if word == "set_load":
            match = LOAD.fullmatch(text)
            if not match:
                raise Unresolved(f"{where}: load in a form not handled: {text}")
            body.append(f"set_load -pin_load {float(match.group(1)) * scale:.9g} {match.group(2)}")
            continue

        # Copy the rest, or refuse it
        if word in ("set_input_delay", "set_output_delay") or word in KEPT:
            if word == "current_design":
                if text.split()[1:] != [design]:
                    raise Unresolved(f"{where}: design is {text.split()[1:]}, not {design}")
                seen_design = True
            body.extend(lines)
            continue
        raise Unresolved(f"{where}: command {word} not handled: {text}")

    if not seen_design:
        raise Unresolved(f"{source}: no current_design line")
    if not used:
        raise Unresolved(f"{source}: no budget with a reference pin, which the sign-off's constraints always have")

    title = [
        f"# {design} hand-off constraints, {mode} mode, {corner}",
        f"# Generated by scripts/handoff_sdc.py from the sign-off run folder {folder}",
        f"# (timing/{mode}/{corner}/effective.sdc and the arrivals in sta.tsv). Do not edit.",
        "",
        "# Port budgets count from the clock ports. The clock arrival at each reference",
        "# register, in ns, is added to the input budgets and taken off the output budgets.",
    ]
    title += [f"#   {clock:5s} {time:.6f}  {pin}" for (clock, pin), time in sorted(used.items())]
    title += ["", "set_units -time ns -capacitance pF", ""]
    return "\n".join(title + body) + "\n", len([line for line in body if line.startswith(("set_input", "set_output"))])


def main():
    parser = argparse.ArgumentParser(
        description="Write one self-contained SDC file for each mode and corner of a revision, from the "
                    "constraints that its sign-off run timed, with every budget's reference pin replaced "
                    "by that pin's clock arrival. Exit 1 when a file is missing or a line cannot be resolved.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--signoff", required=True, type=Path, help="the revision's sign-off run folder")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    # Resolve every file before writing any
    written = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                written[f"{args.design}_{mode}_{corner}.sdc"] = resolve(args.design, args.signoff, mode, corner)
    except (Unresolved, OSError, ValueError) as error:
        sys.exit(f"FAIL hand-off constraints: {error}")

    args.out.mkdir(parents=True, exist_ok=True)
    for name, (text, budgets) in written.items():
        (args.out / name).write_text(text)
        print(f"wrote {args.out / name}, {budgets} port budgets")


if __name__ == "__main__":
    main()
