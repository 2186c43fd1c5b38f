#!/usr/bin/env python3
# Common start state of the two designs
import argparse
import json
import sys
from pathlib import Path

PROCEDURAL = {"always", "always_ff"}


class Tree:
    """Elaborated design from Verilator's JSON dump."""

    def __init__(self, path, top):
        self.root = json.loads(Path(path).read_text())
        self.nodes = {}
        self._index(self.root)
        self.modules = {module["name"]: module for module in self.root["modulesp"]}
        if top not in self.modules:
            raise SystemExit(f"start state: no module {top} in {path}")
        self.top = top

    def _index(self, node):
        if isinstance(node, dict):
            if "addr" in node and "type" in node:
                self.nodes[node["addr"]] = node
            for value in node.values():
                self._index(value)
        elif isinstance(node, list):
            for item in node:
                self._index(item)

    def dtype(self, address):
        node = self.nodes.get(address)
        if node is None:
            return "?"
        kind = node["type"]
        if kind == "BASICDTYPE":
            return f"{node.get('keyword', '?')}[{node.get('range', '')}]"
        inner = node.get("refDTypep") or node.get("subDTypep")
        text = f"{kind}{node.get('declRange', '')}"
        return f"{text}({self.dtype(inner)})" if inner and inner != address else text

    def state(self):
        """Every variable that an edge-triggered process writes, by path under the top."""
        found = {}
        self._walk(self.modules[self.top], "", found, [self.top])
        return found

    def _walk(self, module, path, found, stack):
        declared = {}
        cells = []
        written = set()
        self._scan(module.get("stmtsp", []), "", declared, cells, written)
        for address in written:
            if address in declared:
                name, dtype = declared[address]
                found[path + name] = dtype
        for name, module_address in cells:
            child = self.nodes.get(module_address)
            if child is None:
                raise SystemExit(f"start state: cell {path}{name} has no module")
            if child["name"] in stack:
                raise SystemExit(f"start state: recursive instance {path}{name}")
            self._walk(child, f"{path}{name}.", found, stack + [child["name"]])

    def _scan(self, items, scope, declared, cells, written):
        for node in items:
            kind = node.get("type")
            if kind == "VAR" and node.get("varType") in ("VAR", "PORT", "WIRE"):
                declared[node["addr"]] = (scope + node["name"], self.dtype(node["dtypep"]))
            elif kind == "GENBLOCK":
                inner = scope if node.get("implied") else f"{scope}{node['name']}."
                self._scan(node.get("itemsp", []), inner, declared, cells, written)
            elif kind == "CELL":
                cells.append((scope + node["name"], node["modp"]))
            elif kind == "ALWAYS" and node.get("keyword") in PROCEDURAL and self._edges(node):
                self._writes(node.get("stmtsp", []), written)

    @staticmethod
    def _edges(process):
        return any(item.get("edgeType") in ("POS", "NEG", "BOTH")
                   for tree in process.get("sentreep", []) for item in tree.get("sensesp", []))

    def _writes(self, node, written):
        if isinstance(node, dict):
            if node.get("type") == "VARREF" and node.get("access") in ("WR", "RW"):
                written.add(node["varp"])
            for value in node.values():
                self._writes(value, written)
        elif isinstance(node, list):
            for item in node:
                self._writes(item, written)


def main():
    parser = argparse.ArgumentParser(description="Write the module that starts the frozen design in the current "
                                                 "design's state.")
    parser.add_argument("--current", required=True, help="JSON dump of the current design")
    parser.add_argument("--current-top", required=True)
    parser.add_argument("--frozen", required=True, help="JSON dump of the frozen design")
    parser.add_argument("--frozen-top", required=True)
    parser.add_argument("--scope", required=True, help="module that holds both designs")
    parser.add_argument("--current-instance", required=True)
    parser.add_argument("--frozen-instance", required=True)
    parser.add_argument("--module", required=True, help="name of the module to write")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--copies", type=int, choices=(0, 1, 2), default=2,
                        help="copies before the check; fewer than 2 only to show the check failing")
    args = parser.parse_args()

    # Find the state of each design
    current = Tree(args.current, args.current_top).state()
    frozen = Tree(args.frozen, args.frozen_top).state()
    if not current or not frozen:
        print("start state: no state found in one of the designs")
        return 1

    # Pair the frozen design's state with the current design's by path and type
    paired = sorted(path for path in frozen if current.get(path) == frozen[path])
    retyped = sorted(path for path in frozen if path in current and current[path] != frozen[path])
    frozen_only = sorted(path for path in frozen if path not in current)
    current_only = sorted(path for path in current if path not in frozen)

    # Write the copy and its check
    # The copy can give a frozen reset net an edge that clears the frozen
    # registers behind it at time 0, so the copy is made again 1 ps later,
    # when the reset nets already agree and no clock has risen.
    frozen_path = f"{args.scope}.{args.frozen_instance}"
    current_path = f"{args.scope}.{args.current_instance}"
    lines = [
        f"// Start state of {args.frozen_instance} from {args.current_instance}",
        "// Generated by tests/lockstep/start_state.py; do not edit",
        "`timescale 1ns/1ps",
        "",
        f"module {args.module};",
        "",
        "  int differing = 0;",
        "",
        "  // The two designs declare their state enumerations apart",
        "  // verilator lint_off ENUMVALUE",
        "  task copy_state();",
    ]
    for path in paired:
        lines.append(f"    {frozen_path}.{path} <= {current_path}.{path};")
    lines += [
        "  endtask",
        "  // verilator lint_on ENUMVALUE",
        "",
        "  task check(input string path, input bit differs);",
        "    if (differs) begin",
        "      differing++;",
        '      $display("LOCKSTEP START: %s differs after the copy", path);',
        "    end",
        "  endtask",
        "",
        "  initial begin",
    ]
    lines += ["    copy_state();", "    #1ps;"] * args.copies
    lines += ["    #1ps;"] * (2 - args.copies)
    for path in paired:
        unequal = "!=" if frozen[path].startswith("UNPACKARRAYDTYPE") else "!=="
        lines.append(f'    check("{path}", {frozen_path}.{path} {unequal} {current_path}.{path});')
    lines += [
        f'    $display("LOCKSTEP START: %0d of {len(paired)} state variables differ after the copy", differing);',
        "    if (differing > 0)",
        '      $error("lockstep: the two designs do not start from the same state");',
        "  end",
        "",
        "endmodule",
        "",
    ]
    args.out.write_text("\n".join(lines))

    # List what was and was not copied
    report = [f"paired {len(paired)} of the frozen design's {len(frozen)} state variables, copied "
              f"{args.copies} times",
              f"frozen state without a counterpart: {len(frozen_only)}",
              f"frozen state of another type in the current design: {len(retyped)}",
              f"current state without a counterpart: {len(current_only)}", ""]
    for title, paths in (("paired", paired), ("frozen only", frozen_only), ("other type", retyped),
                         ("current only", current_only)):
        report += [f"{title}:"] + [f"  {path}  {frozen.get(path, current.get(path))}" for path in paths] + [""]
    args.report.write_text("\n".join(report))
    print(f"start state: {report[0]}; {len(frozen_only)} frozen only, {len(retyped)} retyped, "
          f"{len(current_only)} current only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
