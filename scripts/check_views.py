#!/usr/bin/env python3
"""Checks of a level's hand-off abstract and constraints."""

import argparse
import re
import sys
from pathlib import Path

SLACK_TOLERANCE_NS = 0.001


class ViewError(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise ViewError(f"{path} is missing")
    return Path(path).read_text()


# LEF

class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = ""
        self.use = "SIGNAL"
        self.shapes = set()
        self.antenna = set()


def read_lef(path, cell):
    """Size, pins and obstructed layers of one macro."""
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(cell)}\s*$(.*?)^END\s+{re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        raise ViewError(f"{path} has no macro {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ViewError(f"{path}: macro {cell} has no size")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        pin = Pin(name)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pin.direction = direction.group(1) if direction else ""
        pin.use = use.group(1) if use else "SIGNAL"
        pin.antenna = set(re.findall(r"^\s*(ANTENNA\w+)", pin_body, re.M))
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 5 and words[0] == "RECT":
                pin.shapes.add((layer,) + rectangle(words[1:5]))
        pins[name] = pin
    obstructions = {}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif len(words) >= 5 and words[0] == "RECT":
                obstructions[layer].append(rectangle(words[1:5]))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def rectangle(words):
    x1, y1, x2, y2 = (round(float(word), 3) for word in words)
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Die size, pins with their placed shapes, and the layers that carry signal and supply wires."""
    text = read_text(path)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        raise ViewError(f"{path} has no units or die area")
    scale = float(units.group(1))
    x1, y1, x2, y2 = (int(value) for value in die.groups())
    size = ((x2 - x1) / scale, (y2 - y1) / scale)

    pins = {}
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for statement in (section.group(1) if section else "").split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words or words[0] != "-":
            continue
        pin = Pin(words[1])
        shapes, place = [], None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "DIRECTION":
                pin.direction = words[position + 1]
            elif word == "USE":
                pin.use = words[position + 1]
            elif word == "PORT":
                if place:
                    pin.shapes |= placed(shapes, place, scale)
                shapes, place = [], None
            elif word == "LAYER":
                layer = words[position + 1]
                values = []
                position += 2
                while len(values) < 4:
                    if words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        position += 2
                        continue
                    values.append(int(words[position]))
                    position += 1
                shapes.append((layer, values))
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[position + 1]), int(words[position + 2]), words[position + 3])
                position += 3
            position += 1
        if place:
            pin.shapes |= placed(shapes, place, scale)
        pins[pin.name] = pin

    wired = {}
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind}\s+\d+\s*;(.*?)^END {kind}", text, re.M | re.S)
        body = section.group(1) if section else ""
        wired[kind] = set(re.findall(r"(?:\+\s*(?:ROUTED|FIXED|COVER|RECT|POLYGON|SHIELD\s+\S+)|\bNEW)\s+([A-Za-z]\w*)", body))
    return size, pins, wired["NETS"], wired["SPECIALNETS"]


def placed(shapes, place, scale):
    x, y, orientation = place
    turn = ORIENTATIONS[orientation]
    found = set()
    for layer, (x1, y1, x2, y2) in shapes:
        a, b = turn(x1, y1)
        c, d = turn(x2, y2)
        found.add((layer,) + rectangle([(x + a) / scale, (y + b) / scale, (x + c) / scale, (y + d) / scale]))
    return found


# Verilog

def read_ports(path, cell):
    """{bit name: direction} of the module's ports."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    module = re.search(rf"\bmodule\s+{re.escape(cell)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ViewError(f"{path} has no module {cell}")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);",
                                              module.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if not name:
                continue
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise ViewError(f"{path}: module {cell} has no ports")
    return ports


def on_edge(shape, size):
    _, x1, y1, x2, y2 = shape
    width, height = size
    return x1 <= 0.0 or y1 <= 0.0 or x2 >= round(width, 3) or y2 >= round(height, 3)


def check_lef(arguments):
    """Lines of the report and the faults."""
    size, pins, obstructions = read_lef(arguments.lef, arguments.cell)
    die, layout_pins, signal_layers, supply_layers = read_def(arguments.layout)
    ports = read_ports(arguments.netlist, arguments.cell)
    supplies = {}
    for entry in arguments.supply:
        try:
            name, use, layer, *count = entry.split(":")
            supplies[name] = (use, layer, int(count[0]) if count else None)
        except ValueError:
            raise ViewError(f"unreadable supply {entry}: give NAME:USE:LAYER or NAME:USE:LAYER:SHAPES")
    faults, lines = [], []

    lines.append(f"outline {size[0]:.3f} x {size[1]:.3f} um")
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        faults.append(f"outline {size[0]} x {size[1]} um, but the layout's die is {die[0]} x {die[1]} um")

    # signal pins
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"port {name} has no pin")
            continue
        if pin.direction != direction:
            faults.append(f"pin {name} is {pin.direction or 'without direction'}, the port {direction}")
        if not pin.shapes:
            faults.append(f"pin {name} has no shape")
        elif not all(on_edge(shape, size) for shape in pin.shapes):
            faults.append(f"pin {name} has a shape off the outline's edge")
        layout_pin = layout_pins.get(name)
        if layout_pin is None:
            faults.append(f"pin {name} is not in the layout")
        elif pin.shapes != layout_pin.shapes:
            faults.append(f"pin {name} lies otherwise than in the layout")
    signal_pins = [name for name in ports if name in pins]
    layers = sorted({shape[0] for name in signal_pins for shape in pins[name].shapes})
    lines.append(f"signal pins: {len(signal_pins)} of {len(ports)} ports, on {', '.join(layers)}")

    # supply pins
    for name, (use, layer, count) in sorted(supplies.items()):
        pin = pins.get(name)
        if pin is None:
            faults.append(f"supply {name} has no pin")
            continue
        if pin.use != use:
            faults.append(f"pin {name} has use {pin.use}, not {use}")
        if not pin.shapes:
            faults.append(f"supply pin {name} has no shape")
        elif {shape[0] for shape in pin.shapes} != {layer}:
            faults.append(f"supply pin {name} is on {', '.join(sorted({shape[0] for shape in pin.shapes}))}, not {layer}")
        if count is not None and len(pin.shapes) != count:
            faults.append(f"supply pin {name} has {len(pin.shapes)} shapes, not {count}")
        layout_pin = layout_pins.get(name)
        if layout_pin is None or pin.shapes != layout_pin.shapes:
            faults.append(f"supply pin {name} lies otherwise than in the layout")
        lines.append(f"supply pin {name}: {use.lower()}, {len(pin.shapes)} shapes on {layer}")
    for name in sorted(set(pins) - set(ports) - set(supplies)):
        faults.append(f"pin {name} is neither a port nor a supply")

    # obstructions
    used = sorted(signal_layers | supply_layers)
    lines.append(f"routing layers in use: {', '.join(used)}")
    for layer in used:
        if layer in arguments.open_layer:
            if layer in signal_layers:
                faults.append(f"{layer} is left open but carries signal wires")
            elif layer in obstructions:
                faults.append(f"{layer} is to be left open but has an obstruction")
            else:
                lines.append(f"{layer}: no obstruction, on purpose, since it holds only supply wires and pins")
        elif not obstructions.get(layer):
            faults.append(f"{layer} is in use but has no obstruction")
    for layer in sorted(set(obstructions) - set(used)):
        lines.append(f"{layer}: obstructed, though the layout has no wire on it")
    lines.append(f"obstructed layers: {', '.join(sorted(obstructions)) or 'none'}")

    # what the pins carry beyond shapes
    inputs = [name for name in signal_pins if ports[name] == "INPUT"]
    outputs = [name for name in signal_pins if ports[name] == "OUTPUT"]
    gated = sum("ANTENNAGATEAREA" in pins[name].antenna for name in inputs)
    driven = sum("ANTENNADIFFAREA" in pins[name].antenna for name in outputs)
    lines.append(f"antenna figures: gate area on {gated} of {len(inputs)} inputs, diffusion area on {driven} of {len(outputs)} outputs")
    return lines, faults


# SDC

FORBIDDEN = [
    (re.compile(r"^\s*source\b|[;\[]\s*source\b"), "sources a file"),
    (re.compile(r"/opt/signoff|\bflow/|\bconstraints/"), "names a path of the sign-off installation or the flow"),
    (re.compile(r"\b(?:at_mean_arrival|mean_clock_arrival)\b"), "calls the sign-off port budget procedures"),
]
VARIABLE = re.compile(r"\$(?:\w|\{|::)")
PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)")


