#!/usr/bin/env python3
"""Timing view of a level against the routed level's own port timing."""

import argparse
import bisect
import re
import sys
from pathlib import Path

LIMIT_NS = 0.05
KINDS = ("setup", "hold", "output_late", "output_early")
TIME_UNITS = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1}
CAPACITANCE_UNITS = {"pf": 1.0, "ff": 1e-3}


class CompareError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        word = match.group(0)
        yield word[1:-1] if word.startswith('"') else word


def parse_liberty(path):
    """The library group of a Liberty file, with its groups and attributes."""
    words = list(tokens(Path(path).read_text()))
    position = 0

    def arguments():
        nonlocal position
        found = []
        position += 1
        while words[position] != ")":
            if words[position] != ",":
                found.append(words[position])
            position += 1
        position += 1
        return found

    def group(kind, given):
        nonlocal position
        current = Group(kind, given)
        while words[position] != "}":
            name = words[position]
            position += 1
            if words[position] == ":":
                value = []
                position += 1
                while words[position] != ";":
                    value.append(words[position])
                    position += 1
                position += 1
                current.attributes[name] = " ".join(value)
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    position += 1
                    current.groups.append(group(name, values))
                    position += 1
                else:
                    if words[position] == ";":
                        position += 1
                    current.attributes[name] = values
            else:
                raise CompareError(f"{path}: unexpected '{words[position]}' after {name}")
        return current

    try:
        if words[0] != "library":
            raise CompareError(f"{path} holds no library")
        position = 1
        given = arguments()
        position += 1
        return group("library", given)
    except IndexError:
        raise CompareError(f"{path} ends inside a group")


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


class Table:
    def __init__(self, variables, indices, values, name):
        self.variables = variables
        self.indices = indices
        self.values = values
        expected = 1
        for index in indices:
            expected *= len(index)
        if len(values) != expected:
            raise CompareError(f"table of template {name} has {len(values)} values for {expected} points")

    def lookup(self, conditions):
        """Value at the conditions, by variable name, interpolated and extrapolated linearly."""
        if not self.variables:
            return self.values[0]
        spans = []
        for variable, index in zip(self.variables, self.indices):
            if variable not in conditions:
                raise CompareError(f"no condition for {variable}")
            spans.append(span(index, conditions[variable]))
        if len(spans) == 1:
            (low, share), = spans
            return self.values[low] * (1 - share) + self.values[low + 1] * share
        (row, row_share), (column, column_share) = spans
        width = len(self.indices[1])
        corner = [[self.values[(row + i) * width + column + j] for j in (0, 1)] for i in (0, 1)]
        near = corner[0][0] * (1 - column_share) + corner[0][1] * column_share
        far = corner[1][0] * (1 - column_share) + corner[1][1] * column_share
        return near * (1 - row_share) + far * row_share


def span(index, value):
    """Lower point and share of the segment that holds the value, or the end segment beyond."""
    if len(index) == 1:
        raise CompareError("a table axis of one point cannot be interpolated")
    low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return low, (value - index[low]) / (index[low + 1] - index[low])


class View:
    def __init__(self, path, cell):
        library = parse_liberty(path)
        self.time_scale = TIME_UNITS.get(library.attributes.get("time_unit", "1ns"))
        if self.time_scale is None:
            raise CompareError(f"{path}: unknown time unit {library.attributes['time_unit']}")
        load_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
        self.capacitance_scale = float(load_unit[0]) * CAPACITANCE_UNITS[load_unit[1].lower()]
        self.templates = {template.name(): template for template in library.find("lu_table_template")}
        cells = [group for group in library.find("cell") if group.name() == cell]
        if not cells:
            raise CompareError(f"{path} has no cell {cell}")
        self.pins = {}
        for group in cells[0].groups:
            if group.kind == "pin":
                self.pins[group.name()] = group
            elif group.kind == "bus":
                for pin in group.find("pin"):
                    self.pins[pin.name()] = pin

    def table(self, group):
        values = numbers(group.attributes.get("values", []))
        if group.name() == "scalar":
            return Table([], [], values, "scalar")
        template = self.templates.get(group.name())
        if template is None:
            raise CompareError(f"no template {group.name()}")
        variables, indices = [], []
        for axis in (1, 2):
            variable = template.attributes.get(f"variable_{axis}")
            if variable:
                index = group.attributes.get(f"index_{axis}", template.attributes.get(f"index_{axis}"))
                if index is None:
                    raise CompareError(f"template {group.name()} has no index_{axis}")
                variables.append(variable)
                indices.append(numbers(index))
        return Table(variables, indices, values, group.name())

    def arcs(self, pin, clock, types):
        return [arc for arc in self.pins[pin].find("timing")
                if arc.attributes.get("timing_type") in types and arc.attributes.get("related_pin", "") == clock]

    def figure(self, pin, kind, clock, conditions):
        """The view's figure for one port and kind in ns, or None where it has no arc."""
        if kind in ("setup", "hold"):
            arcs = self.arcs(pin, clock, {f"{kind}_rising"})
            names = ("rise_constraint", "fall_constraint")
            axes = {"related_pin_transition": conditions["clock_slew"] / self.time_scale,
                    "constrained_pin_transition": conditions["data_slew"] / self.time_scale}
        else:
            arcs = self.arcs(pin, clock, {"rising_edge"})
            names = ("cell_rise", "cell_fall")
            pin_load = float(self.pins[pin].attributes.get("capacitance", 0.0)) * self.capacitance_scale
            axes = {"input_net_transition": conditions["clock_slew"] / self.time_scale,
                    "total_output_net_capacitance": (conditions["load"] + pin_load) / self.capacitance_scale}
        values = [self.table(table).lookup(axes) * self.time_scale
                  for arc in arcs for table in arc.groups if table.kind in names]
        if not values:
            return None
        return min(values) if kind == "output_early" else max(values)


