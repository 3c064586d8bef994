#!/usr/bin/env python3
"""Worst transition at each class of SRAM input pin against the range of the macro's Liberty tables."""

import argparse
import hashlib
import json
import math
import re
import sys
from pathlib import Path

CLASSES = ["addr0", "addr1", "wmask0", "din0", "csb0", "csb1", "web0", "clk0", "clk1"]
TABLES = {"rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition"}
# The pin's own transition in its constraints, and a related or input pin's
# transition in the arcs and constraints that start from it.
OWN_AXES = {"constrained_pin_transition"}
RELATED_AXES = {"related_pin_transition", "input_net_transition"}


class InputError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.groups = []
        self.attributes = {}

    def name(self):
        return self.args.strip().strip('"')

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    root = Group("file", "")
    stack = [root]
    at = 0
    statement = re.compile(r"\s*([A-Za-z_][\w.]*)\s*")
    while True:
        while at < len(text) and text[at].isspace():
            at += 1
        if at >= len(text):
            break
        if text[at] == "}":
            if len(stack) == 1:
                raise InputError(f"{path}: unmatched '}}' at offset {at}")
            stack.pop()
            at += 1
            continue
        match = statement.match(text, at)
        if not match:
            raise InputError(f"{path}: cannot read {text[at:at + 40]!r}")
        name = match.group(1)
        at = match.end()
        if text.startswith(":", at):
            end = text.find(";", at)
            if end < 0:
                raise InputError(f"{path}: attribute {name} has no ';'")
            stack[-1].attributes[name] = text[at + 1:end].strip().strip('"')
            at = end + 1
        elif text.startswith("(", at):
            end = text.find(")", at)
            if end < 0:
                raise InputError(f"{path}: '{name}(' is not closed")
            args = text[at + 1:end]
            at = end + 1
            while at < len(text) and text[at].isspace():
                at += 1
            if text.startswith("{", at):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if text.startswith(";", at):
                    at += 1
        else:
            raise InputError(f"{path}: cannot read {name} {text[at:at + 40]!r}")
    if len(stack) != 1:
        raise InputError(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def numbers(text, what):
    try:
        values = [float(word) for word in text.replace('"', " ").replace(",", " ").split()]
    except ValueError:
        raise InputError(f"cannot read the numbers of {what}: {text!r}")
    if not values:
        raise InputError(f"{what} is empty")
    return values


def pin_name(group):
    return re.sub(r"\[.*", "", group.name())


def cell_pins(cell):
    # each pin group with its bus, so that a bus attribute reaches its pins
    for group in cell.groups:
        if group.kind == "bus":
            for pin in group.children("pin"):
                yield group.name(), pin, group
        elif group.kind == "pin":
            yield pin_name(group), group, None


def table_axes(table, templates, where):
    template_name = table.name()
    if template_name == "scalar":
        return []
    if template_name not in templates:
        raise InputError(f"{where}: table template {template_name} is not in the library")
    template = templates[template_name]
    axes = []
    for number in (1, 2, 3):
        variable = template.attributes.get(f"variable_{number}")
        if variable is None:
            continue
        index = table.attributes.get(f"index_{number}", template.attributes.get(f"index_{number}"))
        if index is None:
            raise InputError(f"{where}: no index_{number} for {variable}")
        axes.append((variable, numbers(index, f"{where} index_{number}")))
    return axes


def constant_along(table, axes, position, where):
    if "values" not in table.attributes:
        raise InputError(f"{where}: table has no values")
    rows = [numbers(row, f"{where} values") for row in re.findall(r'"([^"]*)"', table.attributes["values"])]
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0][1]):
            raise InputError(f"{where}: values do not fit the index")
        lines = rows
    elif len(axes) == 2:
        if len(rows) != len(axes[0][1]) or any(len(row) != len(axes[1][1]) for row in rows):
            raise InputError(f"{where}: values do not fit the indices")
        lines = [list(column) for column in zip(*rows)] if position == 0 else rows
    else:
        raise InputError(f"{where}: a table of {len(axes)} axes is not read here")
    return all(max(line) == min(line) for line in lines)


