#!/usr/bin/env python3
"""Shows that the floorplan check passes a small good layout and fails its bad copies."""

import json
import os
import re
import subprocess
import sys
import tempfile

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases", "floorplan")
CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")
SPARES = os.path.join(CASES, "spares.json")

# Faults planted in bad.def, one for each check that must catch it
EXPECTED_FAILURES = {
    "macro orientation and rows": "a north macro flipped to MX",
    "macro halos": "a logic cell in a macro's halo",
    "pin sides": "a scan input on the west edge",
    "scan": "a chain that loses its link into the egress flop",
    "layers": "a supply stripe on TopMetal2",
    "spares": "spare cluster c001 taken out",
}


def move(name, old, new):
    return lambda text: text.replace(f"{name} {old}", f"{name} {new}")


def add(line):
    def edit(text):
        count = int(re.search(r"COMPONENTS (\d+) ;", text).group(1))
        anchor = "END COMPONENTS"
        return text.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count + 1} ;").replace(anchor, f"    - {line} ;\n{anchor}")
    return edit


def remove(name):
    return lambda text: re.sub(rf"^ *- {name} [^;]*;\n", "", text, flags=re.M)


def plan_with(change):
    def edit(plan):
        change(plan)
        return plan
    return edit


def drop_box(name):
    def change(plan):
        plan["boxes"] = [box for box in plan["boxes"] if box["name"] != name]
        for cluster in plan["clusters"]:
            if cluster["box"] == name:
                cluster["box"] = None
    return plan_with(change)


def set_region(name, region):
    return plan_with(lambda plan: next(box for box in plan["boxes"] if box["name"] == name).update(region=region))


def set_members(name, members):
    def edit(targets):
        next(box for box in targets["spares"]["boxes"] if box["name"] == name).update(members=members)
        return targets
    return edit


# Spare faults on copies of good.def or of the spare plan: the fault, the edit of the DEF, the edit of
# the plan, the checks that must fail and a phrase of the spare check's report
SPARE_FAULTS = [
    ("a spare cell of the wrong master", move("spare_c002_nand2_0", "sg13g2_nand2_1", "sg13g2_nand2_2"), None,
     {"spares"}, "spare_c002_nand2_0 is sg13g2_nand2_2, planned sg13g2_nand2_1"),
    ("a spare cell moved 20 um east", move("spare_c005_inv_1", "sg13g2_inv_1 + PLACED ( 858240",
                                           "sg13g2_inv_1 + PLACED ( 878400"), None,
     {"spares"}, "spare_c005_inv_1 is 19.1 um from its cluster point, over 15.0 um"),
    ("an unplaced spare cell", move("spare_c006_tiehi_0", "sg13g2_tiehi + PLACED ( 1421280 858060 ) N",
                                    "sg13g2_tiehi + UNPLACED"), None,
     {"spares", "macro halos"}, "spare_c006_tiehi_0 is UNPLACED, not placed"),
    ("one spare cell missing", remove("spare_c007_nand2_0"), None,
     {"spares"}, "spare_c007_nand2_0 is missing"),
    ("a spare cell of an unplanned cluster", add("spare_c099_inv_0 sg13g2_inv_1 + PLACED ( 303360 298620 ) N"), None,
     {"spares"}, "spare_c099_inv_0 belongs to no planned cluster"),
    ("a spare cell beyond its kind's count", add("spare_c000_inv_2 sg13g2_inv_1 + PLACED ( 303360 298620 ) N"), None,
     {"spares"}, "spare_c000_inv_2 is beyond the 2 inv cells planned for c000"),
    ("a spare cell of an unplanned kind", add("spare_c000_xor2_0 sg13g2_xor2_1 + PLACED ( 303360 302400 ) N"), None,
     {"spares"}, "spare_c000_xor2_0 is of no planned kind"),
    ("a gap limit under the largest gap", None, plan_with(lambda plan: plan.update(max_gap_um=350.0)),
     {"spares"}, "row samples lie over 350.0 um from a complete cluster, the farthest 383.5 um"),
    ("a box missing from the plan", None, drop_box("tag_unit"),
     {"spare boxes"}, "box tag_unit (u_tag_unit.*) is missing from the plan"),
    ("an empty box", None, set_region("control", [1500.0, 450.0, 1700.0, 700.0]),
     {"spare boxes"}, "box control holds no complete cluster"),
    ("a box emptied by a missing cluster", remove("spare_c009_[a-z0-9_]+"), None,
     {"spares", "spare boxes"}, "box control holds no complete cluster"),
    ("a box at under twice the rest's density", None, set_region("tag_unit", [1700.0, 330.0, 2260.32, 800.0]),
     {"spare boxes"}, "box tag_unit holds 3.7 clusters per mm2, 0.8 times the rest's 4.6, under 2 times"),
    ("a box that the targets do not name", None,
     plan_with(lambda plan: plan["boxes"].append({"name": "extra", "members": "u_extra.*", "region": [0, 0, 10, 10]})),
     {"spare boxes"}, "box extra is in the plan but not in the targets"),
]

