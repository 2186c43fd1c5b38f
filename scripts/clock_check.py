#!/usr/bin/env python3
"""Clock tree check of secoc_cmac on the final layout."""

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path

DESIGN = "secoc_cmac"
CORNERS = ("slow", "fast")
MODES = ("func", "shift")
# Sign-off extracts at nominal and scales capacitance about 11% for each corner.
CAPACITANCE_SCALE = {"slow": 1.11, "fast": 0.89}


class CannotRun(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser(
        description="Measure the clock arrival at every register and SRAM clock pin at each corner and mode, "
                    "and hold it to the plan's limits. An arrival is the mean of the early and late arrival of "
                    "the rising edge, so the derates cancel. Exit 1 on a limit missed, 2 when the check "
                    "cannot run.")
    parser.add_argument("--build", default=f"build/{DESIGN}")
    parser.add_argument("--def", dest="def_file", help="default: BUILD/final/secoc_cmac.def")
    parser.add_argument("--spef", help="default: BUILD/final/secoc_cmac.spef")
    parser.add_argument("--estimate", action="store_true", help="estimate parasitics from the placement, no SPEF")
    parser.add_argument("--out", default=None, help="folder for tables and the summary; default BUILD/final/clock")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--from-tables", action="store_true", help="judge the tables already in OUT again")
    parser.add_argument("--skew", type=float, default=0.6, help="clk skew limit, ns")
    parser.add_argument("--insertion", type=float, default=2.7, help="clk insertion delay limit, ns")
    parser.add_argument("--mean-gap", type=float, default=0.3, help="limit on |mean(aclk) - mean(clk)|, ns")
    parser.add_argument("--sram-lead", type=float, default=0.0,
                        help="least time by which an SRAM's clock leads its capture registers, ns")
    return parser.parse_args()


def scaled_spef(source, target, scale):
    """Copy a SPEF with its capacitance unit scaled."""
    with open(source) as reader, open(target, "w") as writer:
        done = False
        for line in reader:
            if not done and line.startswith("*C_UNIT"):
                words = line.split()
                line = f"*C_UNIT {float(words[1]) * scale:g} {words[2]}\n"
                done = True
            writer.write(line)
    if not done:
        raise CannotRun(f"{source} has no *C_UNIT line")


def run_report(args, corner, mode, spef, table):
    env = dict(os.environ, CLOCK_CORNER=corner, CLOCK_MODE=mode, CLOCK_TABLE=str(table),
               CLOCK_DEF=args.def_file, CLOCK_SPEF=spef, FLOW_BUILD=args.build)
    env.setdefault("PDK_ROOT", "/opt/pdk")
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    env.setdefault("MIN_ROUTING_LAYER", "Metal2")
    env.setdefault("MAX_ROUTING_LAYER", "Metal5")
    log = table.with_suffix(".log")
    command = shlex.split(args.openroad) + ["-no_init", "-no_splash", "-exit", "flow/clock_report.tcl"]
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    print(f"clock: {corner} {mode}: timer ran {time.time() - started:.0f} s, log {log}")
    if result.returncode != 0:
        raise CannotRun(f"the timer stopped with {result.returncode} at {corner} {mode}; see {log}")


def read_table(table):
    pins = []
    captures = {}
    ended = False
    if not table.is_file():
        raise CannotRun(f"{table} is missing")
    for number, line in enumerate(table.read_text().splitlines(), 1):
        if line.startswith("# end"):
            ended = True
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "capture" and len(fields) == 3:
            captures.setdefault(fields[1], set()).add(fields[2])
        elif fields[0] in ("register", "sram", "gate") and len(fields) == 5:
            kind, name, clocks, early, late = fields
            try:
                arrival = (float(early) + float(late)) / 2
            except ValueError:
                arrival = None
            pins.append((kind, name, set(filter(None, clocks.split(","))), arrival))
        else:
            raise CannotRun(f"{table}:{number}: unread line: {line}")
    if not ended:
        raise CannotRun(f"{table} ends early")
    return pins, captures


def judge(args, corner, mode, pins, captures, report):
    failures = []

    def verdict(name, value, limit, passed, unit="ns"):
        state = "PASS" if passed else "FAIL"
        report.append(f"{state} {corner:4} {mode:5} {name:38} {value:8.3f} {unit} (limit {limit})")
        if not passed:
            failures.append(name)

    unclocked = [name for kind, name, clocks, arrival in pins if kind != "gate" and (not clocks or arrival is None)]
    verdict("clock pins reached by no clock", len(unclocked), 0, not unclocked, "pins")
    for name in unclocked[:5]:
        report.append(f"     unclocked: {name}")

    clk = {name: arrival for kind, name, clocks, arrival in pins
           if kind in ("register", "sram") and "clk" in clocks and arrival is not None}
    clk_registers = [arrival for kind, name, clocks, arrival in pins
                     if kind == "register" and "clk" in clocks and arrival is not None]
    aclk_registers = [arrival for kind, name, clocks, arrival in pins
                      if kind == "register" and "aclk" in clocks and arrival is not None]
    srams = {name: arrival for kind, name, clocks, arrival in pins if kind == "sram" and arrival is not None}
    if not clk_registers or not aclk_registers or not srams:
        raise CannotRun(f"{corner} {mode}: the table lacks clk registers, aclk registers or SRAM pins")

    # A clock pin more than half a period late sees the falling edge.
    inverted = [name for name, arrival in clk.items() if arrival > 4.0]
    verdict("clk pins on the falling edge", len(inverted), 0, not inverted, "pins")

    earliest = min(clk, key=clk.get)
    latest = max(clk, key=clk.get)
    skew = clk[latest] - clk[earliest]
    verdict(f"clk skew ({len(clk)} pins)", skew, args.skew, skew <= args.skew)
    report.append(f"     earliest {clk[earliest]:.3f} {earliest}")
    report.append(f"     latest   {clk[latest]:.3f} {latest}")
    verdict("clk insertion delay", clk[latest], args.insertion, clk[latest] <= args.insertion)

    clk_mean = sum(clk_registers) / len(clk_registers)
    aclk_mean = sum(aclk_registers) / len(aclk_registers)
    gap = aclk_mean - clk_mean
    verdict("aclk mean latency less clk's", gap, f"+-{args.mean_gap}", abs(gap) <= args.mean_gap)
    report.append(f"     clk mean {clk_mean:.3f} over {len(clk_registers)} registers, "
                  f"aclk mean {aclk_mean:.3f} over {len(aclk_registers)}")

    arrivals = {name.rsplit("/", 1)[0]: arrival for name, arrival in clk.items()}
    for name, arrival in sorted(srams.items()):
        instance = name.rsplit("/", 1)[0]
        flops = captures.get(instance, set())
        times = [arrivals[flop] for flop in flops if flop in arrivals]
        if not times or len(times) != len(flops):
            raise CannotRun(f"{corner} {mode}: {instance} has {len(flops)} capture registers, "
                            f"{len(times)} with a clk arrival")
        lead = min(times) - arrival
        verdict(f"{name} lead on {len(times)} captures", lead, f">={args.sram_lead}", lead >= args.sram_lead)
    return failures, {"skew": skew, "insertion": clk[latest], "clk_mean": clk_mean, "aclk_mean": aclk_mean}


def main():
    args = parse_args()
    build = Path(args.build)
    args.def_file = args.def_file or str(build / "final" / f"{DESIGN}.def")
    spef = None if args.estimate else Path(args.spef or build / "final" / f"{DESIGN}.spef")
    out = Path(args.out or build / "final" / "clock")
    out.mkdir(parents=True, exist_ok=True)

    report = []
    failures = []
    figures = {}
    try:
        if not args.from_tables:
            for path in [Path(args.def_file)] + ([spef] if spef else []):
                if not path.is_file():
                    raise CannotRun(f"{path} is missing")
        for corner in CORNERS:
            corner_spef = ""
            if spef and not args.from_tables:
                corner_spef = str(out / f"{corner}.spef")
                scaled_spef(spef, corner_spef, CAPACITANCE_SCALE[corner])
            for mode in MODES:
                table = out / f"{corner}_{mode}.tsv"
                if not args.from_tables:
                    run_report(args, corner, mode, corner_spef, table)
                pins, captures = read_table(table)
                found, figures[(corner, mode)] = judge(args, corner, mode, pins, captures, report)
                failures += [f"{corner} {mode}: {name}" for name in found]
            if corner_spef:
                os.remove(corner_spef)
    except CannotRun as error:
        print("\n".join(report))
        print(f"clock: CANNOT RUN: {error}")
        return 2

    lines = report + [""] + [f"{corner:4} {mode:5} skew {value['skew']:.3f} insertion {value['insertion']:.3f} "
                             f"clk mean {value['clk_mean']:.3f} aclk mean {value['aclk_mean']:.3f}"
                             for (corner, mode), value in figures.items()]
    verdict = f"clock: {len(failures)} failed" if failures else "clock: all passed"
    lines.append(verdict)
    # Keep the measured run's summary when tables are judged again, as the
    # own test does against a limit that the tree cannot meet.
    summary = "rejudged.txt" if args.from_tables else "summary.txt"
    (out / summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