def characterization(library_path, cell_name):
    library = parse_liberty(library_path)
    libraries = library.children("library")
    if len(libraries) != 1:
        raise InputError(f"{library_path}: expected one library group")
    library = libraries[0]
    templates = {group.name(): group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.name() == cell_name]
    if len(cells) != 1:
        raise InputError(f"{library_path}: no cell {cell_name}")
    default_limit = library.attributes.get("default_max_transition")

    ranges = {name: [] for name in CLASSES}
    limits = {}
    pins = list(cell_pins(cells[0]))
    for name, pin, bus in pins:
        if name not in ranges:
            continue
        if "max_transition" in pin.attributes:
            limits[name] = (float(pin.attributes["max_transition"]), "pin")
        elif bus is not None and "max_transition" in bus.attributes:
            limits[name] = (float(bus.attributes["max_transition"]), "bus")
        elif default_limit is not None:
            limits[name] = (float(default_limit), "library default")

    # Each table in which the class's transition is an axis gives one range.
    for name, pin, _ in pins:
        for timing in pin.children("timing"):
            related = timing.attributes.get("related_pin", "").strip('"').split()
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                where = f"{library_path}: {name} {timing.attributes.get('timing_type', '?')} {table.kind}"
                axes = table_axes(table, templates, where)
                for position, (variable, index) in enumerate(axes):
                    owners = []
                    if variable in OWN_AXES:
                        owners = [name]
                    elif variable in RELATED_AXES:
                        owners = related
                    for owner in owners:
                        if owner in ranges:
                            flat = constant_along(table, axes, position, where)
                            ranges[owner].append((min(index), max(index), flat, where))
    for name in CLASSES:
        if not ranges[name]:
            raise InputError(f"{library_path}: no table of {cell_name} has the transition of {name} as an axis")
        if name not in limits:
            raise InputError(f"{library_path}: no max_transition for {name}, nor a library default")
    return ranges, limits


