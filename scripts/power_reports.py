#!/usr/bin/env python3
"""Supply drop and current reports of both levels."""

import argparse
import hashlib
import json
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import electromigration  # noqa: E402
import ir_levels  # noqa: E402

PEAK_MARGIN = ir_levels.PEAK_MARGIN
SUPPLY_V = ir_levels.SUPPLY_V
NOMINAL_V = {"VDD": SUPPLY_V, "VSS": 0.0}
PHYSICAL_CELLS = re.compile(r"sg13g2_(fill|decap|antennanp)")
MAP_PX = 880
PICTURE_LIMIT_BYTES = 300_000


class InputError(Exception):
    pass


FAILURES = (InputError, ir_levels.ReportError, electromigration.InputError, ValueError, IndexError, StopIteration,
            OSError, json.JSONDecodeError)


def read_placement(def_file):
    """Die box in um and each component's master, place in um and orientation."""
    text = Path(def_file).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text, re.M)
    if not units or not area:
        raise InputError(f"{def_file} has no units or die area")
    scale = float(units.group(1))
    corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    xs, ys = [x for x, _ in corners], [y for _, y in corners]
    die = (min(xs), min(ys), max(xs), max(ys))
    components = {}
    for item in electromigration.def_section(text, "COMPONENTS") or []:
        words = item.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if place:
            components[words[1]] = (words[2], int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3))
        else:
            components[words[1]] = (words[2], None, None, None)
    if not components:
        raise InputError(f"{def_file} has no components")
    return die, components


def worst_node(nodes, components):
    """The node of most drop, and the nearest node of a cell that is not filler, decap or diode."""
    drops = np.array([node[4] for node in nodes])
    places = np.array([node[2:4] for node in nodes])
    worst = int(np.argmax(drops))
    cells = np.array([not PHYSICAL_CELLS.match(components.get(node[0], ("",))[0]) for node in nodes])
    nearest = None
    if cells.any():
        distance = np.hypot(*(places - places[worst]).T)
        distance[~cells] = np.inf
        nearest = nodes[int(np.argmin(distance))]
    return nodes[worst], nearest


def read_run(name, folder, lefs, nets):
    """Drop and current figures of one level's sign-off run."""
    folder = Path(folder)
    if not folder.is_dir():
        raise InputError(f"run folder {folder} is missing")
    report_path = folder / "report.json"
    _, report_drops = ir_levels.read_drops(report_path)
    report = json.loads(report_path.read_text())
    def_file = folder / "layout" / "final.def"
    if not def_file.is_file():
        raise InputError(f"{def_file} is missing")

    print(f"power reports: {name}: reading {def_file}", flush=True)
    level = electromigration.read_level(def_file, lefs, nets)
    die, components = read_placement(def_file)
    run = {"name": name, "folder": folder, "report": report, "die": die, "components": components,
           "blocks": level["blocks"], "layers": level["layers"], "rails": {}, "warnings": []}

    for net in nets:
        if net not in NOMINAL_V:
            raise InputError(f"no nominal voltage is known for {net}")
        if net not in report_drops:
            raise InputError(f"{report_path} gives no drop on {net}")
        voltages = folder / "ir" / f"{net}.voltage.csv"
        print(f"power reports: {name} {net}: reading {voltages}", flush=True)
        nodes = ir_levels.read_voltages(voltages, NOMINAL_V[net])
        worst, nearest = worst_node(nodes, components)

        # Stop when the voltages disagree with the report, as they do when a new run replaces the folder meanwhile.
        stated = report_drops[net]["mv"]
        if abs(worst[4] - stated) > 0.01 * stated + 0.002:
            raise InputError(f"{voltages} has its worst drop at {worst[4]:.4g} mV, but {report_path} states "
                             f"{stated:.4g} mV")

        try:
            items = electromigration.judge_supply(name, def_file, folder / "ir", net, level)
        except ValueError as error:
            raise InputError(f"{folder / 'ir' / (net + '.current.csv')}: unreadable row ({error})")
        run["rails"][net] = {"nodes": nodes, "worst": worst, "nearest": nearest,
                             "currents": electromigration.worst_by_layer(items, level["layers"])}
    return run


