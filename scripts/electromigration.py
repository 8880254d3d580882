#!/usr/bin/env python3
"""Supply current density against the derated DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

PEAK_MARGIN = 1.25
LIMIT_SHARE = 0.5
BIN_UM = 20.0
TOLERANCE_UM = 0.01
NEAREST_VIA_UM = 35.0
SHOWN_PER_LAYER = 3

# DEF orientation as a map of a macro's local (x, y, width, height) to placed offsets
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}

# DEF orientation of a pin's shapes about its location
PIN_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class InputError(Exception):
    pass


def read_lef(paths):
    """Layer kinds and DC limits, via cut counts and the supply pin shapes of cells and macros."""
    layers, vias, macros = {}, {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise InputError(f"{path} is missing")
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
            if not kind or kind.group(1) not in ("ROUTING", "CUT"):
                continue
            layer = {"type": kind.group(1)}
            density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]+);", match.group(2))
            if density:
                value = density.group(1).split()
                if len(value) != 1:
                    raise InputError(f"{path}: {match.group(1)} has a DC limit table, which is not read")
                layer["dc_limit"] = float(value[0])
            layers[match.group(1)] = layer
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M | re.I):
            cuts = defaultdict(int)
            current = None
            for line in match.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"] and current:
                    cuts[current] += 1
            vias[match.group(1)] = dict(cuts)
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            shapes = []
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", match.group(2), re.S):
                if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer:
                        shapes.append((layer, *map(float, words[1:5])))
            block = re.search(r"^\s*CLASS\s+BLOCK", match.group(2), re.M) is not None
            if size and (shapes or block):
                macros[match.group(1)] = {"size": (float(size.group(1)), float(size.group(2))), "shapes": shapes,
                                          "block": block}
    return layers, vias, macros


def def_section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        return None
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path, layers, vias, macros, nets):
    """Wire rectangles and via cuts of the supply nets, and the supply pins of placed cells, all in um."""
    if not Path(path).is_file():
        raise InputError(f"{path} is missing")
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise InputError(f"{path} has no units")
    scale = float(units.group(1))
    for item in def_section(text, "VIAS") or []:
        words = item.split()
        cut = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", item)
        rowcol = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", item)
        if cut and rowcol:
            vias[words[1]] = {cut.group(1): int(rowcol.group(1)) * int(rowcol.group(2))}
        elif cut:
            vias[words[1]] = {cut.group(1): 1}
        else:
            counts = defaultdict(int)
            for layer in re.findall(r"\+\s+RECT\s+(\S+)", item):
                counts[layer] += 1
            vias[words[1]] = dict(counts)

    special = def_section(text, "SPECIALNETS")
    if special is None:
        raise InputError(f"{path} has no SPECIALNETS section")
    wires = {net: [] for net in nets}
    placed_vias = {net: [] for net in nets}
    for item in special:
        name = item.split()[1]
        if name not in nets:
            continue
        item = re.sub(r"\+\s+(USE|SOURCE|WEIGHT|PATTERN|ORIGINAL|ESTCAP|FIXEDBUMP|VOLTAGE)\s+\S+", " ", item)
        for part in re.split(r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+|\bNEW\s+", item)[1:]:
            words = re.sub(r"\+\s+(SHAPE|STYLE|MASK)\s+\S+", " ", part).replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], float(words[1]) / scale
            points, index, previous = [], 2, None
            while index < len(words):
                if words[index] == "(":
                    x = previous[0] if words[index + 1] == "*" else float(words[index + 1]) / scale
                    y = previous[1] if words[index + 2] == "*" else float(words[index + 2]) / scale
                    previous = (x, y)
                    points.append(previous)
                    index = words.index(")", index) + 1
                elif words[index] in ("+", "RECT", "POLYGON"):
                    raise InputError(f"{path}: {name} has a shape that is not read: {part[:80]}")
                else:
                    via = words[index]
                    if via not in vias:
                        raise InputError(f"{path}: via {via} of {name} is defined nowhere")
                    repeat = (1, 1, 0.0, 0.0)
                    if index + 1 < len(words) and words[index + 1] == "DO":
                        repeat = (int(words[index + 2]), int(words[index + 4]),
                                  float(words[index + 6]) / scale, float(words[index + 7]) / scale)
                        index += 7
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            x = previous[0] + column * repeat[2]
                            y = previous[1] + row * repeat[3]
                            for cut_layer, cuts in vias[via].items():
                                if layers.get(cut_layer, {}).get("type") == "CUT":
                                    placed_vias[name].append((cut_layer, x, y, cuts, via))
                    index += 1
            half = width / 2
            for start, end in zip(points, points[1:]):
                wires[name].append((layer, min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                    max(start[0], end[0]) + half, max(start[1], end[1]) + half))

    # The solver turns the block's own supply pins into wires, so they count as stripes.
    for item in def_section(text, "PINS") or []:
        net = re.search(r"\+\s+NET\s+(\S+)", item)
        if not net or net.group(1) not in nets:
            continue
        for port in re.split(r"\+\s+PORT\b", item):
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not place:
                continue
            turn = PIN_ORIENTATIONS[place.group(3)]
            for layer, *corners in re.findall(r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                a = turn(int(corners[0]), int(corners[1]))
                b = turn(int(corners[2]), int(corners[3]))
                x, y = int(place.group(1)), int(place.group(2))
                left, right = sorted((x + a[0], x + b[0]))
                low, high = sorted((y + a[1], y + b[1]))
                wires[net.group(1)].append((layer, left / scale, low / scale, right / scale, high / scale))

    # supply pin shapes of placed cells and macros
    pins, blocks = [], []
    for item in def_section(text, "COMPONENTS") or []:
        words = item.split()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", item)
        if place and words[2] in macros:
            macro = macros[words[2]]
            x0, y0 = int(place.group(1)) / scale, int(place.group(2)) / scale
            width, height = macro["size"]
            turn = ORIENTATIONS[place.group(3)]
            if macro["block"]:
                across, up = (height, width) if place.group(3) in ("W", "E", "FW", "FE") else (width, height)
                blocks.append((x0, y0, x0 + across, y0 + up))
            for layer, left, low, right, high in macro["shapes"]:
                a = turn(left, low, width, height)
                b = turn(right, high, width, height)
                pins.append((layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]), x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
    return wires, placed_vias, pins, blocks


class Bins:
    """Rectangles or points by layer in square bins, for lookups near a point."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, layer, box, entry):
        for i in range(int(box[0] // BIN_UM), int(box[2] // BIN_UM) + 1):
            for j in range(int(box[1] // BIN_UM), int(box[3] // BIN_UM) + 1):
                self.bins[(layer, i, j)].append(entry)

    def near(self, layer, x, y):
        return self.bins.get((layer, int(x // BIN_UM), int(y // BIN_UM)), [])


def inside(box, x, y):
    return box[0] - TOLERANCE_UM <= x <= box[2] + TOLERANCE_UM and box[1] - TOLERANCE_UM <= y <= box[3] + TOLERANCE_UM


def judge_net(net, segments_path, wires, placed_vias, pins, blocks, layers):
    """Use of the derated limit for each wire and via, the segments into pins and those inside macros."""
    wire_bins, via_bins, pin_bins = Bins(), Bins(), Bins()
    for wire in wires:
        wire_bins.add(wire[0], wire[1:5], wire)
    for via in placed_vias:
        reach = NEAREST_VIA_UM
        via_bins.add(via[0], (via[1] - reach, via[2] - reach, via[1] + reach, via[2] + reach), via)
    for pin in pins:
        pin_bins.add(pin[0], pin[1:5], pin)
    cut_between = {}
    names = list(layers)
    for index, name in enumerate(names):
        if layers[name]["type"] == "CUT" and 0 < index < len(names) - 1:
            cut_between[(names[index - 1], names[index + 1])] = name

    items, on_pins, in_blocks, unmatched = [], 0, [], []
    elements = defaultdict(float)
    with open(segments_path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7 or "Current" not in header[6]:
            raise InputError(f"{segments_path} has no current table header")
        for row in reader:
            if len(row) != 7:
                raise InputError(f"{segments_path}: unreadable row {row}")
            layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
            milliamperes = abs(amperes) * 1e3 * PEAK_MARGIN
            if layer0 != layer1:
                pair = tuple(sorted((layer0, layer1), key=names.index))
                cut = cut_between.get(pair)
                if cut is None:
                    raise InputError(f"{segments_path}: no cut layer between {layer0} and {layer1}")
                lower = (x0, y0) if names.index(layer0) < names.index(layer1) else (x1, y1)
                if not via_bins.near(cut, *lower):
                    unmatched.append(row)
                    continue
                elements[(cut, *lower)] += milliamperes
                continue

            found = [wire for wire in wire_bins.near(layer0, x0, y0)
                     if inside(wire[1:5], x0, y0) and inside(wire[1:5], x1, y1)]

            # a segment across the joint of two wires takes the narrower one
            if not found:
                first = [wire for wire in wire_bins.near(layer0, x0, y0) if inside(wire[1:5], x0, y0)]
                second = [wire for wire in wire_bins.near(layer0, x1, y1) if inside(wire[1:5], x1, y1)]
                if first and second:
                    found = [min(first + second, key=lambda wire: min(wire[3] - wire[1], wire[4] - wire[2]))]

            # leave out the solver's own model inside a macro
            if not found and any(inside(block, x0, y0) and inside(block, x1, y1) for block in blocks):
                in_blocks.append(milliamperes)
                continue

            # leave out taps into the pins of cells and macros
            if not found:
                ends_on_metal = all(
                    any(inside(shape[1:5], x, y) for shape in wire_bins.near(layer0, x, y) + pin_bins.near(layer0, x, y))
                    for x, y in ((x0, y0), (x1, y1)))
                if ends_on_metal:
                    on_pins += 1
                else:
                    unmatched.append(row)
                continue

            # the cross-section is the wire's extent across the segment's direction
            horizontal = abs(y1 - y0) <= abs(x1 - x0)
            width = max((wire[4] - wire[2]) if horizontal else (wire[3] - wire[1]) for wire in found)
            if "dc_limit" not in layers[layer0]:
                raise InputError(f"{layer0} has no DC current limit in the LEF")
            limit = LIMIT_SHARE * layers[layer0]["dc_limit"] * width
            items.append((milliamperes / limit, layer0, milliamperes, limit, f"{width:.2f} um wide at ({x0:.2f}, {y0:.2f})"))

    # The solver joins the layers at its own nodes, which can lie some way from
    # the vias, and it joins all the cuts of an array near a node into its
    # elements. The elements are summed at their node on the lower layer, each
    # via is given to the node nearest to it, and a node's current is shared
    # over the cuts given to it. A node that no via is nearest to puts its whole
    # current on the via nearest to it.
    element_bins = Bins()
    for key in elements:
        reach = NEAREST_VIA_UM
        element_bins.add(key[0], (key[1] - reach, key[2] - reach, key[1] + reach, key[2] + reach), key)
    members = defaultdict(list)
    for via in placed_vias:
        nearby = [key for key in set(element_bins.near(via[0], via[1], via[2]))
                  if math.dist(key[1:3], via[1:3]) <= NEAREST_VIA_UM]
        if nearby:
            members[min(nearby, key=lambda key: math.dist(key[1:3], via[1:3]))].append(via)
    via_currents = defaultdict(float)
    for key, milliamperes in elements.items():
        group = members.get(key)
        if not group:
            _, via = min((math.dist(key[1:3], via[1:3]), via) for via in via_bins.near(key[0], *key[1:3]))
            via_currents[via] += milliamperes
            continue
        cuts = sum(via[3] for via in group)
        for via in group:
            via_currents[via] += milliamperes * via[3] / cuts
    for via, milliamperes in via_currents.items():
        cut = via[0]
        if "dc_limit" not in layers[cut]:
            raise InputError(f"{cut} has no DC current limit in the LEF")
        limit = LIMIT_SHARE * layers[cut]["dc_limit"] * via[3]
        items.append((milliamperes / limit, cut, milliamperes, limit, f"{via[4]} ({via[3]} cuts) at ({via[1]:.2f}, {via[2]:.2f})"))
    return items, on_pins, in_blocks, unmatched


def read_level(def_file, lef_paths, nets):
    """LEF layers and the supply wires, vias, pins and blocks of one level's DEF."""
    layers, vias, macros = read_lef(lef_paths)
    if not any("dc_limit" in layer for layer in layers.values()):
        raise InputError(f"{lef_paths[0]} gives no DC current limit")
    wires, placed_vias, pins, blocks = read_def(def_file, layers, vias, macros, nets)
    return {"layers": layers, "macros": macros, "wires": wires, "vias": placed_vias, "pins": pins, "blocks": blocks}


def judge_supply(name, def_file, currents, net, level):
    """Items of one net from the solver's segment currents, none of them left off the grid."""
    segments = Path(currents) / f"{net}.current.csv"
    if not segments.is_file():
        raise InputError(f"{segments} is missing")
    wires, placed_vias = level["wires"][net], level["vias"][net]
    if not wires:
        raise InputError(f"{def_file} has no wires of {net}")
    print(f"electromigration: {name} {net}: {len(wires)} wires, {len(placed_vias)} vias", flush=True)
    items, on_pins, in_blocks, unmatched = judge_net(net, segments, wires, placed_vias, level["pins"], level["blocks"],
                                                     level["layers"])
    if unmatched:
        raise InputError(f"{len(unmatched)} segments of {net} lie on no wire, via or macro pin, "
                         f"such as {','.join(unmatched[0])}")
    if not items:
        raise InputError(f"{segments} holds no segment")
    print(f"electromigration: {name} {net}: {len(items)} wires and vias judged, {on_pins} segments "
          f"into cell or macro pins, {len(in_blocks)} inside macros (up to {max(in_blocks, default=0):.3g} mA)")
    return items


def worst_by_layer(items, layers):
    """The worst item of every layer that has a DC limit, in LEF order, None where the net has none."""
    worst = {}
    for item in items:
        if item[1] not in worst or item[0] > worst[item[1]][0]:
            worst[item[1]] = item
    return [(name, worst.get(name)) for name, layer in layers.items() if "dc_limit" in layer]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--currents", required=True, help="folder of NET.current.csv")
    parser.add_argument("--net", action="append", required=True)
    parser.add_argument("--result", help="file for the one-line verdict")
    arguments = parser.parse_args()

    verdict, figure = "fail", "not run"
    try:
        print(f"electromigration: {arguments.level}: reading {arguments.def_file}", flush=True)
        level = read_level(arguments.def_file, arguments.lef, arguments.net)
        layers = level["layers"]
        worst_use, misses, counted = 0.0, 0, 0
        for net in arguments.net:
            items = judge_supply(arguments.level, arguments.def_file, arguments.currents, net, level)

            # worst items of each layer
            by_layer = defaultdict(list)
            for item in items:
                by_layer[item[1]].append(item)
            print(f"{'net':<5} {'layer':<10} {'use':>6} {'mA':>9} {'limit mA':>9}  where")
            for layer in sorted(by_layer, key=list(layers).index):
                for use, _, current, limit, where in sorted(by_layer[layer], reverse=True)[:SHOWN_PER_LAYER]:
                    print(f"{net:<5} {layer:<10} {use:>6.1%} {current:>9.4f} {limit:>9.4f}  {where}"
                          + ("  OVER" if use > 1 else ""))
            over = [item for item in items if item[0] > 1]
            if over:
                print(f"electromigration: {arguments.level} {net}: {len(over)} items over the limit")
            misses += len(over)
            counted += len(items)
            worst_use = max(worst_use, max(item[0] for item in items))
        verdict = "pass" if misses == 0 else "fail"
        figure = f"worst {worst_use:.1%} of half the DC limit at 1.25 times peak, {counted} items"
        if misses:
            figure += f", {misses} over"
    except (InputError, ValueError, IndexError, StopIteration) as error:
        print(f"electromigration: ERROR: {error}")
        figure = str(error)

    print(f"electromigration: {arguments.level}: {verdict.upper()} ({figure})")
    if arguments.result:
        Path(arguments.result).write_text(f"{verdict}\t{figure}\n")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
