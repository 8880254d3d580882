#!/usr/bin/env python3
"""Functional ECO patch between a routed netlist and a new synthesis of one level.

Both netlists are cut at every register, clock gate, latch, partition pin and
port. The ECO names the cut points whose function it changes (input pins of
registers and clock gates, as patterns); registers and clock gates that only
the new netlist holds are found here. For every changed point the script
copies the new netlist's fan-in cone into the patch, stopping wherever a net
of the cone has the same structure (buffers, drive strengths and inverter
pairs aside) as a gate output of the routed netlist, so that unchanged logic
is reused and not copied. A tie cell counts by its name, so that logic that
reads a tie of the new release is copied with it and never joins an old tie. Points
that are not named keep their old logic; the equivalence check of the final
netlist against the new synthesis proves the list complete. The patch is
written as Tcl data for the layout's ECO stage.
"""

import argparse
import hashlib
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|slgcp|lgcp)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}


# Liberty: pin directions of every cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            headers = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body))
            for number, header in enumerate(headers):
                end = headers[number + 1].start() if number + 1 < len(headers) else len(body)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", body[header.end():end])
                if direction:
                    pins[header.group(2)] = direction.group(1)
            cells[name] = pins
    return cells


# Verilog netlist: ports and cell instances
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[()\[\]{},;.:=]")
    return pattern.findall(text)


def read_netlist(path, liberty):
    words = tokens(open(path).read())
    ports = {}
    instances = {}
    position = 0

    def name_at(i):
        word = words[i]
        if word.startswith("\\"):
            return word[1:], i + 1
        if i + 3 < len(words) and words[i + 1] == "[" and words[i + 3] == "]":
            return f"{word}[{words[i + 2]}]", i + 4
        return word, i + 1

    while position < len(words):
        word = words[position]
        if word == "module":
            while words[position] != ";":
                position += 1
            position += 1
            continue
        if word in ("input", "output", "inout", "wire"):
            position += 1
            bits = None
            if words[position] == "[":
                high, low = int(words[position + 1]), int(words[position + 3])
                bits = range(high, low - 1, -1) if high >= low else range(high, low + 1)
                position += 5
            while words[position] != ";":
                if words[position] != ",":
                    name = words[position].lstrip("\\")
                    if word != "wire":
                        for bit in ([f"{name}[{b}]" for b in bits] if bits is not None else [name]):
                            ports[bit] = word
                position += 1
            position += 1
            continue
        if word in ("endmodule",):
            position += 1
            continue
        if word == "assign":
            raise SystemExit(f"eco_patch: {path}: assign statements are not handled")
        master = word
        name, position = name_at(position + 1)
        if words[position] != "(":
            raise SystemExit(f"eco_patch: {path}: cannot read instance {name}")
        position += 1
        pins = {}
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise SystemExit(f"eco_patch: {path}: cannot read a pin of {name}")
            pin = words[position + 1]
            position += 3
            nets = []
            if words[position] == "{":
                position += 1
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    net, position = name_at(position)
                    nets.append(net)
                position += 1
            elif words[position] != ")":
                net, position = name_at(position)
                nets.append(net)
            position += 1
            if nets:
                pins[pin] = nets
        position += 2
        if master not in liberty:
            raise SystemExit(f"eco_patch: {path}: no Liberty for {master} ({name})")
        bit_pins = {}
        for pin, nets in pins.items():
            if len(nets) == 1 and pin in liberty[master]:
                bit_pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    bit_pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
        for pin in bit_pins:
            if pin not in liberty[master]:
                raise SystemExit(f"eco_patch: {path}: {master} has no pin {pin} ({name})")
        instances[name] = (master, bit_pins)
    return ports, instances