def check_abstract(top, name, abstract, tech_lef):
    """Warn when the partition's abstract has changed since the top's run in its size or supply pins."""
    recorded = {Path(key).name: value for key, value in top["report"].get("inputs", {}).items()}
    if recorded.get(Path(abstract).name) in (None, hashlib.sha256(Path(abstract).read_bytes()).hexdigest()):
        return

    # The run keeps its own copy of the view under another macro name.
    view = top["folder"] / "macros" / name / "signoff_view.lef"
    if view.is_file():
        kept = list(electromigration.read_lef([tech_lef, view])[2].values())
        now = electromigration.read_lef([tech_lef, abstract])[2].get(name)
        if len(kept) == 1 and now and (kept[0]["size"], kept[0]["shapes"]) == (now["size"], now["shapes"]):
            print(f"power reports: {abstract} has changed since the run, but not in its size or supply pins")
            return
    top["warnings"].append(f"{abstract} has changed since the run, so the current check may have taken other "
                           "supply pins of the partition than the run")
    print(f"power reports: WARNING: {top['warnings'][-1]}")


def levels_added(partition, top, nets):
    """Each copy's sum of the partition's worst drop and the top's drop at that copy."""
    copies = {name: entry for name, entry in top["components"].items() if entry[0] == partition["name"]}
    if not copies:
        raise InputError(f"{top['name']} places no copy of {partition['name']}")
    unplaced = sorted(name for name, entry in copies.items() if entry[3] not in electromigration.ORIENTATIONS)
    if unplaced:
        raise InputError(f"{', '.join(unplaced)} of {top['name']} has no placement")
    width = partition["die"][2] - partition["die"][0]
    height = partition["die"][3] - partition["die"][1]
    added = {}
    for net in nets:
        at_copies = {node[0]: node[4] for node in top["rails"][net]["nodes"] if node[0] in copies}
        missing = sorted(set(copies) - set(at_copies))
        if missing:
            raise InputError(f"the {top['name']} voltage file of {net} has no node of {', '.join(missing)}")
        worst = partition["rails"][net]["worst"]
        sums = ir_levels.add_levels(worst[4], {copy: at_copies[copy] for copy in sorted(copies)})

        # where the partition's worst point lands in the top
        for copy, row in sums.items():
            _, x0, y0, orientation = copies[copy]
            dx, dy = electromigration.ORIENTATIONS[orientation](worst[2] - partition["die"][0],
                                                                 worst[3] - partition["die"][1], width, height)
            row["place"] = (x0 + dx, y0 + dy)
        bound_mv = PEAK_MARGIN * (worst[4] + top["rails"][net]["worst"][4])
        added[net] = {"copies": sums, "bound_pct": 100 * bound_mv / (1e3 * SUPPLY_V)}
    return added


# Picture

FONT = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11110 10001 10001 10001 10001 10001 11110", "S": "01111 10000 10000 01110 00001 00001 11110",
    "x": "00000 00000 10001 01010 00100 01010 10001",
}
WHITE, BLACK, BLOCK_FILL, BLOCK_EDGE = 0, 1, 2, 3
FIRST_COLOUR = 16
COLOUR_STOPS = np.array([(48, 18, 59), (70, 107, 227), (40, 187, 236), (50, 241, 152), (164, 252, 60),
                         (237, 208, 58), (251, 128, 34), (210, 48, 5), (122, 4, 3)], float)


def palette():
    steps = 256 - FIRST_COLOUR
    position = np.linspace(0, len(COLOUR_STOPS) - 1, steps)
    low = np.floor(position).astype(int).clip(0, len(COLOUR_STOPS) - 2)
    share = (position - low)[:, None]
    colours = (1 - share) * COLOUR_STOPS[low] + share * COLOUR_STOPS[low + 1]
    fixed = [(255, 255, 255), (0, 0, 0), (222, 222, 222), (140, 140, 140)] + [(0, 0, 0)] * (FIRST_COLOUR - 4)
    return bytes(value for colour in fixed for value in colour) + colours.round().astype(np.uint8).tobytes()