def read_slews(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().split("\n")
    notes = [line[1:].strip() for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    if not rows or rows[0] != ["pin", "slew_max", "slew_max_rise", "slew_max_fall", "arrival_max"]:
        raise InputError(f"{path}: not a table of pin transitions")
    pins = {}
    for number, row in enumerate(rows[1:], 2):
        if len(row) != 5:
            raise InputError(f"{path}: line {number} has {len(row)} fields")
        try:
            slew = float(row[1])
            arrival = float(row[4].replace("INF", "inf"))
        except ValueError:
            raise InputError(f"{path}: line {number}: cannot read {row}")
        pins[row[0]] = (slew, math.isfinite(arrival))
    return pins, notes


def read_signoff_slews(path):
    # the pins that sign-off's max_slew report lists, with their transitions
    found = {}
    for number, line in enumerate(path.read_text().split("\n"), 1):
        words = line.split()
        if not words or line.strip() in ("max slew",) or words[0] == "Pin" or re.fullmatch(r"-+", line.strip()):
            continue
        if len(words) == 5 and words[4] in ("(VIOLATED)", "(MET)"):
            found[words[0]] = float(words[2])
        else:
            raise InputError(f"{path}:{number}: cannot read {line!r}")
    return found


def check_layout(layout, report):
    # The layout must be one that the sign-off run read.
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    inputs = json.loads(report.read_text()).get("inputs", {})
    if digest not in inputs.values():
        raise InputError(f"{layout} is not among the files that the sign-off run of {report} read")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slews", type=Path, help="pin transitions written by flow/albatross/sram_pin_slew.tcl")
    parser.add_argument("--lib", type=Path, required=True, help="the macro's Liberty")
    parser.add_argument("--cell", default="sky130_sram_1kbyte_1rw1r_32x256_8")
    parser.add_argument("--macros", type=int, required=True, help="number of macro instances")
    parser.add_argument("--signoff-slews", type=Path, help="sign-off's max_slew report at the same mode and corner")
    parser.add_argument("--layout", type=Path, help="layout that the session read")
    parser.add_argument("--signoff-report", type=Path, help="sign-off's report.json, to check the layout against")
    args = parser.parse_args()

    try:
        if args.layout and args.signoff_report:
            check_layout(args.layout, args.signoff_report)
        ranges, limits = characterization(args.lib, args.cell)
        pins, notes = read_slews(args.slews)
        instances = sorted({name.rsplit("/", 1)[0] for name in pins})
        if len(instances) != args.macros:
            raise InputError(f"{args.slews}: {len(instances)} macro instances, expected {args.macros}")
        classes = {}
        for name in CLASSES:
            members = {pin: value for pin, value in pins.items() if re.fullmatch(rf"{name}(\[\d+\])?", pin.rsplit("/", 1)[1])}
            if not members:
                raise InputError(f"{args.slews}: no pin of class {name}")
            per_instance = {instance: 0 for instance in instances}
            for pin in members:
                per_instance[pin.rsplit("/", 1)[0]] += 1
            if len(set(per_instance.values())) != 1:
                raise InputError(f"{args.slews}: class {name} has a different pin count on some macro: {per_instance}")
            switching = {pin: slew for pin, (slew, timed) in members.items() if timed}
            if not switching:
                raise InputError(f"{args.slews}: no pin of class {name} has an arrival")
            classes[name] = (members, switching)
        compared = []
        if args.signoff_slews:
            listed = read_signoff_slews(args.signoff_slews)
            compared = [abs(listed[pin] - pins[pin][0]) for pin in listed if pin in pins]
            if not compared:
                raise InputError(f"{args.signoff_slews}: lists none of the SRAM pins")
    except (InputError, OSError) as error:
        sys.exit(f"sram_pin_slew: {error}")

    print(".. list-table:: Worst transition at the SRAM input pins against the Liberty tables")
    print("   :header-rows: 1")
    print()
    header = ["Class", "Switching", "Worst (ns)", "At", "Tables cover (ns)", "Values along the axis", "Worst figure",
              "max_transition (ns)", "Worst within it"]
    for index, text in enumerate(header):
        print(f"   {'*' if index == 0 else ' '} - {text}")
    outside = []
    for name in CLASSES:
        members, switching = classes[name]
        worst_pin = max(switching, key=lambda pin: (switching[pin], pin))
        worst = switching[worst_pin]
        least = min(switching.values())
        low = max(entry[0] for entry in ranges[name])
        high = min(entry[1] for entry in ranges[name])
        flat = all(entry[2] for entry in ranges[name])
        limit, source = limits[name]
        inside = low <= least and worst <= high
        if not inside:
            outside.append(name)
        verdict = "inside, interpolated" if inside else "outside, extrapolated"
        if least < low:
            verdict += f" (least {least:.4f} below the range)"
        within = "yes" if worst <= limit else f"no, {worst - limit:.4f} over"
        values = [f"``{name}``", f"{len(switching)} of {len(members)}", f"{worst:.4f}", f"``{worst_pin}``",
                  f"{low:g} to {high:g}", "constant" if flat else "vary", verdict, f"{limit:g} ({source})", within]
        for index, text in enumerate(values):
            print(f"   {'*' if index == 0 else ' '} - {text}")
    print()

    for note in notes:
        print(f"Read: {note}.")
    tied = sum(len(members) - len(switching) for members, switching in classes.values())
    print(f"{len(pins)} input pins of {len(instances)} macros; {tied} of them have no arrival in this mode "
          f"(tied or held constant) and are left out of the worst figures.")
    print(f"The ranges are the smallest and largest transition index of {sum(len(ranges[name]) for name in CLASSES)} "
          f"tables of {args.lib.name} in which the pin's own or related transition is an axis.")
    if compared:
        print(f"For the {len(compared)} SRAM pins that sign-off's max_slew report lists, this session's transitions "
              f"differ from sign-off's by at most {max(compared):.4f} ns.")
    if all(entry[2] for name in CLASSES for entry in ranges[name]):
        print("Every one of these tables is constant along the transition axis, so a linear extrapolation "
              "gives the figure at the edge of the table.")
    if outside:
        print(f"SRAM timing through {', '.join(outside)} is an extrapolated estimate.")
    else:
        print("Every class lies inside its tables.")


if __name__ == "__main__":
    main()