class Netlist:
    def __init__(self, path, liberty):
        self.ports, self.instances = read_netlist(path, liberty)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith(("1'b", "0", "1")) and "'" in net:
                    continue
                if liberty[master][pin] == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.tie_by_name = False

    def is_cut(self, name):
        master = self.instances[name][0]
        return bool(SEQUENTIAL.match(master)) or master not in self.liberty or not master.startswith("sg13g2_")

    def signature(self, net):
        """Structural hash of a net's fan-in cone down to the cut points."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if "'" in current:
                self.memo[current] = current
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.memo[current] = "undriven"
                stack.pop()
                continue
            name, pin = source
            if name == "port":
                self.memo[current] = f"port {pin}"
                stack.pop()
                continue
            master, pins = self.instances[name]
            if self.is_cut(name):
                self.memo[current] = f"cut {name} {pin}"
                stack.pop()
                continue
            if TIE.match(master) and self.tie_by_name:
                self.memo[current] = f"tie {name}"
                stack.pop()
                continue
            inputs = sorted(p for p in pins if self.liberty[master][p] != "output")
            waiting = [pins[p] for p in inputs if pins[p] not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = re.sub(r"_\d+$", "", master)
            if BUFFER.match(master):
                self.memo[current] = self.memo[pins[inputs[0]]]
            elif function == "sg13g2_inv" and self.memo[pins["A"]].startswith("not "):
                self.memo[current] = self.memo[pins["A"]][4:]
            elif function == "sg13g2_inv":
                self.memo[current] = "not " + self.memo[pins["A"]]
            else:
                text = function + " " + pin + " " + " ".join(f"{p}={self.memo[pins[p]]}" for p in inputs)
                self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def points(self):
        """Every input pin of a cut cell, and every output port, with its net."""
        result = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_cut(name):
                continue
            for pin, net in pins.items():
                if self.liberty[master][pin] != "output":
                    result[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                result[("port", port)] = port
        return result


def read_placed(path):
    """Instance names and masters of the routed DEF, with DEF escapes removed."""
    placed = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                placed[match.group(1).replace("\\", "")] = match.group(2)
    return placed


def wildcard(pattern):
    """A name pattern in which * is the only wildcard."""
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--placed", required=True, help="routed DEF of the layout's release")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--points", nargs="+", required=True, help="changed points, as INSTANCE/PIN patterns")
    parser.add_argument("--prefix", default="eco", help="prefix of new cells and nets")
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)
    placed = read_placed(args.placed)
    print(f"eco_patch: old {len(old.instances)} cells, new {len(new.instances)} cells, layout {len(placed)} cells")

    # named points, and cut cells that only the new netlist has
    old_points = old.points()
    new_points = new.points()
    added = sorted(name for name in new.instances if new.is_cut(name) and name not in old.instances)
    removed = sorted(name for name in old.instances if old.is_cut(name) and name not in new.instances
                     and re.match(r"^sg13g2_s?df", old.instances[name][0]))
    if removed:
        raise SystemExit(f"eco_patch: cut cells gone from the new netlist: {' '.join(removed[:10])}")
    for name in added:
        if not SEQUENTIAL.match(new.instances[name][0]):
            raise SystemExit(f"eco_patch: new cut cell {name} is no register or clock gate")
    changed = []
    for pattern in args.points:
        matches = [point for point in sorted(new_points) if point[0] not in added
                   and wildcard(pattern).fullmatch(f"{point[0]}/{point[1]}")]
        if not matches:
            raise SystemExit(f"eco_patch: no point matches {pattern}")
        for point in matches:
            if point[0] == "port" or not SEQUENTIAL.match(new.instances[point[0]][0]):
                raise SystemExit(f"eco_patch: point {point[0]}/{point[1]} is not a register or clock gate input")
            if point not in old_points:
                raise SystemExit(f"eco_patch: {point[0]}/{point[1]} is new on an old cell")
            if point not in changed:
                changed.append(point)
    for point in new_points:
        if point[0] not in added and point not in old_points:
            raise SystemExit(f"eco_patch: {point[0]}/{point[1]} is new on an old cell")
    differing = sum(1 for point, net in new_points.items() if point[0] not in added and point not in changed
                    and new.signature(net) != old.signature(old_points[point]))
    print(f"eco_patch: {len(changed)} named points, {len(added)} new registers and clock gates, "
          f"{differing} other points differ in structure only")
    for netlist in (old, new):
        netlist.tie_by_name = True
        netlist.memo = {}

    # old gate outputs by structure, where the gate still stands in the layout
    reusable = {}
    for net, (name, pin) in old.driver.items():
        if name == "port" or old.is_cut(name) or name not in placed:
            continue
        master = old.instances[name][0]
        if TIE.match(master):
            continue
        reusable.setdefault(old.signature(net), (name, pin))

    # copy the new cones, reusing old gates of equal structure
    cells = {}
    nets = {}
    leaves = {}
    reused = set()

    def leaf_of(net):
        """Existing signal for a net of the new netlist, or None if it must be built."""
        if "'" in net:
            raise SystemExit(f"eco_patch: constant {net} in a cone is not handled")
        source = new.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_patch: undriven net {net} in a cone")
        name, pin = source
        if name == "port":
            return ("port", pin)
        if new.is_cut(name):
            if name in added:
                return None
            return ("pin", name, pin)
        signature = new.signature(net)
        if signature in reusable:
            reused.add(reusable[signature][0])
            return ("pin",) + reusable[signature]
        return None

    def build(net):
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets or current in leaves:
                continue
            leaf = leaf_of(current)
            if leaf is not None:
                leaves[current] = leaf
                continue
            nets[current] = f"{args.prefix}_net_{len(nets)}"
            name, pin = new.driver[current]
            if name in added:
                continue
            cells[name] = name if name not in old.instances and not name.startswith("_") else f"{args.prefix}_{len(cells)}"
            master, pins = new.instances[name]
            for input_pin, input_net in pins.items():
                if liberty[master][input_pin] != "output":
                    stack.append(input_net)

    endpoints = []
    for name, pin in changed:
        net = new.instances[name][1][pin]
        build(net)
        endpoints.append((name, pin, net))
    for name in added:
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if liberty[master][pin] == "output":
                nets.setdefault(net, f"{args.prefix}_net_{len(nets)}")
            else:
                build(net)

    # tie cells that the new release adds with their output open
    for name, (master, pins) in new.instances.items():
        if TIE.match(master) and name not in old.instances and name not in cells \
                and not any(new.loads.get(net) for net in pins.values()):
            cells[name] = name

    def reference(net):
        if net in leaves:
            leaf = leaves[net]
            return "{" + " ".join(leaf) + "}"
        return "{net " + nets[net] + "}"

    # write the patch
    with open(args.output, "w") as out:
        out.write("# Functional ECO patch, generated by scripts/eco_patch.py; do not edit\n")
        out.write(f"# old netlist {args.old}, new netlist {args.new}\n\n")
        out.write("set eco_registers {\n")
        for name in added:
            master, pins = new.instances[name]
            master = SCAN_TWIN.get(master, master)
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        out.write("}\n\nset eco_cells {\n")
        for name, cell in cells.items():
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items())
                                   if net in nets or net in leaves)
            out.write(f"  {{{tcl_word(cell)} {master} {{{connections}}}}}\n")
        out.write("}\n\nset eco_endpoints {\n")
        for name, pin, net in endpoints:
            out.write(f"  {{{tcl_word(name)} {pin} {reference(net)}}}\n")
        out.write("}\n")

    # report
    kinds = defaultdict(int)
    for name in cells:
        kinds[new.instances[name][0]] += 1
    with open(args.report, "w") as report:
        report.write(f"old netlist: {args.old} ({len(old.instances)} cells)\n")
        report.write(f"new netlist: {args.new} ({len(new.instances)} cells)\n")
        report.write(f"named points: {len(changed)}\n")
        for name, pin in changed:
            report.write(f"  {name}/{pin}\n")
        report.write(f"new registers and clock gates: {len(added)}\n")
        for name in added:
            report.write(f"  {name} {new.instances[name][0]}\n")
        report.write(f"gates copied: {len(cells)}\n")
        for master in sorted(kinds):
            report.write(f"  {master} {kinds[master]}\n")
        report.write(f"old gates reused: {len(reused)}\n")
        report.write(f"new nets: {len(nets)}\n")
        report.write(f"other points that differ in structure only: {differing}\n")
    print(f"eco_patch: {len(changed)} changed points, {len(added)} new cut cells, "
          f"{len(cells)} gates copied, {len(reused)} old gates reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
