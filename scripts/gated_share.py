#!/usr/bin/env python3
"""Gated share of the registers"""

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

STATEMENT = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class InputError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    if "module" not in text:
        raise InputError(f"{path}: no module")
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
        cells[clean(name)] = (master, pins)
    if not cells:
        raise InputError(f"{path}: no cell of the kit found")
    return cells


def bank_name(register):
    # Strip the bit index and the register suffix of synthesis
    name = register.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def is_register(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df"))


def trace(cells, roots):
    """Follow each clock through buffers, inverters and gates to its sinks."""
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("A", "CLK", "A_CLK", "B_CLK"):
                loads[net].append((name, pin))
    sinks = {}
    gates = {}
    front = [(net, clock, None) for clock, net in roots.items()]
    seen = set()
    while front:
        net, clock, gate = front.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            master, pins = cells[name]
            if master.startswith("sg13g2_slgcp") and pin == "CLK":
                gates[name] = {"clock": clock, "enable": pins.get("GATE"), "above": gate}
                front.append((pins["GCLK"], clock, name))
            elif master.startswith(("sg13g2_buf", "sg13g2_inv")) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                if output:
                    front.append((output, clock, gate))
            elif is_register(master) and pin == "CLK":
                sinks[name] = (clock, gate)
            elif master.startswith("RM_IHPSG13") and pin in ("A_CLK", "B_CLK"):
                sinks[f"{name}/{pin}"] = (clock, gate)
    return sinks, gates


def plant_spare(args, cells):
    """Move the clock pin of the first free register of a free prefix onto a gate's output."""
    gate = next((name for name, (master, _) in sorted(cells.items()) if master.startswith("sg13g2_slgcp")), None)
    spare = next((name for name, (master, _) in sorted(cells.items())
                  if is_register(master) and any(name.startswith(prefix) for prefix in args.free_prefix)), None)
    if gate is None or spare is None:
        print("gated share: no gate or no register of the free prefixes to plant a fault with")
        return 2
    with open(args.netlist) as handle:
        text = handle.read()
    start = re.search(r"\s" + re.escape(spare) + r"\s*\(", text).start()
    end = text.index(");", start)
    statement = text[start:end]
    clock = cells[spare][1]["CLK"]
    moved = re.sub(r"\.CLK\(\s*" + re.escape(clock) + r"\s*\)", f".CLK({cells[gate][1]['GCLK']})", statement, count=1)
    if moved == statement:
        print(f"gated share: could not move the clock pin of {spare}")
        return 2
    with open(args.plant_spare, "w") as handle:
        handle.write(text[:start] + moved + text[end:])
    print(f"planted: {spare} clocked by {gate}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="final netlist (flat Verilog)")
    parser.add_argument("--out", help="report file; the table is also printed")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--min-share", type=float, required=True,
                        help="least share of the registers behind a gate")
    parser.add_argument("--min-sinks", type=int, required=True,
                        help="least registers behind a gate (the smallest bank that earns one)")
    parser.add_argument("--free-prefix", action="append", default=[],
                        help="registers of this prefix must not sit behind a gate (repeatable)")
    parser.add_argument("--plant-spare", metavar="OUT",
                        help="write a copy of the netlist with one free register moved behind a gate, and stop")
    args = parser.parse_args()

    try:
        cells = read_netlist(args.netlist)
    except (OSError, InputError) as error:
        print(f"gated share: {error}")
        return 2

    if args.plant_spare:
        return plant_spare(args, cells)

    roots = {"clk": "clk", "aclk": "aclk"}
    sinks, gates = trace(cells, roots)
    registers = [name for name, (master, _) in cells.items() if is_register(master)]
    unclocked = [name for name in registers if name not in sinks]

    behind = defaultdict(list)
    for name, (clock, gate) in sinks.items():
        if gate and "/" not in name:
            behind[gate].append(name)
    gated = sum(len(names) for names in behind.values())
    share = gated / len(registers) if registers else 0.0

    lines = ["# Clock gates and their registers, traced from clk and aclk in the final netlist", ""]
    lines.append(f"{'gate':58} {'clock':5} {'regs':>5}  banks")
    for gate in sorted(gates):
        names = behind.get(gate, [])
        banks = Counter(bank_name(name) for name in names)
        listed = ", ".join(f"{bank} ({count})" for bank, count in sorted(banks.items()))
        lines.append(f"{gate:58} {gates[gate]['clock']:5} {len(names):5}  {listed}")
    lines.append("")
    free = Counter()
    for name in registers:
        if name in sinks and sinks[name][1] is None:
            if "." in name:
                free[name.split(".")[0]] += 1
            else:
                free[next((prefix.rstrip("_") for prefix in args.free_prefix if name.startswith(prefix)), "top")] += 1
    lines.append("Registers on free-running clocks, by unit: "
                 + ", ".join(f"{unit} {count}" for unit, count in sorted(free.items())))
    lines.append(f"Registers: {len(registers)}, behind a gate: {gated} ({100 * share:.1f}%), "
                 f"gates: {len(gates)}")

    failures = []
    if not registers:
        failures.append("no register found")
    if unclocked:
        failures.append(f"{len(unclocked)} registers reached by neither clk nor aclk, such as {unclocked[0]}")
    if share < args.min_share:
        failures.append(f"gated share {100 * share:.1f}% is below {100 * args.min_share:.1f}%")
    for gate in sorted(gates):
        count = len(behind.get(gate, []))
        if count < args.min_sinks:
            failures.append(f"{gate} holds {count} registers, fewer than {args.min_sinks}")
    for prefix in args.free_prefix:
        held = [name for name in registers if name.startswith(prefix) and name in sinks and sinks[name][1]]
        if held:
            failures.append(f"{len(held)} registers of {prefix}* sit behind a gate, such as {held[0]}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("gated share: " + ("FAIL" if failures else "PASS"))

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"registers": len(registers), "gated": gated, "share": share, "gates": len(gates),
                       "sinks": {gate: len(behind.get(gate, [])) for gate in gates},
                       "failures": failures}, handle, indent=1)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