def write_png(path, pixels, colours):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    height, width = pixels.shape
    rows = np.hstack([np.zeros((height, 1), np.uint8), pixels]).tobytes()
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
                           + chunk(b"PLTE", colours) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_text(pixels, text, left, top, size=2):
    for index, character in enumerate(text):
        glyph = np.array([[bit == "1" for bit in row] for row in FONT[character].split()])
        glyph = glyph.repeat(size, 0).repeat(size, 1)
        x = left + index * 6 * size
        pixels[top:top + glyph.shape[0], x:x + glyph.shape[1]][glyph] = BLACK


def draw_map(path, run, net):
    """Drop over the die at every node of the voltage file, with a scale in mV and the worst node ringed."""
    x0, y0, x1, y1 = run["die"]
    scale = MAP_PX / max(x1 - x0, y1 - y0)
    width, height = math.ceil((x1 - x0) * scale - 1e-6), math.ceil((y1 - y0) * scale - 1e-6)
    margin, title, legend = 16, 30, 64
    pixels = np.full((title + height + legend, width + 2 * margin), WHITE, np.uint8)

    def to_pixels(x, y):
        column = np.clip(((np.asarray(x) - x0) * scale).astype(int), 0, width - 1)
        row = np.clip(height - 1 - ((np.asarray(y) - y0) * scale).astype(int), 0, height - 1)
        return row, column

    # macro and partition outlines
    inside_blocks = np.zeros((height, width), bool)
    for block in run["blocks"]:
        top_row, left = to_pixels(block[0], block[3])
        bottom_row, right = to_pixels(block[2], block[1])
        inside_blocks[top_row:bottom_row + 1, left:right + 1] = True

    # worst drop per pixel, spread over the gaps between rows; the first pass also enlarges the pin nodes of blocks
    nodes = run["rails"][net]["nodes"]
    drops = np.array([node[4] for node in nodes]) * PEAK_MARGIN
    rows, columns = to_pixels([node[2] for node in nodes], [node[3] for node in nodes])
    grid = np.full((height, width), -np.inf)
    np.maximum.at(grid, (rows, columns), drops)
    for index in range(3):
        spread = grid.copy()
        spread[1:] = np.maximum(spread[1:], grid[:-1])
        spread[:-1] = np.maximum(spread[:-1], grid[1:])
        spread[:, 1:] = np.maximum(spread[:, 1:], grid[:, :-1])
        spread[:, :-1] = np.maximum(spread[:, :-1], grid[:, 1:])
        empty = np.isinf(grid)
        if index:
            empty &= ~inside_blocks
        grid[empty] = spread[empty]

    # colours, blocks and die outline
    low, high = float(drops.min()), float(drops.max())
    span = max(high - low, 1e-9)
    area = np.where(inside_blocks, BLOCK_FILL, WHITE).astype(np.uint8)
    filled = np.isfinite(grid)
    area[filled] = FIRST_COLOUR + np.round((grid[filled] - low) / span * (255 - FIRST_COLOUR)).astype(np.uint8)
    edges = inside_blocks & ~(np.roll(inside_blocks, 1, 0) & np.roll(inside_blocks, -1, 0)
                              & np.roll(inside_blocks, 1, 1) & np.roll(inside_blocks, -1, 1))
    area[edges] = BLOCK_EDGE
    area[[0, -1], :] = BLACK
    area[:, [0, -1]] = BLACK
    pixels[title:title + height, margin:margin + width] = area

    # worst node
    worst = run["rails"][net]["worst"]
    centre_row, centre_column = to_pixels(worst[2], worst[3])
    row_grid, column_grid = np.ogrid[:height, :width]
    distance = np.hypot(row_grid - centre_row, column_grid - centre_column)
    area = pixels[title:title + height, margin:margin + width]
    area[np.abs(distance - 10) < 1.3] = BLACK
    area[np.abs(distance - 7.5) < 1.0] = WHITE
    area[distance < 1.5] = BLACK

    # scale bar in mV
    bar_width = min(width, 400)
    bar_top = title + height + 10
    pixels[bar_top:bar_top + 14, margin:margin + bar_width] = (
        FIRST_COLOUR + np.linspace(0, 255 - FIRST_COLOUR, bar_width).round().astype(np.uint8))
    pixels[[bar_top - 1, bar_top + 14], margin - 1:margin + bar_width + 1] = BLACK
    pixels[bar_top - 1:bar_top + 15, [margin - 1, margin + bar_width]] = BLACK
    labels = [f"{low:.3f}", f"{(low + high) / 2:.3f}", f"{high:.3f} mV"]
    for share, label in zip((0.0, 0.5, 1.0), labels):
        draw_text(pixels, label, margin + int(share * (bar_width - len(label) * 12)), bar_top + 22)
    draw_text(pixels, f"{net} x1.25", margin, 8)

    write_png(path, pixels, palette())
    size = Path(path).stat().st_size
    if size > PICTURE_LIMIT_BYTES:
        raise InputError(f"{path} is {size} bytes, over {PICTURE_LIMIT_BYTES}")
    return size


