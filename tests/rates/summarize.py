#!/usr/bin/env python3
"""Single-length rate sweep summary"""
import argparse
import pathlib
import re
import sys

KINDS = {0: "alternating, one payload", 1: "alternating, one PDU length", 2: "generate", 3: "verify",
         4: "alternating, one payload, verify first", 5: "alternating, one PDU length, verify first"}
STREAM = re.compile(r"^\[\d+\] rates: (?P<kind>alternating, one (?:payload|PDU length)(?:, verify first)?"
                    r"|generate|verify), "
                    r"(?:payload|PDUs) of (?P<length>\d+) bytes \((?P<blocks>[^)]*)\), (?P<contexts>[^:]*): "
                    r"(?P<rate>\d+\.\d+) cycles per block$")
GROUPS = re.compile(r"^\[\d+\] rates: groups of \d+ PDUs take (?P<shortest>\d+) to (?P<longest>\d+) cycles, "
                    r"pairs of groups (?P<pair_shortest>\d+) to (?P<pair_longest>\d+)$")
RATE_FAIL = re.compile(r"^BENCH FAIL: \[cycle \d+\] .* runs at \d+\.\d+ cycles per block, above the limit of")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--engines", type=int, required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()
    limit = 10.0 / args.engines
    problems = []
    rows = []
    unsettled = {(kind, context_set): 0 for kind in KINDS for context_set in ("narrow", "wide")}

    # Read each run's log against the lengths that it was given
    for line in pathlib.Path(args.jobs).read_text().splitlines():
        kind, context_set, first, last = line.split()
        kind, first, last = int(kind), int(first), int(last)
        log = pathlib.Path(args.logs) / f"{kind}_{context_set}_{first}.log"
        if not log.exists():
            problems.append(f"{log}: missing")
            continue
        text = log.read_text().splitlines()
        found = {}
        spread = None  # spread of the pairs of groups of the next stream: 0 once settled
        for entry in text:
            groups = GROUPS.match(entry)
            if groups:
                spread = int(groups["pair_longest"]) - int(groups["pair_shortest"])
                continue
            match = STREAM.match(entry)
            if match:
                if spread is None:
                    problems.append(f"{log}: no group times before the stream of {match['length']} bytes")
                    spread = -1
                unsettled[(kind, context_set)] += spread != 0
                spread = None
                if match["kind"] != KINDS[kind]:
                    problems.append(f"{log}: stream of kind '{match['kind']}', expected '{KINDS[kind]}'")
                found[int(match["length"])] = (match["blocks"], float(match["rate"]))
            elif entry.startswith("BENCH FAIL") and not RATE_FAIL.match(entry) and "checks failed in test rates" not in entry:
                problems.append(f"{log}: {entry}")
        ending = [entry for entry in text if entry.startswith("BENCH ")]
        if not ending or ending[-1] not in ("BENCH PASS",) and not ending[-1].startswith("BENCH FAIL"):
            problems.append(f"{log}: no BENCH PASS or BENCH FAIL line")
        for length in range(first, last + 1):
            if length not in found:
                problems.append(f"{log}: no figure for {length} bytes")
                continue
            blocks, rate = found[length]
            rows.append((kind, context_set, length, blocks, rate))

    # Write the table and the worst stream of each kind and context set
    with open(args.table, "w") as table:
        table.write("kind\tcontexts\tlength\tblocks\tcycles_per_block\n")
        for kind, context_set, length, blocks, rate in rows:
            table.write(f"{KINDS[kind]}\t{context_set}\t{length}\t{blocks}\t{rate:.3f}\n")
    print(f"rate sweep with {args.engines} engine(s), limit {limit:.1f} cycles per block")
    print(f"{'stream':42} {'contexts':8} {'streams':>8} {'above':>6} {'first above':>12} {'worst':>7} {'unsettled':>12}  at (bytes)")
    for kind in KINDS:
        for context_set in ("narrow", "wide"):
            group = [row for row in rows if row[0] == kind and row[1] == context_set]
            if not group:
                problems.append(f"no streams of kind '{KINDS[kind]}' on the {context_set} contexts")
                continue
            worst = max(row[4] for row in group)
            above = [row for row in group if row[4] > limit]
            at = ", ".join(str(row[2]) for row in group if row[4] == worst)
            first_above = str(min(row[2] for row in above)) if above else "-"
            print(f"{KINDS[kind]:42} {context_set:8} {len(group):8} {len(above):6} {first_above:>12} {worst:7.3f} {unsettled[(kind, context_set)]:12}  {at[:60]}")
    above = [row for row in rows if row[4] > limit]
    for problem in problems:
        print(f"rate sweep: {problem}")
    print(f"rate sweep: {len(above)} of {len(rows)} streams above the limit of {limit:.1f}; table in {args.table}")
    if problems:
        print("rate sweep: FAILED to read every stream")
        return 1
    return 1 if above else 0


if __name__ == "__main__":
    sys.exit(main())
