#!/usr/bin/env python3
"""Design file of a later release, naming the files of its patched copy."""

import argparse
import json
import os
import sys


def in_tree(tree, path):
    return os.path.join(tree, path)


def point_at_tree(design, tree, release):
    """Point a design file's sources, bench, cases and model at the copy."""
    design["files"] = [in_tree(tree, path) for path in design["files"]]
    design["inc"] = [in_tree(tree, path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [in_tree(tree, path) for path in bench["files"]]
    bench["inc"] = [in_tree(tree, path) for path in bench["inc"]]
    bench["data"] = [in_tree(tree, path) for path in bench["data"]]
    bench["plusargs"] = [f"{entry} +release={release}" for entry in bench["plusargs"]]
    paths = design["files"] + bench["files"] + bench["data"]
    if "model" in design:
        design["model"] = in_tree(tree, design["model"])
        paths.append(design["model"])
    return [path for path in paths if not os.path.exists(path)]


def write_design(tree, release, source, output):
    with open(os.path.join(tree, source)) as handle:
        design = json.load(handle)
    missing = point_at_tree(design, tree, release)
    if missing:
        print(f"release design: missing in the copy: {' '.join(missing)}", file=sys.stderr)
        return False
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"release design: {output} names {len(design['files'])} sources and "
          f"{len(design['bench']['plusargs'])} runs of release {release}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="patched copy of the sources")
    parser.add_argument("--release", required=True, help="release, as the bench's +release= takes it")
    parser.add_argument("--output", required=True, help="design file of the top")
    parser.add_argument("--pair-output", help="design file of the partition")
    args = parser.parse_args()

    written = write_design(args.tree, args.release, "design.json", args.output)
    if written and args.pair_output:
        written = write_design(args.tree, args.release, os.path.join("designs", "antenna_pair.json"),
                               args.pair_output)
    return 0 if written else 1


if __name__ == "__main__":
    sys.exit(main())