def read_figures(path):
    """Clocks {name: period}, conditions and {(port, kind, clock): ns} of one corner's layout timing.

    The line of conditions names each clock with its period. With one clock a
    figure's line holds port, kind and time, and with more it ends with the
    clock, so that a port whose paths reach the registers of two clocks has a
    line for each.
    """
    if not Path(path).is_file():
        raise CompareError(f"{path} is missing")
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise CompareError(f"{path} has no line of conditions")
    words = lines[0][2:].split()
    clocks, header = {}, {}
    try:
        for key, value in zip(words[0::2], words[1::2]):
            if key == "clock":
                clock = value
                clocks[clock] = None
            elif key == "period":
                clocks[clock] = float(value)
            else:
                header[key] = value
        conditions = {key: float(header[key]) for key in ("data_slew", "clock_slew", "load")}
    except (KeyError, NameError, ValueError):
        raise CompareError(f"{path}: unreadable conditions: {lines[0]}")
    if not clocks or None in clocks.values():
        raise CompareError(f"{path}: unreadable conditions: {lines[0]}")
    fields = 3 if len(clocks) == 1 else 4
    figures = {}
    for number, line in enumerate(lines[1:], 2):
        words = line.split("\t")
        if len(words) != fields or words[1] not in KINDS or (fields == 4 and words[3] not in clocks):
            raise CompareError(f"{path}:{number}: unreadable line: {line}")
        clock = words[3] if fields == 4 else next(iter(clocks))
        if (words[0], words[1], clock) in figures:
            raise CompareError(f"{path}:{number}: a second line for {words[0]} {words[1]} against {clock}")
        figures[(words[0], words[1], clock)] = float(words[2])
    if not figures:
        raise CompareError(f"{path} times no port")
    return clocks, conditions, figures


def compare(corner, view_path, figures_path, cell, limit, allowed_missing):
    """Clocks, conditions, rows of (corner, kind, port, clock, view, layout, difference), faults and notes of one corner."""
    clocks, conditions, figures = read_figures(figures_path)
    view = View(view_path, cell)
    rows, faults, notes = [], [], []
    for (port, kind, clock), layout in sorted(figures.items()):
        if port not in view.pins:
            faults.append(f"{corner}: {port} has no pin in {view_path}")
            continue
        value = view.figure(port, kind, clock, conditions)
        if value is None:
            if f"{port}:{kind}" in allowed_missing:
                notes.append(f"{corner}: {port} has no {kind} arc, as expected")
            else:
                faults.append(f"{corner}: {port} has no {kind} arc against {clock} in {view_path}")
            continue
        difference = value - layout
        rows.append((corner, kind, port, clock, value, layout, difference))
        if abs(difference) > limit:
            faults.append(f"{corner}: {port} {kind} differs by {difference * 1000:+.1f} ps")
    for port in sorted(set(view.pins) - set(clocks)):
        for kind in KINDS:
            for clock in clocks:
                if (port, kind, clock) not in figures and view.figure(port, kind, clock, conditions) is not None:
                    faults.append(f"{corner}: {port} has a {kind} arc that the layout does not time against {clock}")
    return clocks, conditions, rows, faults, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FIGURES"),
                        help="a corner, its timing view and the layout's port figures")
    parser.add_argument("--cell", required=True)
    parser.add_argument("--limit-ns", type=float, default=LIMIT_NS)
    parser.add_argument("--no-arc", action="append", default=[], metavar="PORT:KIND",
                        help="a port and kind that the view leaves out on purpose")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    lines = [f"{arguments.cell} timing view against the routed layout", ""]
    summary, faults = [], []
    for name, liberty, figures in arguments.corner:
        print(f"liberty compare: {name} corner, {liberty} against {figures}")
        try:
            clocks, conditions, rows, corner_faults, notes = compare(name, liberty, figures, arguments.cell,
                                                                     arguments.limit_ns, set(arguments.no_arc))
        except CompareError as error:
            print(f"liberty compare: ERROR {error}")
            faults.append(str(error))
            continue
        faults += corner_faults
        several = len(clocks) > 1
        lines.append(f"{name}: data slew {conditions['data_slew']:.3f} ns, clock slew {conditions['clock_slew']:.3f} ns, "
                     f"load {conditions['load']:.3f} pF")
        lines += notes
        if rows:
            worst = max(rows, key=lambda row: abs(row[6]))
            summary.append(f"{name:<8}{worst[6] * 1000:+8.1f}  {worst[2]} {worst[1]}" + (f" ({worst[3]})" if several else ""))
            clock_head = f"{'clock':<10}" if several else ""
            lines.append(f"{'corner':<8}{'kind':<14}{'port':<24}{clock_head}{'view ns':>10}{'layout ns':>11}{'diff ps':>9}")
            for corner, kind, port, clock, value, layout, difference in rows:
                clock_column = f"{clock:<10}" if several else ""
                lines.append(f"{corner:<8}{kind:<14}{port:<24}{clock_column}{value:10.4f}{layout:11.4f}{difference * 1000:9.1f}")
        lines.append("")

    head = [f"largest difference of each corner, limit {arguments.limit_ns * 1000:.0f} ps", "",
            f"{'corner':<8}{'diff ps':>8}  port and kind"] + summary + [""]
    verdict = [f"{len(faults)} faults"] + faults + ["", "FAIL" if faults else "PASS"]
    text = "\n".join(lines[:2] + head + verdict + [""] + lines[2:]) + "\n"
    Path(arguments.report).write_text(text)
    print("\n".join(head + verdict))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