# Reports

def place_text(node):
    return f"({node[2]:.2f}, {node[3]:.2f}) {node[1]}"


def instance_text(node, nearest, components):
    def named(node):
        return f"{node[0].replace(chr(92), '')} ({components.get(node[0], ('?',))[0]})"

    if nearest is None or nearest[0] == node[0]:
        return named(node)
    return f"{named(node)}, next to {named(nearest)}"


def write_report(path, run, added, nets, pictures):
    components = run["components"]
    power = run["report"].get("checks", {}).get("power", {}).get("figures", {}).get("power_mw", {}).get("value")
    lines = [f"Power report of {run['name']}, sign-off run {run['folder']} (verdict {run['report'].get('verdict')})",
             "",
             "Workload: the run's own, which is the peak (a full slot of sixteen 16QAM users, with sample writes,",
             "snapshots and tap output all active)" + (f", {power:.2f} mW." if power is not None else "."),
             f"Every figure is {PEAK_MARGIN} times the run's static solution, which is linear in the currents.",
             f"Supply {SUPPLY_V} V. Limits: {ir_levels.LIMIT_PCT}% drop with the levels added, "
             "100% of half the LEF's DC limit.",
             "",
             "Worst static drop",
             f"{'rail':<5} {'mV at peak':>10} {'mV':>8} {'%':>7}  {'place (um) and layer':<28} instance"]
    for net in nets:
        worst, nearest = run["rails"][net]["worst"], run["rails"][net]["nearest"]
        scaled = PEAK_MARGIN * worst[4]
        lines.append(f"{net:<5} {worst[4]:>10.3f} {scaled:>8.3f} {100 * scaled / (1e3 * SUPPLY_V):>7.4f}  "
                     f"{place_text(worst):<28} {instance_text(worst, nearest, components)}")

    lines += ["", "Drop with the levels added: the partition's worst drop plus the top's drop at each copy",
              f"{'rail':<5} {'copy':<10} {'partition mV':>12} {'top mV':>8} {'sum mV':>8} {'sum %':>7}  "
              f"{'partition worst in the top (um)':<32} status"]
    for net in nets:
        for copy, row in added[net]["copies"].items():
            lines.append(f"{net:<5} {copy:<10} {row['partition_mv']:>12.3f} {row['top_mv']:>8.3f} {row['mv']:>8.3f} "
                         f"{row['pct']:>7.4f}  {'(%.2f, %.2f)' % row['place']:<32} {'pass' if row['pass'] else 'FAIL'}")
    for net in nets:
        lines.append(f"{net}: both levels' worst drops added regardless of place give {added[net]['bound_pct']:.4f}%.")

    lines += ["", "Current against half the LEF's DC limit, worst element of each layer",
              f"{'net':<5} {'layer':<10} {'use':>7} {'mA':>9} {'limit mA':>9}  {'element':<60} status"]
    for net in nets:
        for layer, item in run["rails"][net]["currents"]:
            if item is None:
                lines.append(f"{net:<5} {layer:<10} {'-':>7} {'-':>9} {'-':>9}  {'no supply element':<60} -")
                continue
            use, _, current, limit, where = item
            lines.append(f"{net:<5} {layer:<10} {use:>7.1%} {current:>9.4f} {limit:>9.4f}  {where:<60} "
                         f"{'pass' if use <= 1 else 'FAIL'}")

    if run["warnings"]:
        lines += ["", "Warnings"] + [f"  {warning}" for warning in run["warnings"]]
    lines += ["", "Drop maps"] + [f"  {picture.name} ({size // 1000} kB)" for picture, size in pictures]
    checks = run["report"].get("checks", {})
    notes = [note for check in ("ir", "power") for note in checks.get(check, {}).get("notes", [])]
    if notes:
        lines += ["", "Notes of the run"] + [f"  {note}" for note in notes]
    Path(path).write_text("\n".join(lines) + "\n")


