#!/usr/bin/env python3
"""Spare map of a metal-only ECO."""

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_patch import Netlist  # noqa: E402

TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
FANOUT_LIMIT = 8
RETIE_COST_UM = 10.0

# spare master: function it computes -> input role of each pin ("a", "b", "c", or a tie level)
SPARE_FUNCTIONS = {
    "sg13g2_nor2_1": {"NOR2": {"A": "a", "B": "b"}},
    "sg13g2_nand2_1": {"NAND2": {"A": "a", "B": "b"}},
    "sg13g2_o21ai_1": {"NOR2": {"A1": "a", "A2": "b", "B1": 1}, "NAND2": {"A1": "a", "B1": "b", "A2": 0}},
    "sg13g2_a21oi_1": {"NAND2": {"A1": "a", "A2": "b", "B1": 0}, "NOR2": {"A1": "a", "B1": "b", "A2": 1},
                       "AOI21": {"A1": "a", "A2": "b", "B1": "c"}},
    "sg13g2_mux2_1": {"AND2": {"S": "a", "A1": "b", "A0": 0}, "OR2": {"S": "a", "A0": "b", "A1": 1},
                      "ANDN2": {"S": "a", "A0": "b", "A1": 0}},
}
TRUTH = {
    "NOR2": lambda a, b: not (a or b),
    "NAND2": lambda a, b: not (a and b),
    "AND2": lambda a, b: a and b,
    "OR2": lambda a, b: a or b,
    "ANDN2": lambda a, b: (not a) and b,
    "AOI21": lambda a, b, c: not ((a and b) or c),
}
ROLES = "abc"


# Liberty: pin directions and output functions of every cell
def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            outputs = {}
            headers = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', body))
            for number, header in enumerate(headers):
                end = headers[number + 1].start() if number + 1 < len(headers) else len(body)
                group = body[header.end():end]
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', group)
                if direction:
                    pins[header.group(2)] = direction.group(1)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', group)
                if function and direction and direction.group(1) == "output":
                    outputs[header.group(2)] = function.group(1)
            directions[match.group(1)] = pins
            functions[match.group(1)] = outputs
    return directions, functions


def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
        index += 1
    return index


# a Liberty function as a Python expression over integers used as bit vectors
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
    expression = re.sub(r"(?<![\w\"])([01])(?![\w\"])", lambda m: "mask" if m.group(1) == "1" else "0", expression)
    return compile(expression, text, "eval")


class Evaluator:
    """Bit-parallel evaluation of nets: each bit of an integer is one input vector."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}

    def cell_output(self, master, pin, values, mask):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.functions[master][pin])
        return eval(self.compiled[key], {}, {"v": values, "mask": mask}) & mask

    def evaluate(self, net, inputs, mask, memo):
        """Value of a net over the given input values, or None where the cone reaches another input."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in inputs:
                memo[current] = inputs[current]
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None or source[0] == "port":
                memo[current] = None
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.instances[name]
            if TIE.match(master):
                memo[current] = mask if master.endswith("hi") else 0
                stack.pop()
                continue
            if self.netlist.is_cut(name):
                memo[current] = None
                stack.pop()
                continue
            input_nets = {p: n for p, n in pins.items() if self.netlist.liberty[master][p] != "output"}
            waiting = [n for n in input_nets.values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {p: memo[n] for p, n in input_nets.items()}
            memo[current] = None if None in values.values() else self.cell_output(master, pin, values, mask)
            stack.pop()
        return memo[net]


def variable_patterns(names):
    """Exhaustive truth-table patterns: bit j of variable i is bit i of j."""
    size = 1 << len(names)
    mask = (1 << size) - 1
    patterns = {}
    for index, name in enumerate(names):
        period = 1 << (index + 1)
        pattern = ((1 << (1 << index)) - 1) << (1 << index)
        length = period
        while length < size:
            pattern |= pattern << length
            length *= 2
        patterns[name] = pattern & mask
    return patterns, mask


# DEF: places, masters and the layers of each net's wiring
def read_def(path):
    places = {}
    layers = defaultdict(set)
    section = None
    net = None
    for line in open(path):
        if line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)), int(match.group(5)))
        elif section == "NETS":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match and line.lstrip().startswith("- "):
                net = match.group(1).replace("\\", "")
                layers[net]
            for found in re.finditer(r"(?:ROUTED|NEW|FIXED)\s+(\S+)", line):
                layers[net].add(found.group(1))
            for found in re.finditer(r"\)\s+([A-Za-z]\w*)\s*(?:$|;|NEW|\()", line):
                layers[net].add(found.group(1))
    return places, layers


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def uses_layers(net_layers, held):
    return any(any(layer == name or layer.startswith(name + "_") for name in held) for layer in net_layers)


