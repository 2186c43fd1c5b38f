#!/usr/bin/env python3
# Design description of the lock revisions

import argparse
import json
import os
import sys

RELEASED_RUN = "+test=registers +seed=10"
LOCK_RUN = "+test=keylock +seed=10"


def moved(paths, source):
    if paths is None:
        return None
    return [f"{source}/{path}" if path.startswith(("rtl/", "tb/")) else path for path in paths]


def main():
    parser = argparse.ArgumentParser(
        description="Write the lock revisions' design.json from the released one, with the "
                    "RTL and bench files in the patched copy and the lock run in place of the "
                    "register run.")
    parser.add_argument("released", help="the released design.json")
    parser.add_argument("source", help="folder of the patched copy, from the project root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.released) as handle:
        design = json.load(handle)
    bench = design["bench"]

    # Take the design and bench files from the copy
    design["files"] = moved(design["files"], args.source)
    design["inc"] = moved(design["inc"], args.source)
    bench["files"] = moved(bench["files"], args.source)
    bench["inc"] = moved(bench["inc"], args.source)
    missing = [path for path in design["files"] + bench["files"] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"make_design: missing in the copy: {', '.join(missing)}")

    # Run the lock sequence in place of the register run
    runs = bench["plusargs"]
    if runs.count(RELEASED_RUN) != 1:
        sys.exit(f"make_design: {args.released} must have the run '{RELEASED_RUN}' once")
    runs[runs.index(RELEASED_RUN)] = LOCK_RUN

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"make_design: {args.output} with {len(design['files'])} design and {len(bench['files'])} bench "
          f"files from {args.source}, {len(runs)} runs")


if __name__ == "__main__":
    main()
