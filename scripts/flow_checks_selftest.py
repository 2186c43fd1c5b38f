#!/usr/bin/env python3
"""Shows that the flow checks fail on a placed layout with planted faults."""

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join("tests", "cases", "flow_checks")

# Faults planted by bad.sdc and faults.tcl, one for each check that must catch it
EXPECTED_FAILURES = {
    "func: constraint names that match nothing": "a misspelled port name",
    "func: unconstrained endpoints": "outputs without delays",
    "func: illegal, overlapping or off-grid macros": "an SRAM off the grid on its neighbour",
    "func: unconnected supply pins": "a cell taken off VSS",
}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: flow_checks_selftest.py 'PLACE_AND_ROUTE_COMMAND' LOG")
    command, log = shlex.split(sys.argv[1]), sys.argv[2]
    environment = dict(os.environ, CHECK_MODE="func", CHECK_SDC=os.path.join(CASES, "bad.sdc"),
                       CHECK_FAULTS=os.path.join(CASES, "faults.tcl"),
                       CHECK_REPORTS=os.path.join(os.path.dirname(log), "selftest"))
    result = subprocess.run(command + ["flow/checks.tcl"], cwd=ROOT, env=environment,
                            capture_output=True, text=True)
    with open(log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    failed = set(re.findall(r"^FAIL ([^:]+: [^:]+):", result.stdout, re.M))
    print(f"flow checks on planted faults: exit {result.returncode}, {len(failed)} checks failed")
    problems = []
    if result.returncode == 0:
        problems.append("the flow checks passed a layout with planted faults")
    for name, fault in EXPECTED_FAILURES.items():
        print(f"  {'caught' if name in failed else 'MISSED'}: {fault} ({name})")
        if name not in failed:
            problems.append(f"the check '{name}' missed {fault}")
    if problems:
        print("\n".join(problems) + f"\nsee {log}")
        print(f"flow checks selftest: {len(problems)} problems")
        sys.exit(1)
    print(f"flow checks selftest: all {len(EXPECTED_FAILURES)} planted faults caught")


if __name__ == "__main__":
    main()
