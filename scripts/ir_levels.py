#!/usr/bin/env python3
"""Static drop of the levels together at 1.25 times peak power."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

PEAK_MARGIN = 1.25
LIMIT_PCT = 2.0
SUPPLY_V = 1.2


class ReportError(Exception):
    pass


def read_drops(path):
    """Drop in percent of the supply and in mV for each rail of one run's report."""
    if not Path(path).is_file():
        raise ReportError(f"{path} is missing")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ReportError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check ended as {check.get('status')!r}")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        rail = item["name"][len("drop/"):]
        match = re.match(r"([-+\d.eE]+) % \(at most ([\d.eE+-]+)\), ([-+\d.eE]+) mV at (\S+)", item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise ReportError(f"{path}: no drop was measured on {rail}: {item.get('text')!r}")
        drops[rail] = {"pct": float(match.group(1)), "limit_pct": float(match.group(2)),
                       "mv": float(match.group(3)), "where": match.group(4)}
    if not drops:
        raise ReportError(f"{path}: the ir check names no rail")
    return report.get("name", Path(path).parent.name), drops


def read_voltages(path, nominal_v):
    """Instance, layer, place in um and drop in mV at each node of one rail's voltage file."""
    if not Path(path).is_file():
        raise ReportError(f"{path} is missing")
    nodes = []
    with open(path) as stream:
        header = stream.readline().strip().split(",")
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise ReportError(f"{path} has no voltage table header")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(map(math.isfinite, (x, y, volts))):
                    raise ValueError("not a number")
            except ValueError as error:
                raise ReportError(f"{path}:{number}: unreadable node ({error}): {line.strip()[:80]!r}")
            drop = nominal_v - volts if nominal_v > 0 else volts - nominal_v
            nodes.append((fields[0], fields[2], x, y, 1e3 * drop))
    if not nodes:
        raise ReportError(f"{path} holds no node")
    return nodes


def add_levels(partition_mv, top_mv_at_copies):
    """The partition's worst drop plus the top's drop at each copy, in mV and percent at 1.25 times peak."""
    sums = {}
    for copy, top_mv in top_mv_at_copies.items():
        total = PEAK_MARGIN * (partition_mv + top_mv)
        percent = 100 * total / (1e3 * SUPPLY_V)
        sums[copy] = {"partition_mv": PEAK_MARGIN * partition_mv, "top_mv": PEAK_MARGIN * top_mv,
                      "mv": total, "pct": percent, "pass": percent <= LIMIT_PCT}
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="report.json of each level's run")
    parser.add_argument("--result", help="file for the one-line verdict")
    arguments = parser.parse_args()

    verdict, figure = "fail", "not run"
    try:
        levels = []
        for path in arguments.report:
            print(f"ir levels: reading {path}")
            levels.append(read_drops(path))
        rails = sorted({rail for _, drops in levels for rail in drops})
        for name, drops in levels:
            if sorted(drops) != rails:
                raise ReportError(f"{name} has rails {', '.join(sorted(drops))}, other levels {', '.join(rails)}")

        # scale each level and add them up per rail
        print(f"{'rail':<6} {'level':<16} {'at peak %':>10} {'x1.25 %':>9} {'mV':>8}  worst instance")
        worst = 0.0
        misses = []
        for rail in rails:
            total = 0.0
            for name, drops in levels:
                drop = drops[rail]
                scaled = PEAK_MARGIN * drop["pct"]
                total += scaled
                print(f"{rail:<6} {name:<16} {drop['pct']:>10.3f} {scaled:>9.3f} {PEAK_MARGIN * drop['mv']:>8.2f}  {drop['where']}")
            print(f"{rail:<6} {'sum':<16} {'':>10} {total:>9.3f} {'':>8}  limit {LIMIT_PCT}%: {'pass' if total <= LIMIT_PCT else 'FAIL'}")
            worst = max(worst, total)
            if total > LIMIT_PCT:
                misses.append(rail)
        verdict = "pass" if not misses else "fail"
        figure = f"{worst:.3f}% at 1.25 times peak over {len(levels)} levels (limit {LIMIT_PCT}%)"
        if misses:
            figure += f"; over on {', '.join(misses)}"
    except ReportError as error:
        print(f"ir levels: ERROR: {error}")
        figure = str(error)

    print(f"ir levels: {verdict.upper()} ({figure})")
    if arguments.result:
        Path(arguments.result).write_text(f"{verdict}\t{figure}\n")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
