#!/usr/bin/env python3
"""Content stamp of a stage's inputs, for make."""

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite STAMP only when the inputs' content changes, so that "
                    "make reruns a stage on new content and not on new dates.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="a setting that counts as an input")
    args = parser.parse_args()

    entries = {}
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp: missing input {path}")
        entries[path] = digest(path)
    for index, text in enumerate(args.text):
        entries[f"text {index}"] = hashlib.sha256(text.encode()).hexdigest()
    content = json.dumps(entries, indent=1, sort_keys=True) + "\n"

    old = {}
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            try:
                old = json.load(handle)
            except json.JSONDecodeError:
                old = {}
    if old == entries:
        return
    changed = sorted(key for key in set(old) | set(entries) if old.get(key) != entries.get(key))
    name = os.path.basename(os.path.dirname(args.stamp)) or args.stamp
    shown = ", ".join(changed[:5]) + (f" and {len(changed) - 5} more" if len(changed) > 5 else "")
    print(f"stamp: {name} inputs changed: {shown}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    temporary = args.stamp + ".new"
    with open(temporary, "w") as handle:
        handle.write(content)
    os.replace(temporary, args.stamp)


if __name__ == "__main__":
    main()
