#!/usr/bin/env python3
"""Stricter antenna check of a final GDS.

The kit's antenna deck counts a net as protected when a diode joins it on any
layer, even where only a higher metal joins the diode to the gate. Across a
hardened block's edge that hides the antennas of the lower layers. This script
derives a stricter deck from the kit's own deck at run time (never stored in
the repository): a diode protects a net only on the layers where it is already
joined, so every cumulative metal and via ratio is judged without protection
until the diode is reached.

The derived deck is written into the work folder, run with KLayout, and its
report read back. The result line is 'pass' when no marker's ratio is more
than a tenth above its rule's limit (220 against 200 for the metal ratio, 22
against 20 for the via ratio), and names every marker with its ratio and place. A missing report, an empty category
list or a marker without a ratio fails.
"""

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

# (pattern, replacement, expected count) on the kit's deck
SUBSTITUTIONS = [
    # the diode flag no longer excuses the net
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    # each layer's ratio sees the diode layer too
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    # and counts only while no diode is joined at that layer
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),
]

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"


def derive_deck(kit_deck, out_path):
    """Write the stricter deck; fail if the kit's deck does not match."""
    with open(kit_deck) as handle:
        text = handle.read()
    for pattern, replacement, expected in SUBSTITUTIONS:
        found = len(re.findall(pattern, text))
        if found != expected:
            raise SystemExit(f"strict antenna: ERROR: '{pattern}' found {found} times in {kit_deck}, expected {expected}")
        text = re.sub(pattern, lambda _match, rep=replacement: rep, text)
    # the deck finds its rule values beside itself
    script_dir = os.path.dirname(os.path.abspath(kit_deck))
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{script_dir}'", text,
                          flags=re.MULTILINE)
    if count == 0:
        raise SystemExit(f"strict antenna: ERROR: no script_dir line in {kit_deck}")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_report(path):
    """Return (categories, markers) of a KLayout report database.

    markers: list of (category, ratio or None, box text)."""
    tree = ElementTree.parse(path)
    root = tree.getroot()
    categories = []
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.append(name.strip("'"))
    markers = []
    items = root.find("items")
    if items is None:
        return categories, markers
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        place = ""
        for value in values:
            match = re.match(r"\s*(polygon|box|edge): *(.*)", value)
            if match:
                place = match.group(2)[:80]
                break
        ratio = marker_ratio(category, values)
        markers.append((category, ratio, place))
    return categories, markers


def marker_ratio(category, values):
    """The cumulative ratio that a marker of an Ant.b or Ant.d rule reports."""
    step = re.match(r"Ant\.([bd])_(\w+)", category)
    if not step:
        return None
    cumulative = {
        "b": {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"},
        "d": {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"},
    }[step.group(1)]
    key = cumulative.get(step.group(2))
    if key is None:
        return None
    for value in values:
        match = re.match(r"\s*\[#%s\] *\w*: *([0-9.eE+-]+)" % re.escape(key), value)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--result", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--metal-limit", type=float, default=200.0, help="the deck's cumulative metal ratio")
    parser.add_argument("--via-limit", type=float, default=20.0, help="the deck's cumulative via ratio")
    parser.add_argument("--stand", type=float, default=1.1, help="the share of the limit that may stand")
    parser.add_argument("--report-only", help="read an existing report instead of running the deck")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    report = args.report_only or os.path.join(args.work, f"{args.topcell}.lyrdb")
    seconds = 0.0
    if not args.report_only:
        kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECK)
        deck = os.path.join(args.work, "strict_antenna.drc")
        derive_deck(kit_deck, deck)
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
                   "-rd", f"log={os.path.abspath(os.path.join(args.work, 'strict_antenna.log'))}",
                   "-rd", f"threads={args.threads}"]
        print("strict antenna: " + " ".join(command), flush=True)
        start = time.time()
        status = subprocess.call(command, stdout=subprocess.DEVNULL)
        seconds = time.time() - start
        if status != 0:
            write(args.result, "fail", f"the deck stopped with status {status} after {seconds:.0f} s")
            return 1
    if not os.path.exists(report):
        write(args.result, "fail", f"no report {report}")
        return 1
    categories, markers = read_report(report)
    if not any(name.startswith("Ant.b") for name in categories):
        write(args.result, "fail", f"report {report} lists no Ant.b category, so the deck did not run through")
        return 1
    lines = []
    worst = {"b": 0.0, "d": 0.0}
    unread = 0
    over = 0
    for category, ratio, place in markers:
        if category.startswith(("Ant.b", "Ant.d")):
            if ratio is None:
                unread += 1
                lines.append(f"  {category}: ratio not read at {place}")
                continue
            kind = category[4]
            worst[kind] = max(worst[kind], ratio)
            limit = args.metal_limit if kind == "b" else args.via_limit
            if ratio > args.stand * limit:
                over += 1
            lines.append(f"  {category}: ratio {ratio:.1f} at {place}")
        else:
            over += 1
            lines.append(f"  {category}: marker at {place}")
    summary = (f"{len(markers)} markers, worst metal ratio {worst['b']:.1f} (limit {args.metal_limit:.0f}), "
               f"worst via ratio {worst['d']:.1f} (limit {args.via_limit:.0f}), {over} more than "
               f"{(args.stand - 1) * 100:.0f}% above, {unread} unread, {seconds:.0f} s")
    verdict = "pass" if over == 0 and unread == 0 else "fail"
    write(args.result, verdict, summary, lines)
    return 0 if verdict == "pass" else 1


def write(path, verdict, summary, lines=()):
    text = f"{verdict}\t{summary}\n" + "".join(line + "\n" for line in lines)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"strict antenna: {verdict.upper()}: {summary}")
    for line in list(lines)[:40]:
        print(line)


if __name__ == "__main__":
    sys.exit(main())
