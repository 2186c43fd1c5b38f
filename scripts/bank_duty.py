#!/usr/bin/env python3
# Load duty of the register banks from a simulation trace

import argparse
import json
import math
import os
import re
import subprocess
import sys
from collections import defaultdict

COLUMNS = ["bank", "unit", "clock", "slices", "enable"]
CLOCKS = ("clk", "aclk")


class InputError(Exception):
    pass


def read_banks(path):
    rows = []
    commit = None
    header = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                found = re.search(r"\bat commit ([0-9a-f]{7,40})\b", line)
                if found:
                    commit = found.group(1)
                continue
            fields = line.split("\t")
            if header is None:
                if fields != COLUMNS:
                    raise InputError(f"{path}:{number}: header is {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
            bank, unit, clock, slices, enable = fields
            if clock not in CLOCKS:
                raise InputError(f"{path}:{number}: clock {clock!r} is neither clk nor aclk")
            if not slices.isdigit() or int(slices) < 1:
                raise InputError(f"{path}:{number}: slices {slices!r} is not a positive count")
            if (int(slices) > 1) != ("{i}" in enable):
                raise InputError(f"{path}:{number}: an enable has {{i}} exactly when the bank has slices")
            pattern = re.compile(re.escape(bank).replace(r"\*", r"([^.\]]+)") + "$")
            rows.append({"bank": bank, "pattern": pattern, "unit": unit, "clock": clock,
                         "slices": int(slices), "enable": enable, "line": number})
    if header is None or not rows:
        raise InputError(f"{path}: no banks")
    if commit is None:
        raise InputError(f"{path}: no line names the commit the table was read at")
    return rows, commit


UNITS_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def read_header(file, path):
    scopes = []
    variables = {}
    timescale = None
    for line in file:
        tokens = line.split()
        if not tokens:
            continue
        if tokens[0] == "$timescale":
            found = re.match(r"(\d+)\s*([munpf]?s)$", " ".join(tokens[1:-1]))
            if tokens[-1] != "$end" or not found:
                raise InputError(f"{path}: unparsed timescale {line.strip()!r}")
            timescale = int(found.group(1)) * UNITS_NS[found.group(2)]
        elif tokens[0] == "$scope":
            scopes.append(tokens[2])
        elif tokens[0] == "$upscope":
            scopes.pop()
        elif tokens[0] == "$var":
            if tokens[-1] != "$end" or len(tokens) < 6:
                raise InputError(f"{path}: unparsed declaration {line.strip()!r}")
            variables[".".join(scopes + [tokens[4]])] = (tokens[3], int(tokens[2]))
        elif tokens[0] == "$enddefinitions":
            if timescale is None:
                raise InputError(f"{path}: no $timescale")
            return variables, timescale
    raise InputError(f"{path}: no $enddefinitions")


def bits(value, width):
    fill = "0" if value[0] in "01" else value[0]
    return value.rjust(width, fill)


def rtl_changed(commit):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    result = subprocess.run(["git", "diff", "--quiet", commit, "--", "rtl"], cwd=root,
                            capture_output=True, text=True)
    if result.returncode > 1:
        return f"rtl/ could not be compared with {commit}: {result.stderr.strip()}"
    if result.returncode == 1:
        return f"rtl/ has changed since {commit}, so the enables may be stale"
    return f"rtl/ is unchanged since {commit}"


def measure(vcd_path, rows, scope, window):
    with open(vcd_path) as file:
        print(f"bank duty: reading {vcd_path}")
        variables, timescale = read_header(file, vcd_path)

        # Find the block's scope
        if scope is None:
            scopes = {name.rsplit(".", 1)[0] for name in variables}
            found = sorted(name for name in scopes if name.endswith(".dut"))
            if len(found) != 1:
                raise InputError(f"{vcd_path}: {len(found)} scopes end in .dut, give --scope")
            scope = found[0]
        local = {name[len(scope) + 1:]: entry for name, entry in variables.items()
                 if name.startswith(scope + ".")}
        for clock in CLOCKS:
            if clock not in local:
                raise InputError(f"{vcd_path}: no {clock} in {scope}")

        # Match the banks to traced variables
        banks = []
        taken = {}
        for row in rows:
            matched = 0
            for name, (code, width) in sorted(local.items()):
                found = row["pattern"].match(name)
                if not found:
                    continue
                if name in taken:
                    raise InputError(f"{name} matches lines {taken[name]} and {row['line']} of the bank table")
                taken[name] = row["line"]
                matched += 1
                unit = row["unit"]
                for index in found.groups():
                    unit = unit.replace("*", index, 1)
                if width % row["slices"]:
                    raise InputError(f"{name} has {width} bits, not a multiple of {row['slices']} slices")
                banks.append({"bank": name, "unit": unit, "clock": row["clock"], "enable": row["enable"],
                              "bits": width, "slices": row["slices"], "code": code})
            if not matched:
                raise InputError(f"bank table line {row['line']}: {row['bank']} matches no variable of {scope}")

        # Count each bank, or each slice of a sliced bank, in its enable group
        parts = []
        groups = {}
        for bank in banks:
            width = bank["bits"] // bank["slices"]
            bank["parts"] = []
            for index in range(bank["slices"]):
                enable = bank["enable"].replace("{i}", str(index))
                key = (bank["unit"], bank["clock"], enable)
                group = groups.setdefault(key, {"unit": key[0], "clock": key[1], "enable": enable,
                                                "members": [], "bits": 0, "changes": 0})
                name = bank["bank"] + (f"[{index}]" if bank["slices"] > 1 else "")
                group["members"].append(name)
                group["bits"] += width
                low = bank["bits"] - (index + 1) * width
                part = {"name": name, "bank": bank, "group": key, "low": low, "high": low + width,
                        "changes": 0, "off_edge": 0}
                parts.append(part)
                bank["parts"].append(part)
            bank.update(changes=0, off_edge=0)

        by_code = defaultdict(list)
        for bank in banks:
            by_code[bank["code"]].append(bank)
        clock_codes = {local[clock][0]: clock for clock in CLOCKS}
        watched = set(by_code) | set(clock_codes)
        widths = {bank["code"]: bank["bits"] for bank in banks}
        for code, clock in clock_codes.items():
            widths[code] = local[clock][1]

        # Walk the value changes one time step at a time
        values = {}
        edges = {clock: 0 for clock in CLOCKS}
        group_changes = defaultdict(int)
        started = False
        before = {}
        time = None
        steps = 0

        def close_step():
            if not window[0] <= time * timescale <= window[1]:
                return
            rose = set()
            for code, clock in clock_codes.items():
                if code in before and before[code] == "0" and values[code] == "1":
                    rose.add(clock)
            for clock in rose:
                edges[clock] += 1
            changed_groups = set()
            for code, old in before.items():
                if code not in by_code:
                    continue
                new = bits(values[code], widths[code])
                old = bits(old, widths[code])
                if new == old:
                    continue
                for bank in by_code[code]:
                    on_edge = bank["clock"] in rose
                    bank["changes" if on_edge else "off_edge"] += 1
                    for part in bank["parts"]:
                        # Slices count from the least significant end, and the string from the most
                        span = slice(bank["bits"] - part["high"], bank["bits"] - part["low"])
                        if new[span] != old[span]:
                            part["changes" if on_edge else "off_edge"] += 1
                            if on_edge:
                                changed_groups.add(part["group"])
            for key in changed_groups:
                group_changes[key] += 1

        for number, line in enumerate(file, 1):
            head = line[:1]
            if head == "#":
                if started:
                    close_step()
                    steps += 1
                started = time is not None
                time = int(line[1:])
                before = {}
                continue
            if head in ("b", "B", "r", "R"):
                fields = line[1:].split()
                if len(fields) != 2:
                    raise InputError(f"{vcd_path}: unparsed value change {line.strip()!r}")
                value, code = fields
            elif head in ("0", "1", "x", "X", "z", "Z"):
                value, code = head.lower(), line[1:].strip()
            elif head == "$" or not line.strip():
                continue
            else:
                raise InputError(f"{vcd_path}: unparsed line {line.strip()!r}")
            if code not in watched:
                continue
            if started and code not in before:
                before[code] = values.get(code)
                if before[code] is None:
                    raise InputError(f"{vcd_path}: {code} has no value before time {time}")
            values[code] = value
        if started:
            close_step()
    if not edges["clk"]:
        raise InputError(f"{vcd_path}: clk never rises")
    print(f"bank duty: {steps} time steps to {time}, {edges['clk']} clk and {edges['aclk']} aclk rising edges")
    return scope, banks, groups, group_changes, edges


def duty(changes, edges):
    return changes / edges if edges else 0.0


def main():
    parser = argparse.ArgumentParser(description="Share of clock edges after which each register bank changed.")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--banks", required=True, help="bank table (bank, unit, clock, slices, enable)")
    parser.add_argument("--scope", help="scope of the block in the trace (default: the one ending in .dut)")
    parser.add_argument("--from-ns", type=float, default=0.0, help="count edges from this time on")
    parser.add_argument("--to-ns", type=float, default=math.inf, help="count edges up to this time")
    parser.add_argument("--json", required=True)
    parser.add_argument("--text", required=True)
    arguments = parser.parse_args()

    try:
        rows, commit = read_banks(arguments.banks)
        window = (arguments.from_ns, arguments.to_ns)
        scope, banks, groups, group_changes, edges = measure(arguments.vcd, rows, arguments.scope, window)
    except (InputError, OSError) as error:
        print(f"bank duty: FAIL: {error}")
        return 1
    staleness = rtl_changed(commit)
    print(f"bank duty: {staleness}")

    # Collect banks and groups with their duty
    bank_records = []
    for bank in banks:
        record = {"bank": bank["bank"], "unit": bank["unit"], "clock": bank["clock"], "bits": bank["bits"],
                  "enable": bank["enable"], "changes": bank["changes"], "off_edge_changes": bank["off_edge"],
                  "duty": duty(bank["changes"], edges[bank["clock"]])}
        if bank["slices"] > 1:
            record["slices"] = [{"index": index, "bits": part["high"] - part["low"], "changes": part["changes"],
                                 "duty": duty(part["changes"], edges[bank["clock"]]),
                                 "enable": part["group"][2]}
                                for index, part in enumerate(bank["parts"])]
        bank_records.append(record)
    group_records = []
    for key, group in groups.items():
        group_records.append({"unit": group["unit"], "clock": group["clock"], "enable": group["enable"],
                              "members": group["members"], "bits": group["bits"],
                              "changes": group_changes[key], "duty": duty(group_changes[key], edges[group["clock"]])})
    group_records.sort(key=lambda group: (-group["bits"], group["unit"], group["enable"]))
    result = {"vcd": arguments.vcd, "scope": scope,
              "window_ns": [arguments.from_ns, arguments.to_ns if math.isfinite(arguments.to_ns) else None],
              "bank_table": arguments.banks, "bank_table_commit": commit, "rtl": staleness, "edges": edges, "banks": bank_records, "groups": group_records}
    with open(arguments.json, "w") as file:
        json.dump(result, file, indent=1)

    # Write the tables
    if window == (0.0, math.inf):
        span = "the whole run"
    else:
        span = f"{window[0]:g} ns to {window[1]:g} ns"
    lines = [f"Register bank duty from {arguments.vcd} (scope {scope})",
             f"Duty is the share of the clock's rising edges after which at least one bit of the bank changed,",
             f"over {span}: {edges['clk']} clk and {edges['aclk']} aclk edges.",
             f"Enables from {arguments.banks}, read at commit {commit}; {staleness}.", "",
             "Enable groups, by bits", ""]
    lines.append(f"{'unit':<15} {'clock':<5} {'bits':>5} {'banks':>5} {'duty':>7}  enable")
    for group in group_records:
        lines.append(f"{group['unit']:<15} {group['clock']:<5} {group['bits']:>5} {len(group['members']):>5} "
                     f"{group['duty']:>7.4f}  {group['enable']}")
    lines += ["", "Banks", ""]
    lines.append(f"{'bank':<44} {'clock':<5} {'bits':>5} {'duty':>7} {'off edge':>8}  enable")
    for bank in sorted(bank_records, key=lambda bank: bank["bank"]):
        lines.append(f"{bank['bank']:<44} {bank['clock']:<5} {bank['bits']:>5} {bank['duty']:>7.4f} "
                     f"{bank['off_edge_changes']:>8}  {bank['enable']}")
    with open(arguments.text, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"bank duty: {len(bank_records)} banks in {len(group_records)} enable groups, "
          f"written to {arguments.text} and {arguments.json}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