def read_slacks(path):
    """{corner: (setup, hold)} in ns."""
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        try:
            slacks[words[0]] = (float(words[1]), float(words[2]))
        except (IndexError, ValueError):
            raise ViewError(f"{path}:{number}: unreadable line: {line}")
    if not slacks:
        raise ViewError(f"{path} names no corner")
    return slacks


def check_sdc(arguments):
    lines, faults = [], []
    for mode, sdc, source_slacks, written_slacks in arguments.mode:
        text = read_text(sdc)
        delays = 0
        for number, line in enumerate(text.splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            for pattern, fault in FORBIDDEN:
                if pattern.search(line):
                    faults.append(f"{sdc}:{number} {fault}: {line.strip()}")
            if VARIABLE.search(re.sub(r"\{[^{}]*\}", "{}", line)):
                faults.append(f"{sdc}:{number} reads a Tcl variable: {line.strip()}")
            delay = PORT_DELAY.match(line)
            if delay:
                delays += 1
                try:
                    float(delay.group(2))
                except ValueError:
                    faults.append(f"{sdc}:{number}: the port delay is no number: {line.strip()}")
        if "create_clock" not in text:
            faults.append(f"{sdc} creates no clock")
        if delays == 0:
            faults.append(f"{sdc} sets no port delay")
        lines.append(f"{mode}: {sdc}, {delays} port delays")
        source, written = read_slacks(source_slacks), read_slacks(written_slacks)
        if set(source) != set(written):
            faults.append(f"{mode}: corners {sorted(source)} from the source, {sorted(written)} read back")
        for corner in sorted(set(source) & set(written)):
            for side, before, after in zip(("setup", "hold"), source[corner], written[corner]):
                lines.append(f"{mode} {corner} {side}: worst slack {before:.4f} ns from the source, {after:.4f} ns read back")
                if abs(before - after) > SLACK_TOLERANCE_NS:
                    faults.append(f"{mode} {corner} {side}: worst slack {after:.4f} ns read back against {before:.4f} ns")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="the abstract against the netlist and the layout")
    lef.add_argument("--cell", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--layout", required=True, help="the layout's DEF")
    lef.add_argument("--supply", action="append", default=[], metavar="NAME:USE:LAYER[:SHAPES]")
    lef.add_argument("--open-layer", action="append", default=[], metavar="LAYER",
                     help="a layer left without obstruction on purpose")
    lef.add_argument("--report", required=True)
    sdc = commands.add_parser("sdc", help="written constraints of each mode")
    sdc.add_argument("--mode", nargs=4, action="append", required=True,
                     metavar=("NAME", "SDC", "SOURCE_SLACKS", "WRITTEN_SLACKS"))
    sdc.add_argument("--report", required=True)
    arguments = parser.parse_args()

    print(f"check views: {arguments.command}")
    try:
        lines, faults = (check_lef if arguments.command == "lef" else check_sdc)(arguments)
    except ViewError as error:
        lines, faults = [], [str(error)]
    verdict = [f"{len(faults)} faults"] + faults + ["FAIL" if faults else "PASS"]
    Path(arguments.report).write_text("\n".join(lines + [""] + verdict) + "\n")
    shown = verdict if len(faults) <= 20 else verdict[:21] + [f"and {len(faults) - 20} more in {arguments.report}", verdict[-1]]
    print("\n".join(lines + shown))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