def verdicts(runs, added, nets):
    """One line per level and rail and the misses over all."""
    rows, misses = [], []
    for run in runs:
        for net in nets:
            worst = run["rails"][net]["worst"]
            judged = [item for _, item in run["rails"][net]["currents"] if item is not None]
            current = max(judged)
            added_pct = max(row["pct"] for row in added[net]["copies"].values())
            over = [f"{run['name']} {net} {item[1]} at {item[0]:.1%}" for item in judged if item[0] > 1]
            if added_pct > ir_levels.LIMIT_PCT:
                over.insert(0, f"{net} drop with the levels added at {added_pct:.3f}%")
            misses += [miss for miss in over if miss not in misses]
            scaled = PEAK_MARGIN * worst[4]
            rows.append(f"{run['name']:<14} {net:<5} {scaled:>8.3f} {100 * scaled / (1e3 * SUPPLY_V):>7.4f} "
                        f"{added_pct:>10.4f} {current[0]:>8.1%} {current[1]:<10} {'pass' if not over else 'FAIL'}")
    return rows, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="NAME=RUN of the hardened partition")
    parser.add_argument("--top", required=True, help="NAME=RUN of the top")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and memories")
    parser.add_argument("--partition-lef", required=True, help="the partition's abstract, read for the top")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = out / "summary.rpt"
    header = (f"Power at {PEAK_MARGIN} times peak, {SUPPLY_V} V supply, limits {ir_levels.LIMIT_PCT}% drop with the "
              "levels added and 100% of half the DC limit")
    try:
        levels = []
        top_lefs = arguments.lef + [arguments.partition_lef]
        for given, lefs in ((arguments.partition, arguments.lef), (arguments.top, top_lefs)):
            name, separator, folder = given.partition("=")
            if not separator or not name or not folder:
                raise InputError(f"{given!r} is not NAME=RUN")
            levels.append(read_run(name, folder, lefs, arguments.net))
        partition, top = levels

        check_abstract(top, partition["name"], arguments.partition_lef, arguments.lef[0])
        added = levels_added(partition, top, arguments.net)

        for run in levels:
            pictures = []
            for net in arguments.net:
                picture = out / f"{run['name']}-drop-{net}.png"
                print(f"power reports: {run['name']} {net}: drawing {picture}", flush=True)
                pictures.append((picture, draw_map(picture, run, net)))
            write_report(out / f"{run['name']}.rpt", run, added, arguments.net, pictures)
            print(f"power reports: {run['name']}: wrote {out / (run['name'] + '.rpt')}")

        rows, misses = verdicts(levels, added, arguments.net)
        verdict = "FAIL" if misses else "PASS"
        table = [f"{'level':<14} {'rail':<5} {'drop mV':>8} {'drop %':>7} {'added %':>10} {'current':>8} "
                 f"{'layer':<10} status"] + rows
        runs = ", ".join(f"{run['name']} from {run['folder']}" for run in levels)
        lines = [header, f"Runs: {runs}",
                 "Added is the worst copy's drop with the levels added. Current is the worst element's share of "
                 "half the LEF's DC limit.", ""] + table + [""]
        lines += [f"warning: {warning}" for run in levels for warning in run["warnings"]]
        lines += [f"over: {miss}" for miss in misses] + [f"power reports: {verdict}"]
    except FAILURES as error:
        verdict = "FAIL"
        print(f"power reports: ERROR: {error}")
        lines = [header, f"power reports: FAIL ({error})"]
    summary.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