# A 2:1 core inside even margins, with the die and the east pins where they stood before the aspect
# moved to the die: the die is then 1.959:1, which only the outline check must fail
OUTLINE_FAULT = ("a 2:1 core whose die is 1.959:1",
                 lambda text: text.replace("DIEAREA ( 0 0 ) ( 2328480 1164240 )", "DIEAREA ( 0 0 ) ( 2280480 1164240 )")
                 .replace("FIXED ( 2327980 ", "FIXED ( 2279980 "),
                 {"outline"}, "die aspect 0.5105, target 0.5")

# Faults in the targets: the fault, the edit, the checks that must fail and a phrase of the report
TARGET_FAULTS = [
    ("a box whose unit has no register", set_members("tag_unit", "u_nothing.*"),
     {"spare boxes"}, "no placed register matches u_nothing.* of box tag_unit"),
]


def with_spare_flops(text, plan, clock_of=None, gate=None):
    """good.def and its plan with a spare flop in every cluster on the cluster's clock port, or on the port
    that clock_of gives for a flop, and with the named flop moved behind a clock gate. The flops are in no
    chain and off the scan enable, so the scan check fails on them."""
    plan = json.loads(json.dumps(plan))
    plan["kinds"]["flop"] = {"master": "sg13g2_sdfrbpq_1", "count": 1}
    ports = {"clk": [], "aclk": []}
    for cluster in plan["clusters"]:
        name = f"spare_{cluster['name']}_flop_0"
        row = int(re.search(rf"- spare_{cluster['name']}_inv_0 \S+ \+ PLACED \( \d+ (\d+) \)", text).group(1))
        text = add(f"{name} sg13g2_sdfrbpq_1 + PLACED ( {round(cluster['x'] * 1000) - 8400} {row - 3780} ) N")(text)
        if name != gate:
            ports[(clock_of or {}).get(name, cluster["clock"])].append(name)
    for port, flops in ports.items():
        pins = "".join(f" ( {flop} CLK )" for flop in flops)
        text = re.sub(rf"^(    - {port} \( PIN {port} \)[^;]*?)( \+ USE SIGNAL ;)", rf"\1{pins}\2", text, flags=re.M)
    if gate:
        text = add("u_gate sg13g2_lgcp_1 + PLACED ( 700000 600000 ) N")(text)
        text = re.sub(r"^(    - clk \( PIN clk \)[^;]*?)( \+ USE SIGNAL ;)", r"\1 ( u_gate CLK )\2", text, flags=re.M)
        count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
        text = re.sub(r"^NETS \d+ ;", f"NETS {count + 1} ;", text, flags=re.M)
        text = text.replace("END NETS", f"    - gated_clk ( u_gate GCLK ) ( {gate} CLK ) + USE SIGNAL ;\nEND NETS")
    return text, plan