class Design:
    def __init__(self, args):
        self.directions, self.functions = read_liberty(args.liberty)
        self.old = Netlist(args.netlist, self.directions)
        self.new = Netlist(args.new, self.directions)
        self.places, self.layers = read_def(args.def_file)
        self.sizes = read_sizes(args.lef)
        self.held = args.held_layers
        self.evaluator = Evaluator(self.old, self.functions)

    def center(self, name):
        master, x, y = self.places[name]
        width, height = self.sizes.get(master, (0.0, 0.0))
        return x / 1000.0 + width / 2, y / 1000.0 + height / 2

    def driver_center(self, net):
        name, pin = self.old.driver[net]
        return self.center(name)

    def net_places(self, net):
        """Centres of the cells on a net."""
        points = []
        for name, pin in [self.old.driver.get(net)] + self.old.loads.get(net, []):
            if name is not None and name != "port" and name in self.places:
                points.append(self.center(name))
        return points

    def load_count(self, net):
        return sum(1 for name, pin in self.old.loads.get(net, [])
                   if name == "port" or not self.old.instances[name][0].startswith("sg13g2_antenna"))

    def register_q(self, pattern, netlist):
        expression = wildcard(pattern)
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if netlist.is_cut(name) and "Q" in pins:
                register = re.sub(r"\$_[A-Z0-9_]+$", "", name)
                if expression.fullmatch(register):
                    found[register] = pins["Q"]
        return dict(sorted(found.items(), key=lambda item: natural_key(item[0])))


