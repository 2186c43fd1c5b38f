#!/usr/bin/env python3
# Module renaming for the lockstep build
import argparse
import re
import sys
from pathlib import Path

DECLARATION = re.compile(r"^(\s*module\s+)(\w+)\b", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser(description="Prefix the modules that a set of RTL files declares, in place.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--only", action="append", help="rename this module alone; may be given again")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    # Collect the declared modules
    texts = {path: path.read_text() for path in args.files}
    declared = sorted({name for text in texts.values() for _, name in DECLARATION.findall(text)})
    names = args.only if args.only else declared
    missing = sorted(set(names) - set(declared))
    if missing:
        print(f"rename: not declared in the files: {' '.join(missing)}")
        return 1

    # Rename declarations and instantiations, never comments or signals
    alternatives = "|".join(re.escape(name) for name in names)
    instance = re.compile(rf"^(\s*)({alternatives})(?=\s*(?:#\s*\(|[A-Za-z_]\w*\s*\())", re.MULTILINE)
    declaration = re.compile(rf"^(\s*module\s+)({alternatives})\b", re.MULTILINE)
    counts = {"declarations": 0, "instances": 0}
    for path, text in texts.items():
        text, found = declaration.subn(rf"\g<1>{args.prefix}\g<2>", text)
        counts["declarations"] += found
        text, found = instance.subn(rf"\g<1>{args.prefix}\g<2>", text)
        counts["instances"] += found
        path.write_text(text)

    if counts["declarations"] != len(names):
        print(f"rename: {counts['declarations']} declarations renamed, expected {len(names)}")
        return 1
    print(f"rename: prefix {args.prefix} on {len(names)} of {len(declared)} modules, "
          f"{counts['instances']} instantiations changed in {len(texts)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
