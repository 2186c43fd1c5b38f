#!/usr/bin/env python3
# Power table and bank duty on planted faults
# Run by hand (python3 scripts/power_table_selftest.py); continuous integration does not run it.

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases", "power")
LIBERTY = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")


def read(name):
    with open(os.path.join(CASES, name)) as file:
        return file.read()


def drop_column(text, column):
    rows = [line.split("\t") for line in text.splitlines()]
    index = rows[0].index(column)
    return "\n".join("\t".join(row[:index] + row[index + 1:]) for row in rows) + "\n"


def scale_total(text, instance, factor):
    lines = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == instance:
            fields[-1] = repr(float(fields[-1]) * factor)
        lines.append("\t".join(fields))
    return "\n".join(lines) + "\n"


# Each case: name, script, files changed from the good ones, phrase the output must hold (None: must pass)
PLANTED = [
    ("good inputs", "power", {}, None),
    ("a missing column", "power", {"instances.tsv": lambda text: drop_column(text, "leakage_w")},
     "no column leakage_w"),
    ("an unparsed power row", "power", {"instances.tsv": lambda text: text.replace("\t1e-10\t1e-10", "\t1e-10\tn/a")},
     "unparsed number"),
    ("an unparsed activity line", "power", {"activity.tcl": lambda text: "set clk 8\n" + text}, "unparsed line"),
    ("an unparsed netlist statement", "power",
     {"tiny.v": lambda text: text.replace("endmodule", "always @(posedge clk) ;\nendmodule")}, "expected a name"),
    ("a sum that does not match", "power", {"instances.tsv": lambda text: scale_total(text, "flag$_DFF_P_", 10)},
     "the table sums to"),
    ("an instance missing from the netlist", "power",
     {"instances.tsv": lambda text: text + "_9_\tsg13g2_inv_1\t1e-06\t0.0\t1e-10\t1.0001e-06\n"},
     "not in the netlist"),
    ("good trace", "duty", {}, None),
    ("an unparsed trace line", "duty", {"trace.vcd": lambda text: text.replace("#30", "30\n#30")}, "unparsed line"),
    ("a bank that is not traced", "duty", {"banks.tsv": lambda text: text + "total\ttop\tclk\t1\t-\n"},
     "matches no variable"),
]


def run(kind, folder):
    path = lambda name: os.path.join(folder, name)
    if kind == "power":
        command = [sys.executable, os.path.join(ROOT, "scripts", "power_table.py"),
                   "--instances", path("instances.tsv"), "--netlist", path("tiny.v"), "--liberty", LIBERTY,
                   "--activity", path("activity.tcl"), "--text", path("out.txt"), "--json", path("out.json")]
    else:
        command = [sys.executable, os.path.join(ROOT, "scripts", "bank_duty.py"), "--vcd", path("trace.vcd"),
                   "--banks", path("banks.tsv"), "--text", path("out.txt"), "--json", path("out.json")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Figures the good runs must give
def good_figures(kind, folder):
    with open(os.path.join(folder, "out.json")) as file:
        result = json.load(file)
    if kind == "power":
        gates = {gate["gate"]: gate for gate in result["gates"]}
        inner = gates["u_core.u_clock_gate.u_cell"]
        return (abs(result["sum_table_mw"] - 0.0665) < 1e-4 and inner["enable_duty"] == 0.25
                and inner["parent"] == "u_core.u_unit_gate.u_cell"
                and result["units_mw"]["u_core"]["clock tree"] > 0)
    banks = {bank["bank"]: bank for bank in result["banks"]}
    return (result["edges"] == {"clk": 3, "aclk": 2} and banks["count"]["duty"] == 1.0
            and abs(banks["pair"]["duty"] - 2 / 3) < 1e-9
            and [part["changes"] for part in banks["pair"]["slices"]] == [1, 1])


def main():
    passed = failed = 0
    for name, kind, edits, phrase in PLANTED:
        with tempfile.TemporaryDirectory() as folder:
            for file_name in ("tiny.v", "instances.tsv", "activity.tcl", "trace.vcd", "banks.tsv"):
                text = read(file_name)
                if file_name in edits:
                    text = edits[file_name](text)
                with open(os.path.join(folder, file_name), "w") as file:
                    file.write(text)
            status, output = run(kind, folder)
            if phrase is None:
                good = status == 0 and good_figures(kind, folder)
            else:
                good = status != 0 and phrase in output
        verdict = "PASS" if good else "FAIL"
        print(f"{verdict} {name}: exit {status}" + (f", expects '{phrase}'" if phrase else ""))
        if not good:
            print("  " + output.strip().replace("\n", "\n  "))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
