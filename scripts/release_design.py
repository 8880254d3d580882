#!/usr/bin/env python3
"""Design file of a later release, naming the files of its patched copy."""

import argparse
import json
import os
import sys


def in_tree(tree, path):
    return os.path.join(tree, path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="patched copy of the sources")
    parser.add_argument("--release", required=True, help="release, as the bench's +release= takes it")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tree, "design.json")) as handle:
        design = json.load(handle)

    # point the sources, bench, cases and model at the copy
    design["files"] = [in_tree(args.tree, path) for path in design["files"]]
    design["inc"] = [in_tree(args.tree, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [in_tree(args.tree, path) for path in bench["files"]]
    bench["inc"] = [in_tree(args.tree, path) for path in bench["inc"]]
    bench["data"] = [in_tree(args.tree, path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +release={args.release}" for entry in bench["plusargs"]]
    design["model"] = in_tree(args.tree, design["model"])

    missing = [path for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]
               if not os.path.exists(path)]
    if missing:
        print(f"release design: missing in the copy: {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"release design: {args.output} names {len(design['files'])} sources and "
          f"{len(bench['plusargs'])} runs of release {args.release}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