def run(placed, spares=SPARES, targets=os.path.join(CASES, "targets.json")):
    arguments = [sys.executable, CHECK, "--targets", targets,
                 "--floorplan", placed, "--placed", placed]
    if spares:
        arguments += ["--spares", spares]
    result = subprocess.run(arguments, capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


def main():
    problems = []
    good = os.path.join(CASES, "good.def")

    code, failed, output = run(good)
    print(f"good.def: exit {code}, {len(failed)} checks failed")
    if code != 0 or "PASS spares:" not in output:
        problems.append(f"good.def should pass with its spare plan, but exited {code}:\n{output}")

    code, failed, output = run(good, spares=None)
    print(f"good.def without a spare plan: exit {code}")
    if code != 0 or "spares" in output:
        problems.append(f"good.def should pass without the spare check, but exited {code}:\n{output}")

    code, failed, output = run(os.path.join(CASES, "bad.def"))
    print(f"bad.def: exit {code}, failed: {', '.join(sorted(failed)) or 'none'}")
    if code != 1:
        problems.append(f"bad.def should fail with exit 1, but exited {code}:\n{output}")
    for name, fault in EXPECTED_FAILURES.items():
        print(f"  {'caught' if name in failed else 'MISSED'}: {fault} ({name})")
        if name not in failed:
            problems.append(f"bad.def: the check '{name}' missed {fault}")
    for name in sorted(failed - set(EXPECTED_FAILURES)):
        problems.append(f"bad.def: the check '{name}' failed, but no fault was planted for it")

    with tempfile.TemporaryDirectory() as work:
        with open(good) as handle:
            good_text = handle.read()
        with open(SPARES) as handle:
            plan_text = handle.read()

        # Plant the outline fault
        fault, edit_def, expected, phrase = OUTLINE_FAULT
        placed = os.path.join(work, "outline.def")
        text = edit_def(good_text)
        with open(placed, "w") as handle:
            handle.write(text)
        code, failed, output = run(placed)
        caught = text != good_text and code == 1 and failed == expected and phrase in output
        print(f"{'caught' if caught else 'MISSED'}: {fault} (exit {code}, failed: {', '.join(sorted(failed)) or 'none'})")
        if not caught:
            problems.append(f"{fault}: expected exit 1, failures {sorted(expected)} and '{phrase}':\n{output}")

        # Plant each spare fault in its own copy
        print("spare faults on copies of good.def:")
        for fault, edit_def, edit_plan, expected, phrase in SPARE_FAULTS:
            placed, spares = good, SPARES
            if edit_def:
                placed = os.path.join(work, "fault.def")
                text = edit_def(good_text)
                if text == good_text:
                    problems.append(f"{fault}: the edit changed nothing in good.def")
                    continue
                with open(placed, "w") as handle:
                    handle.write(text)
            if edit_plan:
                spares = os.path.join(work, "fault.json")
                with open(spares, "w") as handle:
                    json.dump(edit_plan(json.loads(plan_text)), handle)
            code, failed, output = run(placed, spares)
            caught = code == 1 and failed == expected and phrase in output
            print(f"  {'caught' if caught else 'MISSED'}: {fault} (exit {code}, failed: {', '.join(sorted(failed)) or 'none'})")
            if not caught:
                problems.append(f"{fault}: expected exit 1, failures {sorted(expected)} and '{phrase}':\n{output}")

        # Plant each fault of the targets in its own copy
        with open(os.path.join(CASES, "targets.json")) as handle:
            targets_text = handle.read()
        for fault, edit_targets, expected, phrase in TARGET_FAULTS:
            targets = os.path.join(work, "targets.json")
            with open(targets, "w") as handle:
                json.dump(edit_targets(json.loads(targets_text)), handle)
            code, failed, output = run(good, targets=targets)
            caught = code == 1 and failed == expected and phrase in output
            print(f"  {'caught' if caught else 'MISSED'}: {fault} (exit {code}, failed: {', '.join(sorted(failed)) or 'none'})")
            if not caught:
                problems.append(f"{fault}: expected exit 1, failures {sorted(expected)} and '{phrase}':\n{output}")

        # Spare flops on their clock ports pass the spare check, and one behind a clock gate or on the other
        # port fails it; the scan check fails on all three, because the flops are in no chain
        print("spare flops on copies of good.def:")
        flop_cases = [
            ("spare flops on their clock ports", {}, {"scan"}, "PASS spares:"),
            ("a spare flop behind a clock gate", {"gate": "spare_c003_flop_0"}, {"scan", "spares"},
             "spare_c003_flop_0/CLK is behind the clock gate u_gate"),
            ("a spare flop on the other clock", {"clock_of": {"spare_c003_flop_0": "aclk"}}, {"scan", "spares"},
             "spare_c003_flop_0/CLK is on aclk, planned clk"),
        ]
        for case, options, expected, phrase in flop_cases:
            text, plan = with_spare_flops(good_text, json.loads(plan_text), **options)
            placed, spares = os.path.join(work, "flops.def"), os.path.join(work, "flops.json")
            with open(placed, "w") as handle:
                handle.write(text)
            with open(spares, "w") as handle:
                json.dump(plan, handle)
            code, failed, output = run(placed, spares)
            passed = code == 1 and failed == expected and phrase in output and "flop_0 is in no chain" in output
            print(f"  {'as planned' if passed else 'MISSED'}: {case} (exit {code}, failed: {', '.join(sorted(failed))})")
            if not passed:
                problems.append(f"{case}: expected exit 1, failures {sorted(expected)} and '{phrase}':\n{output}")

        # Take a cluster out with the check's own option
        dropped = os.path.join(work, "dropped.def")
        result = subprocess.run([sys.executable, CHECK, "--placed", good, "--spares", SPARES,
                                 "--drop-cluster", "c001", "--write", dropped], capture_output=True, text=True)
        code, failed, output = run(dropped) if result.returncode == 0 else (result.returncode, set(), result.stdout)
        caught = code == 1 and failed == {"spares"} and "c001 at (860.0, 300.0): all 4 cells are missing" in output
        print(f"  {'caught' if caught else 'MISSED'}: cluster c001 dropped by --drop-cluster (exit {code})")
        if not caught:
            problems.append(f"--drop-cluster c001: expected exit 1 and a failure of spares only:\n{result.stdout}{output}")

        # Unreadable plans stop the check
        broken = os.path.join(work, "broken.json")
        with open(broken, "w") as handle:
            json.dump({key: value for key, value in json.loads(plan_text).items() if key != "max_gap_um"}, handle)
        unboxed = os.path.join(work, "unboxed.json")
        with open(unboxed, "w") as handle:
            json.dump({key: value for key, value in json.loads(plan_text).items() if key != "boxes"}, handle)
        no_targets = os.path.join(work, "no_boxes.json")
        with open(no_targets, "w") as handle:
            json.dump({key: value for key, value in json.loads(targets_text).items() if key != "spares"}, handle)
        for case, spares, targets in (("a missing spare plan", os.path.join(work, "absent.json"), None),
                                      ("a spare plan without max_gap_um", broken, None),
                                      ("a spare plan without boxes", unboxed, None),
                                      ("targets without spare boxes", SPARES, no_targets)):
            code, _, output = run(good, spares, targets or os.path.join(CASES, "targets.json"))
            print(f"  {'stopped' if code == 2 else 'MISSED'}: {case} (exit {code})")
            if code != 2 or "ERROR" not in output:
                problems.append(f"{case}: expected exit 2 and an ERROR line:\n{output}")

    if problems:
        print("\n".join(problems))
        print(f"check_floorplan selftest: {len(problems)} problems")
        sys.exit(1)
    print("check_floorplan selftest: the check passes good.def and catches all "
          f"{len(EXPECTED_FAILURES)} faults of bad.def, the bad outline, all {len(SPARE_FAULTS) + len(TARGET_FAULTS) + 1} spare "
          "faults and both faults of the spare flops' clocks")


if __name__ == "__main__":
    main()
