#!/usr/bin/env python3
"""Splice of a routed patch into the patched DEF."""

import argparse
import re
import sys

BRANCH_SUFFIX = "__branch"
ANCHOR_SUFFIX = "__anchor"
WIRE = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$")
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    """First and last line index of a DEF section, its END line included."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{name}\s+\d+\s*;", line)), None)
    if start is None:
        return None, None
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {name}"))
    return start, end


def entries(lines, start, end):
    """Entries of a section by name: the index of their first and last line."""
    found = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        match = re.match(r"\s*-\s+(\S+)", line)
        if not match:
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = match.group(1).replace("\\", "")
        found[name] = (first, index)
        order.append(name)
        index += 1
    return found, order


def pins_of(text):
    """The connection list of a net entry: the pin pairs ahead of its first option."""
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def statements(text):
    """The routing statements of a net entry, each as a normalized string."""
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return []
    parts = re.split(r"\s+NEW\s+", body[1].rstrip().rstrip(";"))
    return [" ".join(part.split()) for part in parts if part.strip()]


def statement_layers(statement, via_layers):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in via_layers:
            layers |= via_layers[word]
    return layers


def anchor_pin(lines, name):
    """Layer and box of a pin of the PINS section, placed as given."""
    start, end = section(lines, "PINS")
    found, _ = entries(lines, start, end)
    if name not in found:
        raise SystemExit(f"def_splice: no anchor pin {name} in the routed DEF")
    first, last = found[name]
    text = " ".join(lines[first:last + 1])
    match = re.search(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\).*?"
                      r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"def_splice: cannot read anchor pin {name}")
    layer = match.group(1)
    x1, y1, x2, y2, x, y = (int(value) for value in match.groups()[1:])
    return layer, (x + x1, y + y1, x + x2, y + y2)


def parse_wire(statement):
    """Layer and end points of a plain two-point wire statement, or None."""
    match = WIRE.match(statement)
    if not match:
        return None
    ax, ay = int(match.group(2)), int(match.group(3))
    bx = ax if match.group(4) == "*" else int(match.group(4))
    by = ay if match.group(5) == "*" else int(match.group(5))
    return match.group(1), (ax, ay), (bx, by)


def parse_via(statement):
    match = re.match(r"^(\S+) \( (-?\d+) (-?\d+) \) (\S+)$", statement)
    if not match:
        return None
    return match.group(1), (int(match.group(2)), int(match.group(3))), match.group(4)


def along(first, second):
    """Axis of a wire (0 along x, 1 along y), its fixed coordinate and its span."""
    axis = 0 if first[1] == second[1] else 1
    return axis, first[1 - axis], sorted((first[axis], second[axis]))


def format_wire(layer, first, second):
    tail = f"( {second[0]} * )" if first[1] == second[1] else f"( * {second[1]} )"
    return f"{layer} ( {first[0]} {first[1]} ) {tail}"


def join_branch(lines, branch, via_layers, net):
    """Join a branch's wiring to the kept wiring at wire ends, as a router joins its own.

    Branch wire that runs along a kept wire on the same track is dropped where
    the two overlap, and each kept wire that a branch end or via meets in its
    middle is split there, so that every joint lies on an end of a wire.
    """
    kept = []
    for index, line in enumerate(lines):
        words = line.split()
        while words and words[0] in ("+", "ROUTED", "NEW"):
            words.pop(0)
        if words and words[-1] == ";":
            words = words[:-1]
        wire = parse_wire(" ".join(words))
        if wire and wire[1] != wire[2]:
            kept.append((index, wire))

    # drop the branch's stretches that lie on kept wire
    trimmed = []
    for statement in branch:
        wire = parse_wire(statement)
        if not wire or wire[1] == wire[2]:
            trimmed.append(statement)
            continue
        layer, first, second = wire
        axis, fixed, (low, high) = along(first, second)
        pieces = [(low, high)]
        for _, (other_layer, a, b) in kept:
            if other_layer != layer:
                continue
            other_axis, other_fixed, (other_low, other_high) = along(a, b)
            if other_axis != axis or other_fixed != fixed:
                continue
            pieces = [part for start, end in pieces for part in
                      ((start, min(end, other_low)), (max(start, other_high), end)) if part[1] > part[0]]
        for start, end in pieces:
            point = lambda value: (value, fixed) if axis == 0 else (fixed, value)
            trimmed.append(format_wire(layer, point(start), point(end)))

    # split kept wire where the branch meets its middle
    points = []
    for statement in trimmed:
        wire = parse_wire(statement)
        if wire:
            points += [(wire[0], wire[1]), (wire[0], wire[2])]
            continue
        via = parse_via(statement)
        if via:
            points += [(layer, via[1]) for layer in via_layers.get(via[2], set())]
    cuts = {}
    for layer, (x, y) in points:
        for index, (other_layer, a, b) in kept:
            if other_layer != layer:
                continue
            axis, fixed, (low, high) = along(a, b)
            value, across = (x, y) if axis == 0 else (y, x)
            if across == fixed and low < value < high:
                cuts.setdefault(index, set()).add(value)
    if not cuts and not any(parse_wire(s) or parse_via(s) for s in trimmed):
        raise SystemExit(f"def_splice: the branch of {net} has no wiring")
    output = []
    for index, line in enumerate(lines):
        if index not in cuts:
            output.append(line)
            continue
        layer, a, b = dict(kept)[index]
        axis, fixed, (low, high) = along(a, b)
        marks = [low] + sorted(cuts[index]) + [high]
        indent = line[:len(line) - len(line.lstrip())]
        prefix = "+ ROUTED" if line.lstrip().startswith("+ ROUTED") else "NEW"
        ending = " ;" if line.rstrip().endswith(";") else ""
        point = lambda value: (value, fixed) if axis == 0 else (fixed, value)
        for number, (start, end) in enumerate(zip(marks, marks[1:])):
            word = prefix if number == 0 else "NEW"
            output.append(f"{indent}{word} {format_wire(layer, point(start), point(end))}")
        output[-1] += ending
    return output, trimmed


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
            elif name and len(words) >= 2 and words[0] == "LAYER":
                vias[name].add(words[1])
    return vias


def def_vias(lines):
    start, end = section(lines, "VIAS")
    found = {}
    if start is None:
        return found, start, end
    index = start + 1
    while index < end:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        if match:
            text = "\n".join(lines[first:index + 1])
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
            found[match.group(1)] = (text, set(layers.groups()) if layers else set())
        index += 1
    return found, start, end


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def splice(patched, routed, nets, kept, held, lef_vias, start=None):
    """The spliced DEF's lines and a report of what changed.

    A patch net takes its routed entry, whose pins must be those of the
    patched DEF. A net that keeps its wiring was held in the scratch session,
    and its new loads had a branch net of their own (NAME__branch) from an
    anchor pin on the kept wiring: it gains the branch's wiring. No new wiring
    may lie on a held layer, and with a start DEF every other net must read
    as it did there.
    """
    patched_nets_start, patched_nets_end = section(patched, "NETS")
    routed_nets_start, routed_nets_end = section(routed, "NETS")
    patched_entries, _ = entries(patched, patched_nets_start, patched_nets_end)
    routed_entries, _ = entries(routed, routed_nets_start, routed_nets_end)
    patched_vias, vias_start, vias_end = def_vias(patched)
    routed_vias, _, _ = def_vias(routed)
    via_layers = dict(lef_vias)
    for name, (text, layers) in list(routed_vias.items()) + list(patched_vias.items()):
        via_layers[name] = layers

    report = []
    replacements = {}
    used_vias = set()
    for net in nets:
        if net not in patched_entries:
            raise SystemExit(f"def_splice: net {net} is not in the patched DEF")
        first, last = patched_entries[net]
        old_lines = patched[first:last + 1]
        old_text = "\n".join(old_lines)
        old_statements = statements(old_text)
        if net in kept:
            # the branch's wiring joins the kept wiring
            branch = f"{net}{BRANCH_SUFFIX}"
            if branch not in routed_entries:
                raise SystemExit(f"def_splice: net {net} has no branch {branch} in the routed DEF")
            first, last = routed_entries[branch]
            branch_text = "\n".join(routed[first:last + 1])
            loads = [pin for pin in pins_of(branch_text) if pin[0] != "PIN"]
            if not loads or any(pin not in pins_of(old_text) for pin in loads):
                raise SystemExit(f"def_splice: branch {branch} has pins that net {net} lacks")
            added = statements(branch_text)
            if not added:
                raise SystemExit(f"def_splice: branch {branch} has no wiring in the routed DEF")
            anchor_pin(routed, f"{net}{ANCHOR_SUFFIX}")
            new_lines, added = join_branch(old_lines, added, via_layers, net)
            new_lines = new_lines[:-1] + [new_lines[-1].rstrip().rstrip(";").rstrip()]
            new_lines += [f"      NEW {statement}" for statement in added]
            new_lines[-1] += " ;"
            new_statements = old_statements + added
        else:
            if net not in routed_entries:
                raise SystemExit(f"def_splice: net {net} is not in the routed DEF")
            if old_statements:
                raise SystemExit(f"def_splice: net {net} should reach the splice unrouted")
            first, last = routed_entries[net]
            new_lines = routed[first:last + 1]
            new_text = "\n".join(new_lines)
            if pins_of(old_text) != pins_of(new_text):
                raise SystemExit(f"def_splice: net {net} has other pins in the routed DEF")
            new_statements = statements(new_text)
            if not new_statements:
                raise SystemExit(f"def_splice: net {net} has no wiring in the routed DEF")
            added = new_statements
        high = [s for s in added if statement_layers(s, via_layers) & held]
        if high:
            raise SystemExit(f"def_splice: net {net} has new wiring on held layers: {high[0]}")
        for statement in new_statements:
            for word in statement.split()[1:]:
                if word in routed_vias:
                    used_vias.add(word)
        layers = sorted({layer for s in added for layer in statement_layers(s, via_layers)})
        report.append(f"{net}: {len(added)} statements added{' to its kept wiring' if net in kept else ''}"
                      f" on {' '.join(layers)}")
        replacements[patched_entries[net][0]] = (patched_entries[net][1], new_lines)

    # nets outside the patch read as in the start DEF
    if start is not None:
        start_nets_start, start_nets_end = section(start, "NETS")
        start_entries, _ = entries(start, start_nets_start, start_nets_end)
        changed = []
        for net, (first, last) in patched_entries.items():
            if net in nets or net not in start_entries:
                continue
            other_first, other_last = start_entries[net]
            if patched[first:last + 1] != start[other_first:other_last + 1]:
                changed.append(net)
        if changed:
            raise SystemExit(f"def_splice: {len(changed)} nets outside the patch differ from the start DEF, "
                             f"first {changed[0]}")
        report.append(f"{len(patched_entries) - len(nets)} nets outside the patch read as in the start DEF")

    missing = sorted(via for via in used_vias if via not in patched_vias)
    output = []
    index = 0
    while index < len(patched):
        if index == vias_start and missing:
            count = int(re.match(r"VIAS\s+(\d+)", patched[index]).group(1)) + len(missing)
            output.append(f"VIAS {count} ;")
            output.extend(patched[vias_start + 1:vias_end])
            for via in missing:
                output.extend(routed_vias[via][0].split("\n"))
            index = vias_end
            continue
        if index in replacements:
            last, new_lines = replacements[index]
            output.extend(new_lines)
            index = last + 1
            continue
        output.append(patched[index])
        index += 1
    if missing and vias_start is None:
        raise SystemExit("def_splice: the patched DEF has no VIAS section for the new vias")
    report.append(f"{len(missing)} via definitions added: {' '.join(missing) or 'none'}")
    return output, report


def patch_only(lines, nets):
    """The DEF with the wiring of every net outside the patch taken off, for a picture."""
    start, end = section(lines, "NETS")
    found, _ = entries(lines, start, end)
    keep = set(nets)
    output = lines[:start + 1]
    index = start + 1
    for name in sorted(found, key=lambda n: found[n][0]):
        first, last = found[name]
        output.extend(lines[index:first])
        text = lines[first:last + 1]
        if name in keep:
            output.extend(text)
        else:
            head = " ".join(text).split("+ ROUTED", 1)[0].rstrip().rstrip(";").rstrip()
            output.append(head + " ;")
        index = last + 1
    output.extend(lines[index:])
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the patch's connections")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session with the patch routed")
    parser.add_argument("--nets", required=True, help="file of the patch's nets, one a line")
    parser.add_argument("--kept", required=True, help="file of the patch's nets that keep their wiring")
    parser.add_argument("--held-layers", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF, for its vias' layers")
    parser.add_argument("--start", help="DEF of the released layout, to compare the other nets with")
    parser.add_argument("--patch-only", help="also write the spliced DEF with only the patch's wiring")
    parser.add_argument("--report", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    nets = read_names(args.nets)
    kept = set(read_names(args.kept))
    start = read_lines(args.start) if args.start else None
    output, report = splice(read_lines(args.patched), read_lines(args.routed), nets, kept,
                            set(args.held_layers), read_lef_vias(args.lef), start)
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    if args.patch_only:
        with open(args.patch_only, "w") as handle:
            handle.write("\n".join(patch_only(output, nets)))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report[-2:]:
        print(f"def_splice: {line}")
    print(f"def_splice: {len(nets)} nets spliced, {len(kept)} of them onto their kept wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
