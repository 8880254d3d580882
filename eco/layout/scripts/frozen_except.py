#!/usr/bin/env python3
"""Write the ECO's own cells into a sign-off configuration's [frozen] except list.

The list stands between two marker lines in the configuration and is
rewritten from the names that the ECO stage reports (the gates that its sweep
removed and the cells that its finish steps moved), so that the frozen check
lets through exactly those cells and no others. With --check the script only
compares and fails when the list is stale.
"""

import argparse
import sys

BEGIN = "# begin ECO cells: written by scripts/frozen_except.py from the ECO stage's reports; do not edit"
END = "# end ECO cells"


def block(names):
    lines = [BEGIN, "except = ["]
    lines += [f'  "{name}",' for name in names]
    lines += ["]", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--names", nargs="+", required=True, help="files with one cell name a line")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    names = set()
    for path in args.names:
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    for name in names:
        if '"' in name or "\\" in name:
            raise SystemExit(f"frozen_except: cannot write the name {name!r}")
    text = open(args.config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        raise SystemExit(f"frozen_except: {args.config} needs one pair of marker lines")
    start = text.index(BEGIN)
    end = text.index(END) + len(END) + 1
    updated = text[:start] + block(sorted(names)) + text[end:]
    if args.check:
        if updated != text:
            print(f"frozen_except: {args.config} does not list the {len(names)} cells of the reports")
            return 1
        print(f"frozen_except: {args.config} lists the {len(names)} cells of the reports")
        return 0
    with open(args.config, "w") as handle:
        handle.write(updated)
    print(f"frozen_except: {len(names)} cells written into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
