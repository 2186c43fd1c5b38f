#!/usr/bin/env python3
"""Shows that the floorplan check passes a small good layout and fails its bad copy."""

import os
import re
import subprocess
import sys

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "floorplan")
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")

# Faults planted in bad.def, one for each check that must catch it
EXPECTED_FAILURES = {
    "macro orientation and rows": "a north macro flipped to MX",
    "macro halos": "a logic cell in a macro's halo",
    "pin sides": "a scan input on the west edge",
    "scan": "a chain that loses its link into the egress flop",
    "layers": "a supply stripe on TopMetal2",
}


def run(case):
    path = os.path.join(CASES, case)
    result = subprocess.run([sys.executable, CHECK, "--targets", os.path.join(CASES, "targets.json"),
                             "--floorplan", path, "--placed", path], capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


def main():
    problems = []

    code, failed, output = run("good.def")
    print(f"good.def: exit {code}, {len(failed)} checks failed")
    if code != 0:
        problems.append(f"good.def should pass, but exited {code}:\n{output}")

    code, failed, output = run("bad.def")
    print(f"bad.def: exit {code}, failed: {', '.join(sorted(failed)) or 'none'}")
    if code != 1:
        problems.append(f"bad.def should fail with exit 1, but exited {code}:\n{output}")
    for name, fault in EXPECTED_FAILURES.items():
        print(f"  {'caught' if name in failed else 'MISSED'}: {fault} ({name})")
        if name not in failed:
            problems.append(f"bad.def: the check '{name}' missed {fault}")
    for name in sorted(failed - set(EXPECTED_FAILURES)):
        problems.append(f"bad.def: the check '{name}' failed, but no fault was planted for it")

    if problems:
        print("\n".join(problems))
        print(f"check_floorplan selftest: {len(problems)} problems")
        sys.exit(1)
    print("check_floorplan selftest: the check passes good.def and catches all "
          f"{len(EXPECTED_FAILURES)} faults of bad.def")


if __name__ == "__main__":
    main()