def wildcard(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Find every net whose function over a set of registers equals a wanted one
def classify_nets(design, registers, targets):
    names = list(registers)
    patterns, mask = variable_patterns(names)
    inputs = {registers[name]: patterns[name] for name in names}
    memo = {}
    found = defaultdict(list)
    for net in sorted(design.old.driver, key=natural_key):
        value = design.evaluator.evaluate(net, inputs, mask, memo)
        if value is None:
            continue
        for label, wanted in targets.items():
            if value == wanted(patterns, mask):
                found[label].append(net)
    return found


def or_nets(design, netlist, registers):
    """Nets of a netlist that carry the OR of the registers."""
    evaluator = design.evaluator if netlist is design.old else Evaluator(netlist, design.functions)
    names = list(registers)
    patterns, mask = variable_patterns(names)
    inputs = {registers[name]: patterns[name] for name in names}
    wanted = 0
    for name in names:
        wanted |= patterns[name]
    memo = {}
    return [net for net in sorted(netlist.driver, key=natural_key)
            if evaluator.evaluate(net, inputs, mask, memo) == wanted]


def cone_cells(netlist, net, leaves):
    """Masters of the gates between a net and the leaf nets, with their counts."""
    counts = defaultdict(int)
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen or current in leaves:
            continue
        seen.add(current)
        name, pin = netlist.driver[current]
        master, pins = netlist.instances[name]
        counts[master] += 1
        stack += [n for p, n in pins.items() if netlist.liberty[master][p] != "output"]
    return counts


# The cone of the point, gate by gate, as paths of single-load nets
def join_candidates(design, point_net, depth):
    candidates = [(point_net, [])]
    frontier = [(point_net, [])]
    for _ in range(depth):
        next_frontier = []
        for net, path in frontier:
            source = design.old.driver.get(net)
            if source is None or source[0] == "port":
                continue
            name, pin = source
            master, pins = design.old.instances[name]
            if design.old.is_cut(name) or TIE.match(master):
                continue
            if path and design.load_count(net) != 1:
                continue
            for input_pin, input_net in sorted(pins.items()):
                if design.directions[master][input_pin] == "output":
                    continue
                candidate = [(name, input_pin)] + path
                candidates.append((input_net, candidate))
                next_frontier.append((input_net, candidate))
        frontier = next_frontier
    return candidates


def path_identity(design, path, join_kind, write_nets):
    """Prove that the join at the path's first pin adds exactly ~write & x to the point.

    Every side input of the path's gates is free, apart from those proved equal
    to the write, so the identity holds whatever drives them.
    """
    sides = []
    for name, pin in path:
        master, pins = design.old.instances[name]
        for other, net in sorted(pins.items()):
            if other != pin and design.directions[master][other] != "output":
                sides.append((name, other, net))
    names = ["join", "x", "write"] + [f"{name}/{pin}" for name, pin, net in sides
                                     if net not in write_nets]
    patterns, mask = variable_patterns(names)

    def run(joined):
        value = joined
        for name, pin in path:
            master, pins = design.old.instances[name]
            values = {}
            for other, net in pins.items():
                if design.directions[master][other] == "output":
                    continue
                if other == pin:
                    values[other] = value
                elif net in write_nets:
                    values[other] = patterns["write"] if write_nets[net] else ~patterns["write"] & mask
                else:
                    values[other] = patterns[f"{name}/{other}"]
            output = [p for p in pins if design.directions[master][p] == "output"][0]
            value = design.evaluator.cell_output(master, output, values, mask)
        return value

    join, x, write = patterns["join"], patterns["x"], patterns["write"]
    before = run(join)
    wanted = before | (x & ~write & mask)
    if join_kind == "and_not":
        after = run(join & ~x & mask)
    elif join_kind == "or":
        after = run(join | x)
    else:
        after = run(join | (x & ~write & mask))
    return after == wanted


class Node:
    def __init__(self, name, function, inputs, output, spare):
        self.name = name
        self.function = function
        self.inputs = inputs
        self.output = output
        self.spare = spare
        self.setting = None


def setting_cost(design, name, function):
    """Cost of a spare for a function: None if it cannot compute it, else the retie cost."""
    settings = SPARE_FUNCTIONS.get(design.places[name][0], {})
    if function not in settings:
        return None
    reties = [role for pin, role in settings[function].items()
              if not isinstance(role, str) and design_tie_level(design, name, pin) != role]
    island = SPARE.match(name).group(1)
    for level in reties:
        wanted = "sg13g2_tiehi" if level else "sg13g2_tielo"
        ties = [tie for tie, (master, x, y) in design.places.items()
                if master == wanted and tie.startswith(f"spare_{island}_")]
        if not any(design.load_count(next(iter(design.old.instances[tie][1].values()))) < FANOUT_LIMIT
                   for tie in ties):
            return None
    return RETIE_COST_UM if reties else 0.0


def patch_wire(design, nodes, join_inst):
    """Estimated wire of the patch: each new net's half perimeter, each tap's reach from its net."""
    place = {node.output: design.center(node.spare) for node in nodes}
    points = defaultdict(list)
    total = 0.0
    for node in nodes:
        here = design.center(node.spare)
        points[node.output].append(here)
        for net in node.inputs:
            if net in place:
                points[net].append(here)
            else:
                total += min(distance(here, p) for p in design.net_places(net))
    points[nodes[-1].output].append(design.center(join_inst))
    for net, net_points in points.items():
        total += max(p[0] for p in net_points) - min(p[0] for p in net_points)
        total += max(p[1] for p in net_points) - min(p[1] for p in net_points)
    return total + sum(setting_cost(design, node.spare, node.function) for node in nodes)


def refine(design, nodes, free, join_inst):
    """Move nodes to free spares, or swap two nodes' spares, while the patch's wire shrinks."""
    best = patch_wire(design, nodes, join_inst)
    improved = True
    while improved:
        improved = False
        for node in nodes:
            for name in sorted(free, key=natural_key):
                if setting_cost(design, name, node.function) is None:
                    continue
                previous = node.spare
                node.spare = name
                cost = patch_wire(design, nodes, join_inst)
                if cost < best - 1e-6:
                    best = cost
                    free.discard(name)
                    free.add(previous)
                    improved = True
                    break
                node.spare = previous
            for other in nodes:
                if other is node or setting_cost(design, other.spare, node.function) is None \
                        or setting_cost(design, node.spare, other.function) is None:
                    continue
                node.spare, other.spare = other.spare, node.spare
                cost = patch_wire(design, nodes, join_inst)
                if cost < best - 1e-6:
                    best = cost
                    improved = True
                else:
                    node.spare, other.spare = other.spare, node.spare
    return best


def group_by_island(design, sources, islands, candidates, size):
    """Split the sources into groups of a size, each on one island, nearest first.

    An island serves a group if it holds the group's first two levels (NOR2
    then NAND2). Sources go to their nearest island with room, and swaps
    between islands run until none gains.
    """
    if len(sources) % size or size & (size - 1):
        raise SystemExit("eco_spare_map: the hold bits do not split into groups of a power of two")
    count = len(sources) // size
    need = {"NOR2": size // 2, "NAND2": size // 4} if size >= 4 else {"NOR2": size // 2}
    centers = {number: mean([design.center(name) for name in islands[number]]) for number in candidates}
    capable = []
    for number in sorted(candidates, key=lambda n: (distance(centers[n], mean([p for _, p in sources])), n)):
        natives = defaultdict(int)
        for name in islands[number]:
            for function in need:
                if setting_cost(design, name, function) == 0.0:
                    natives[function] += 1
        if all(natives[f] >= n for f, n in need.items()):
            capable.append(number)
    if len(capable) < count:
        raise SystemExit(f"eco_spare_map: {len(capable)} islands in reach hold a group, {count} needed")
    capable = capable[:count]
    members = {number: [] for number in capable}
    for source in sorted(sources, key=lambda s: min(distance(s[1], centers[n]) for n in capable)):
        room = [n for n in capable if len(members[n]) < size]
        members[min(room, key=lambda n: (distance(source[1], centers[n]), n))].append(source)
    improved = True
    while improved:
        improved = False
        for one in capable:
            for other in capable:
                if one >= other:
                    continue
                for a in list(members[one]):
                    for b in list(members[other]):
                        before = distance(a[1], centers[one]) + distance(b[1], centers[other])
                        after = distance(a[1], centers[other]) + distance(b[1], centers[one])
                        if after < before - 1e-6:
                            members[one][members[one].index(a)] = b
                            members[other][members[other].index(b)] = a
                            improved = True
                            break
                    if improved:
                        break
    return [(number, members[number]) for number in capable]


def nearest_spare(design, function, points, free, consumer):
    """The free spare of a function nearest its inputs and its consumer."""
    best = None
    for name in sorted(free, key=natural_key):
        cost = setting_cost(design, name, function)
        if cost is None:
            continue
        place = design.center(name)
        cost += sum(distance(place, point) for point in points) + distance(place, consumer)
        if best is None or cost < best[0]:
            best = (cost, name)
    if best is None:
        raise SystemExit(f"eco_spare_map: no spare in reach computes {function}")
    return best[1]


def match_level(design, sources, function, free, consumer):
    """Pair the sources onto spares of one function, cheapest pair and spare first.

    A pair costs the distances from its spare to both sources, and to the
    consumer where the level ends in one gate. Swapping sources between the
    level's gates then runs until no swap gains.
    """
    spares = sorted((name for name in free if setting_cost(design, name, function) is not None), key=natural_key)

    def cost(spare, pair):
        place = design.center(spare)
        total = sum(distance(place, p) for _, p in pair) + setting_cost(design, spare, function)
        return total + (distance(place, consumer) if consumer else 0.0)

    left = list(sources)
    gates = []
    while left:
        best = None
        for spare in spares:
            if any(spare == gate[0] for gate in gates):
                continue
            for first in range(len(left)):
                for second in range(first + 1, len(left)):
                    pair = [left[first], left[second]]
                    value = cost(spare, pair)
                    if best is None or value < best[0]:
                        best = (value, spare, pair)
        if best is None:
            raise SystemExit(f"eco_spare_map: too few spares in reach compute {function}")
        gates.append([best[1], best[2]])
        left = [source for source in left if source not in best[2]]
    improved = True
    while improved:
        improved = False
        for one in range(len(gates)):
            for other in range(one + 1, len(gates)):
                for i in range(2):
                    for j in range(2):
                        a, b = gates[one], gates[other]
                        before = cost(a[0], a[1]) + cost(b[0], b[1])
                        new_a = [a[1][1 - i], b[1][j]]
                        new_b = [b[1][1 - j], a[1][i]]
                        if cost(a[0], new_a) + cost(b[0], new_b) < before - 1e-6:
                            gates[one] = [a[0], new_a]
                            gates[other] = [b[0], new_b]
                            improved = True
    return gates


def spare_cells(design):
    islands = defaultdict(dict)
    for name, (master, x, y) in design.places.items():
        match = SPARE.match(name)
        if match:
            islands[int(match.group(1))][name] = master
    return islands


def check_settings(design):
    """Each spare setting computes its function, by the Liberty function of its master."""
    for master, settings in SPARE_FUNCTIONS.items():
        output = next(iter(design.functions[master]))
        for function, roles in settings.items():
            count = sum(1 for role in roles.values() if isinstance(role, str))
            for vector in range(1 << count):
                inputs = [(vector >> index) & 1 for index in range(count)]
                values = {pin: inputs[ROLES.index(role)] if isinstance(role, str) else role
                          for pin, role in roles.items()}
                if design.evaluator.cell_output(master, output, values, 1) != int(TRUTH[function](*inputs)):
                    raise SystemExit(f"eco_spare_map: {master} does not compute {function} as set")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new release")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the released layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF, for the cells' sizes")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--point", required=True, help="register input that takes the new term, as INSTANCE/PIN")
    parser.add_argument("--hold", required=True, help="registers whose OR the term takes, as a pattern")
    parser.add_argument("--address", required=True, help="address register, as a bus name")
    parser.add_argument("--value", required=True, help="address that selects the term")
    parser.add_argument("--write", required=True, help="write register")
    parser.add_argument("--ties", required=True, help="pattern of the tie cells that the release rewires")
    parser.add_argument("--compare", nargs="+", required=True, help="register inputs to compare with the new synthesis")
    parser.add_argument("--avoid", nargs="+", default=[], help="tie cells whose pins the router cannot reach")
    parser.add_argument("--held-layers", nargs="+", default=[], help="layers whose wiring must stay")
    parser.add_argument("--islands", type=int, default=5, help="most islands to take")
    parser.add_argument("--group", type=int, default=4, help="hold bits that one island takes")
    parser.add_argument("--prefix", default="eco12")
    parser.add_argument("--vectors", type=int, default=20000)
    parser.add_argument("--probe", nargs="+", default=[], help="addresses that the comparison holds in turn")
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The term is the OR of the hold registers, taken while the address
    # decodes to the value and no write is under way. Every net that the
    # patch taps is proved by its function over its registers, the pin where
    # the term joins by its path with the other inputs free, and the patched
    # cones against the new synthesis by random vectors.
    design = Design(args)
    check_settings(design)
    old = design.old
    point_name, point_pin = args.point.rsplit("/", 1)
    point_net = old.instances[point_name][1][point_pin]
    log = []

    def say(text):
        print(f"eco_spare_map: {text}")
        log.append(text)

    # Select and write: nets proved over the address and write registers
    address = design.register_q(f"{args.address}[*]", old)
    write = design.register_q(args.write, old)
    if not address or len(write) != 1:
        raise SystemExit("eco_spare_map: address or write registers not found")
    value = int(args.value, 0)
    registers = {**address, **write}
    address_names = list(address)
    write_name = next(iter(write))

    def select(patterns, mask):
        result = mask
        for name in address_names:
            bit = int(re.search(r"\[(\d+)\]$", name).group(1))
            result &= patterns[name] if (value >> bit) & 1 else ~patterns[name] & mask
        return result

    targets = {
        "select": select,
        "select_n": lambda p, m: ~select(p, m) & m,
        "select_read": lambda p, m: select(p, m) & ~p[write_name] & m,
        "select_read_n": lambda p, m: ~(select(p, m) & ~p[write_name]) & m,
        "write": lambda p, m: p[write_name],
        "write_n": lambda p, m: ~p[write_name] & m,
    }
    decoded = classify_nets(design, registers, targets)
    for label in targets:
        say(f"{label}: {' '.join(decoded.get(label, [])) or 'none'}")
    write_nets = {net: 1 for net in decoded.get("write", [])}
    write_nets.update({net: 0 for net in decoded.get("write_n", [])})

    # Hold bits: the registers' own nets and their buffered copies
    hold = design.register_q(args.hold, old)
    hold_copies = {}
    for name, q in hold.items():
        found = classify_nets(design, {name: q}, {"copy": lambda p, m, n=name: p[n]})
        hold_copies[name] = found.get("copy", [q])
    say(f"hold bits: {len(hold)} registers, {sum(len(v) for v in hold_copies.values())} nets carry them")
    say(f"OR of the hold bits in the routed netlist: {' '.join(or_nets(design, old, hold)) or 'none'}")

    # the new synthesis' own cone of the term, for the report
    new_hold = design.register_q(args.hold, design.new)
    for net in or_nets(design, design.new, new_hold):
        cells = cone_cells(design.new, net, set(new_hold.values()))
        kinds = " ".join(f"{count} {master}" for master, count in sorted(cells.items()))
        say(f"OR of the hold bits in the new synthesis: {net}, from {kinds}")

    # Join point: a pin of the point's cone where the term enters, proved on its path
    joins = []
    for net, path in join_candidates(design, point_net, 3):
        for kind in ("and_not", "or", "or_read"):
            if path_identity(design, path, kind, write_nets):
                joins.append((net, path, kind))
    for net, path, kind in joins:
        held = uses_layers(design.layers.get(net, set()), design.held)
        where = f"{path[0][0]}/{path[0][1]}" if path else args.point
        say(f"join {kind} at {where} (net {net}{', held layers' if held else ''}), "
            f"path {' '.join(f'{n}/{p}' for n, p in path) or 'none'}")
    extra = {"and_not": 2, "or": 2, "or_read": 2}
    hold_center = mean([mean(design.net_places(q)) for q in hold.values()])
    usable = [j for j in joins if not uses_layers(design.layers.get(j[0], set()), design.held)
              and (j[2] != "or_read" or decoded.get("select_read"))]
    if not usable:
        raise SystemExit("eco_spare_map: no pin of the cone can take the term on the free layers")
    def join_pin_of(path):
        return path[0] if path else (point_name, point_pin)

    join_net, join_path, join_kind = min(
        usable, key=lambda j: (extra[j[2]], distance(design.center(join_pin_of(j[1])[0]), hold_center), j[0]))
    join_inst, join_pin = join_pin_of(join_path)
    say(f"term joins {join_kind} at {join_inst}/{join_pin}, cutting net {join_net}")

    # Tap nets: a net that can take a load, off the held layers if it can, nearest its spare
    def pick(candidates, near):
        free_nets = [net for net in candidates if design.load_count(net) + 1 <= FANOUT_LIMIT]
        if not free_nets:
            raise SystemExit(f"eco_spare_map: none of {' '.join(candidates) or 'no net'} can take another load")
        return min(free_nets, key=lambda net: (uses_layers(design.layers.get(net, set()), design.held),
                                               min([distance(p, near) for p in design.net_places(net)] or [0.0]), net))

    # The last OR level and the select share one a21oi where the term joins as
    # an AND with its complement and the OR ends in two inverted halves:
    # ~((m0 & m1) | ~select) is the OR of both halves taken with the select.
    fold_allowed = join_kind == "and_not" and bool(decoded.get("select_n"))

    # Spares: the islands nearest the term's ends, level by level
    islands = spare_cells(design)
    island_centers = {number: mean([design.center(name) for name in cells]) for number, cells in islands.items()}
    ends = [design.driver_center(q) for q in hold.values()] + [design.center(join_inst)]
    chosen = sorted(island_centers, key=lambda number: (distance(island_centers[number], mean(ends)), number))
    free = {name for number in chosen[:args.islands] for name in islands[number]}
    say(f"islands in reach: {' '.join(str(number) for number in chosen[:args.islands])}")

    # Logic of the term as two-input functions
    #
    # Each island near the hold registers takes a group of four bits, whose two
    # NOR2 and one NAND2 it holds, so that the long wires are the few between
    # islands. The upper levels go on the free spares nearest their inputs.
    sources = [(q, design.driver_center(q)) for q in hold.values()]
    nodes = []
    outputs = {}
    groups = group_by_island(design, sources, islands, chosen[:args.islands], args.group)
    grouped = []
    for number, group in groups:
        cells = {name for name in islands[number] if name in free}
        level = 1
        function = "NOR2"
        while len(group) > 1:
            gates = match_level(design, group, function, cells, None)
            group = []
            for spare, inputs in gates:
                output = f"{args.prefix}_hold_l{level}_{len(outputs.setdefault(level, []))}"
                outputs[level].append(output)
                nodes.append(Node(output, function, [net for net, place in inputs], output, spare))
                group.append((output, design.center(spare)))
                cells.discard(spare)
                free.discard(spare)
            level += 1
            function = "NAND2" if function == "NOR2" else "NOR2"
        grouped += group
    sources = grouped
    while len(sources) > 1:
        if fold_allowed and len(sources) == 2 and function == "NAND2":
            break
        consumer = design.center(join_inst) if len(sources) == 2 else None
        gates = match_level(design, sources, function, free, consumer)
        sources = []
        for spare, inputs in gates:
            index = len(outputs.setdefault(level, []))
            output = f"{args.prefix}_hold_l{level}_{index}" if len(gates) > 1 else f"{args.prefix}_hold_any"
            outputs[level].append(output)
            nodes.append(Node(output, function, [net for net, place in inputs], output, spare))
            sources.append((output, design.center(spare)))
            free.discard(spare)
        level += 1
        function = "NAND2" if function == "NOR2" else "NOR2"
    # the select, off the held layers if it can, nearest the join
    fold = fold_allowed and len(sources) == 2
    select_label = "select_n" if fold else "select_read" if join_kind == "or_read" else "select"
    select_net = pick(decoded.get(select_label, []), design.center(join_inst))
    taps = {select_net: select_label, join_net: "join"}
    say(f"select tap: {select_net} ({select_label})")
    join_place = design.driver_center(join_net)
    select_place = design.driver_center(select_net)
    if fold:
        (first, first_place), (second, second_place) = sources
        spare = nearest_spare(design, "AOI21", [first_place, second_place, select_place], free,
                              design.center(join_inst))
        term = Node(f"{args.prefix}_hold_read", "AOI21", [first, second, select_net], f"{args.prefix}_hold_read", spare)
        free.discard(spare)
        spare = nearest_spare(design, "ANDN2", [design.center(term.spare), join_place], free, design.center(join_inst))
        joined = Node(f"{args.prefix}_hold_join", "ANDN2", [term.output, join_net], f"{args.prefix}_hold_join", spare)
    else:
        if function == "NAND2":
            raise SystemExit("eco_spare_map: the OR of the hold bits must end in true polarity")
        any_net, any_place = sources[0]
        if join_kind == "and_not":
            term_function, term_output, join_function = "NAND2", f"{args.prefix}_hold_read_n", "AND2"
        else:
            term_function, term_output, join_function = "AND2", f"{args.prefix}_hold_read", "OR2"
        spare = nearest_spare(design, term_function, [select_place, any_place], free, design.center(join_inst))
        term = Node(term_output, term_function, [select_net, any_net], term_output, spare)
        free.discard(spare)
        spare = nearest_spare(design, join_function, [join_place, design.center(term.spare)], free,
                              design.center(join_inst))
        joined = Node(f"{args.prefix}_hold_join", join_function, [join_net, term_output],
                      f"{args.prefix}_hold_join", spare)
    free.discard(joined.spare)
    nodes += [term, joined]
    refine(design, nodes, free, join_inst)
    taken = {node.spare for node in nodes}
    for node in nodes:
        node.setting = SPARE_FUNCTIONS[design.places[node.spare][0]][node.function]
        for net in node.inputs:
            if net in hold.values():
                taps[net] = [name for name, q in hold.items() if q == net][0]
                if design.load_count(net) + 1 > FANOUT_LIMIT:
                    raise SystemExit(f"eco_spare_map: hold net {net} cannot take another load")

    # Connections: signal pins, the ties that a setting keeps or takes, and the outputs
    #
    # A tie net counts the pins that the patch takes off it before it takes
    # new ones, so that an island's tie can serve a spare of its own island.
    connections = []
    patch_nets = set(taps)
    tie_loads = defaultdict(int)
    for node in nodes:
        pins = old.instances[node.spare][1]
        for pin, role in node.setting.items():
            if isinstance(role, str) or design_tie_level(design, node.spare, pin) != role:
                tie_loads[pins[pin]] -= 1
    for node in nodes:
        master, pins = old.instances[node.spare]
        island = SPARE.match(node.spare).group(1)
        for pin, role in sorted(node.setting.items()):
            old_net = pins[pin]
            if isinstance(role, str):
                new_net = node.inputs[ROLES.index(role)]
            elif design_tie_level(design, node.spare, pin) == role:
                continue
            else:
                new_net = island_tie(design, island, role, tie_loads)
            patch_nets.update({old_net, new_net})
            connections.append((node.spare, pin, new_net))
        output = [p for p in design.directions[master] if design.directions[master][p] == "output"][0]
        connections.append((node.spare, output, node.output))
        patch_nets.add(node.output)
    connections.append((join_inst, join_pin, joined.output))

    # Ties whose use differs between the netlists give their loads the other level
    #
    # A bit that falls and a bit that rises trade drivers, so that every tie
    # keeps its pin and no cell joins or leaves the netlist. A bit left over
    # takes its partner tie, or, where that one is to be avoided, the nearest
    # tie of the level that neither netlist uses.
    moves = []
    disconnections = []
    tie_pattern = wildcard(args.ties)

    def tie_used(netlist, name):
        pins = netlist.instances[name][1]
        return bool(pins) and bool(netlist.loads.get(next(iter(pins.values())), []))

    def output_of(master):
        return [p for p in design.directions[master] if design.directions[master][p] == "output"][0]

    ties = sorted((name for name, (master, pins) in old.instances.items()
                   if TIE.match(master) and tie_pattern.fullmatch(name) and name in design.new.instances),
                  key=natural_key)
    spare_ties = [name for name in ties if not tie_used(old, name) and not tie_used(design.new, name)]
    flips = [name for name in ties if tie_used(old, name) and not tie_used(design.new, name)]
    falling = [name for name in flips if old.instances[name][0] == "sg13g2_tiehi"]
    rising = [name for name in flips if old.instances[name][0] == "sg13g2_tielo"]
    for high, low in zip(falling, rising):
        high_net = old.instances[high][1][output_of("sg13g2_tiehi")]
        low_net = old.instances[low][1][output_of("sg13g2_tielo")]
        disconnections += [(high, output_of("sg13g2_tiehi")), (low, output_of("sg13g2_tielo"))]
        connections += [(low, output_of("sg13g2_tielo"), high_net), (high, output_of("sg13g2_tiehi"), low_net)]
        moves += [(high_net, high, low), (low_net, low, high)]
        patch_nets.update({high_net, low_net})
    paired = len(moves) // 2
    for name in falling[paired:] + rising[paired:]:
        master, pins = old.instances[name]
        level_master = "sg13g2_tielo" if master == "sg13g2_tiehi" else "sg13g2_tiehi"
        partner = name.replace("u_high", "u_other").replace("u_low", "u_high").replace("u_other", "u_low")
        if partner not in old.instances or partner in args.avoid or tie_used(old, partner) \
                or old.instances[partner][0] != level_master:
            choices = [tie for tie in spare_ties if old.instances[tie][0] == level_master
                       and tie not in args.avoid and tie not in [move[2] for move in moves]]
            if not choices:
                raise SystemExit(f"eco_spare_map: no free {level_master} can take the loads of {name}")
            partner = min(choices, key=lambda tie: (distance(design.center(tie), design.center(name)), tie))
        net = pins[output_of(master)]
        disconnections.append((name, output_of(master)))
        connections.append((partner, output_of(level_master), net))
        moves.append((net, name, partner))
        patch_nets.add(net)
    say(f"ties rewired: {', '.join(f'{net} from {a} to {b}' for net, a, b in moves) or 'none'}")

    # Compare the patched cones with the new synthesis
    patched = patch_netlist(old, connections, disconnections, design.directions)
    probes = [int(text, 0) for text in args.probe] or [value]
    compared, mismatches = compare_cones(design, patched, args.compare, args.vectors, address, probes)
    if mismatches:
        raise SystemExit(f"eco_spare_map: patched cones differ from the new synthesis at {' '.join(mismatches)}")
    say(f"{len(compared)} register inputs agree with the new synthesis on {args.vectors} vectors, "
        f"the address held at {' '.join(f'0x{p:04x}' for p in probes)} in turn")

    branch_nets = sorted((net for net in patch_nets
                          if net in design.layers and uses_layers(design.layers[net], design.held)
                          and not removes_load(old, net, connections, disconnections)), key=natural_key)
    blocked = sorted((net for net in patch_nets if net in design.layers and uses_layers(design.layers[net], design.held)
                      and net not in branch_nets), key=natural_key)
    if blocked:
        raise SystemExit(f"eco_spare_map: nets on held layers lose a pin: {' '.join(blocked)}")

    write_tcl(args, connections, disconnections, patch_nets, branch_nets)
    write_report(args, design, nodes, taps, patch_nets, branch_nets, islands, taken, moves, log, patched)
    used = sorted({SPARE.match(node.spare).group(1) for node in nodes}, key=int)
    say(f"{len(nodes)} spares in islands {' '.join(used)}, {len(patch_nets)} nets of the patch, "
        f"{len(branch_nets)} of them keep their wiring")
    return 0


def design_tie_level(design, name, pin):
    net = design.old.instances[name][1].get(pin)
    source = design.old.driver.get(net)
    if source is None or source[0] == "port":
        return None
    master = design.old.instances[source[0]][0]
    if not TIE.match(master):
        return None
    return 1 if master.endswith("hi") else 0


def island_tie(design, island, level, tie_loads):
    """The island's tie net of a level with room for another load."""
    wanted = "sg13g2_tiehi" if level else "sg13g2_tielo"
    for name, (master, x, y) in sorted(design.places.items()):
        if master == wanted and name.startswith(f"spare_{island}_"):
            net = next(iter(design.old.instances[name][1].values()))
            if design.load_count(net) + tie_loads[net] + 1 <= FANOUT_LIMIT:
                tie_loads[net] += 1
                return net
    raise SystemExit(f"eco_spare_map: island {island} has no {wanted} with room")


def removes_load(netlist, net, connections, disconnections):
    pins = {(name, pin) for name, pin in netlist.loads.get(net, [])}
    driver = netlist.driver.get(net)
    if driver:
        pins.add(driver)
    moved = {(name, pin) for name, pin, _ in connections} | set(disconnections)
    return any(pin in moved for pin in pins)


def patch_netlist(netlist, connections, disconnections, directions):
    """A copy of the netlist with the patch's connections made."""
    instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for name, pin in disconnections:
        instances[name][1].pop(pin, None)
    for name, pin, net in connections:
        instances[name][1][pin] = net
    patched = Netlist.__new__(Netlist)
    patched.ports = netlist.ports
    patched.instances = instances
    patched.liberty = directions
    patched.driver = {}
    patched.loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        if direction == "input":
            patched.driver[port] = ("port", port)
        else:
            patched.loads[port].append(("port", port))
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions[master][pin] == "output":
                if net in patched.driver:
                    raise SystemExit(f"eco_spare_map: net {net} has two drivers after the patch")
                patched.driver[net] = (name, pin)
            else:
                patched.loads[net].append((name, pin))
    patched.memo = {}
    patched.tie_by_name = False
    return patched


def compare_cones(design, patched, points, vectors, address, probes):
    """Random vectors on the registers of both cones; the address is held at each probe in turn.

    Vector j holds probe j mod (probes + 1), and every last share of the
    vectors leaves the address random.
    """
    mask = (1 << vectors) - 1
    shares = len(probes) + 1
    share_masks = [sum(1 << j for j in range(share, vectors, shares)) for share in range(shares)]
    mismatches = []
    expanded = []
    for point in points:
        pattern, pin = point.rsplit("/", 1)
        names = sorted((n for n in patched.instances if wildcard(pattern).fullmatch(n)), key=natural_key)
        if not names:
            raise SystemExit(f"eco_spare_map: {pattern} matches no cell")
        expanded += [(name, pin) for name in names]
    for name, pin in expanded:
        values = []
        for netlist in (patched, design.new):
            if name not in netlist.instances:
                raise SystemExit(f"eco_spare_map: {name} is missing from a netlist")
            net = netlist.instances[name][1][pin]
            assigned = {}
            for register, input_net in cut_inputs(netlist, net).items():
                bits = generator_for(register).getrandbits(vectors)
                bit = re.search(r"\[(\d+)\]$", register)
                if register in address and bit:
                    for share, probe in enumerate(probes):
                        forced = share_masks[share] if (probe >> int(bit.group(1))) & 1 else 0
                        bits = (bits & ~share_masks[share] & mask) | forced
                assigned[input_net] = bits
            values.append(Evaluator(netlist, design.functions).evaluate(net, assigned, mask, {}))
        if values[0] is None or values[1] is None or values[0] != values[1]:
            mismatches.append(f"{name}/{pin}")
    return expanded, mismatches


def generator_for(register):
    return random.Random(register)


def cut_inputs(netlist, net):
    """Registers, ports and partition pins that a cone reads, by register name."""
    found = {}
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        source = netlist.driver.get(current)
        if source is None:
            continue
        name, pin = source
        if name == "port":
            found[f"port {pin}"] = current
            continue
        master, pins = netlist.instances[name]
        if TIE.match(master):
            continue
        if netlist.is_cut(name):
            found[re.sub(r"\$_[A-Z0-9_]+$", "", name) + ("" if pin == "Q" else f"/{pin}")] = current
            continue
        for input_pin, input_net in pins.items():
            if netlist.liberty[master][input_pin] != "output":
                stack.append(input_net)
    return found


def tcl_word(text):
    return "{" + text + "}"


def write_tcl(args, connections, disconnections, patch_nets, branch_nets):
    with open(args.output, "w") as out:
        out.write("# Spare connections of the metal-only ECO, from scripts/eco_spare_map.py\n\n")
        out.write("set eco_disconnections {\n")
        for name, pin in disconnections:
            out.write(f"  {{{tcl_word(name)} {pin}}}\n")
        out.write("}\n\nset eco_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{tcl_word(name)} {pin} {tcl_word(net)}}}\n")
        out.write("}\n\nset eco_patch_nets {\n")
        for net in sorted(patch_nets, key=natural_key):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n\nset eco_branch_nets {\n")
        for net in branch_nets:
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")


def write_report(args, design, nodes, taps, patch_nets, branch_nets, islands, taken, moves, log, patched):
    with open(args.report, "w") as report:
        report.write(f"routed netlist: {args.netlist}\nnew synthesis: {args.new}\n\n")
        for line in log:
            report.write(line + "\n")
        report.write("\ntapped nets\n")
        for net, role in sorted(taps.items(), key=lambda item: natural_key(item[0])):
            report.write(f"  {net:<28} {role:<40} {design.load_count(net)} loads before\n")
        report.write("\nspare                  function  island  output net                 inputs                           wire_um\n")
        for node in nodes:
            island = SPARE.match(node.spare).group(1)
            points = [design.center(node.spare)]
            for name, pin in patched.loads.get(node.output, []):
                points.append(design.center(name) if name in design.places else design.center(node.spare))
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            length = (max(xs) - min(xs)) + (max(ys) - min(ys))
            report.write(f"{node.spare:<22} {node.function:<9} {island:<7} {node.output:<26} "
                         f"{' '.join(node.inputs):<32} {length:7.1f}\n")
        report.write("\nAOI21 is ~((a & b) | c) and ANDN2 is ~a & b, inputs in the order given. wire_um is the half\n"
                     "perimeter of the output net's pins before routing; the stage's timing report gives routed lengths.\n")
        report.write("\nislands used\n")
        for number in sorted({int(SPARE.match(node.spare).group(1)) for node in nodes}):
            cells = islands[number]
            left = sorted((name for name in cells if name not in taken), key=natural_key)
            report.write(f"  island {number}: {len([n for n in cells if n in taken])} used, {len(left)} left: "
                         f"{' '.join(left)}\n")
        report.write(f"\nnets of the patch: {len(patch_nets)}\n")
        for net in sorted(patch_nets, key=natural_key):
            note = " (keeps its wiring, gains a branch)" if net in branch_nets else ""
            report.write(f"  {net}{note}\n")


if __name__ == "__main__":
    sys.exit(main())
