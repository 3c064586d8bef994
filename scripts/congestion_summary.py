#!/usr/bin/env python3
"""Gcells over capacity in a global route congestion report, and where they lie."""

import argparse
import re
import sys
from pathlib import Path

from macro_placement import TURNED, InputError, read_def_components, read_lef_blocks

NUMBER = r"(-?\d+(?:\.\d+)?)"
TYPE_LINE = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES_LINE = re.compile(r"^\tsrcs:( .*)?$")
COMMENT_LINE = re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX_LINE = re.compile(rf"^\tbbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)$")
EXPECTED = ("violation type", "srcs", "comment", "bbox")
X_BIN = 500.0


class Entry:
    def __init__(self, direction, capacity, usage, overflow, box, line):
        self.direction = direction
        self.capacity = capacity
        self.usage = usage
        self.overflow = overflow
        self.box = box
        self.line = line

    @property
    def centre(self):
        x0, y0, x1, y1 = self.box
        return (x0 + x1) / 2, (y0 + y1) / 2


def read_report(path, allow_empty):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not text.strip():
        if allow_empty:
            return []
        raise InputError(f"{path} is empty (pass --allow-empty where the router wrote no entry)")

    # Each entry is four lines in a fixed order.
    entries = []
    lines = text.split("\n")
    if lines[-1] == "":
        lines.pop()
    step = 0
    for number, line in enumerate(lines, 1):
        if step == 0:
            match = TYPE_LINE.match(line)
            if match:
                direction, start = match.group(1).lower(), number
        elif step == 1:
            match = SOURCES_LINE.match(line)
        elif step == 2:
            match = COMMENT_LINE.match(line)
            if match:
                capacity, usage, overflow = (int(value) for value in match.groups())
        else:
            match = BOX_LINE.match(line)
            if match:
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                if match.group(5) != "-":
                    raise InputError(f"{path}:{number}: entry on layer {match.group(5)}, expected one per direction (Layer -)")
                if x1 <= x0 or y1 <= y0:
                    raise InputError(f"{path}:{number}: empty bbox")
                if overflow < 1:
                    raise InputError(f"{path}:{start}: entry with no overflow (congestion:{overflow})")
                entries.append(Entry(direction, capacity, usage, overflow, (x0, y0, x1, y1), start))
        if not match:
            raise InputError(f"{path}:{number}: cannot parse {line[:80]!r}, expected the {EXPECTED[step]} line of an entry")
        step = (step + 1) % 4
    if step != 0:
        raise InputError(f"{path}: the last entry (line {start}) ends before its {EXPECTED[step]} line")

    seen = {}
    for entry in entries:
        key = (entry.direction, entry.box)
        if key in seen:
            raise InputError(f"{path}:{entry.line}: {entry.direction} entry repeats the gcell of line {seen[key]}")
        seen[key] = entry.line
    return entries


def read_directions(path, span):
    # routing layers of the span (met1-met4) with their preferred direction
    first, _, last = span.partition("-")
    order, directions, name, kind = [], {}, None, None
    for line in path.read_text().split("\n"):
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            name, kind = words[1], None
        elif name and words[:1] == ["TYPE"]:
            kind = words[1] if len(words) > 1 else None
            if kind == "ROUTING":
                order.append(name)
        elif name and kind == "ROUTING" and words[:1] == ["DIRECTION"]:
            directions[name] = words[1].lower() if len(words) > 1 else None
        elif name and words[:2] == ["END", name]:
            name = None
    last = last or first
    if first not in order or last not in order:
        raise InputError(f"{path}: no routing layer {first if first not in order else last}")
    layers = order[order.index(first):order.index(last) + 1]
    found = {"horizontal": [], "vertical": []}
    for layer in layers:
        if directions.get(layer) not in found:
            raise InputError(f"{path}: routing layer {layer} has no DIRECTION")
        found[directions[layer]].append(layer)
    return found


def read_die(path):
    with path.open() as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                break
            units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if units:
                scale = int(units.group(1))
            die = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if die:
                try:
                    return tuple(int(value) / scale for value in die.groups())
                except NameError:
                    raise InputError(f"{path}: DIEAREA before UNITS")
    raise InputError(f"{path}: no rectangular DIEAREA before COMPONENTS")


def read_macros(def_path, lef_path):
    masters = read_lef_blocks(lef_path)
    macros = []
    for name, master, x, y, orientation, _ in read_def_components(def_path, masters):
        width, height = masters[master]
        if orientation in TURNED:
            width, height = height, width
        short = name[:-len("/u_macro")] if name.endswith("/u_macro") else name
        macros.append((short, (x, y, x + width, y + height)))
    return macros


def inside(x, low, high):
    return low <= x <= high


def columns_of(macros):
    # macros whose x spans overlap stand in one column, listed south to north
    columns = []
    for name, box in sorted(macros, key=lambda item: item[1][0]):
        if columns and box[0] < columns[-1]["x1"]:
            columns[-1]["macros"].append((name, box))
            columns[-1]["x1"] = max(columns[-1]["x1"], box[2])
        else:
            columns.append({"x0": box[0], "x1": box[2], "macros": [(name, box)]})
    for column in columns:
        column["macros"].sort(key=lambda item: item[1][1])
    return columns


def band_in_column(entry, macros):
    y = entry.centre[1]
    for index, (name, box) in enumerate(macros):
        if y < box[1]:
            if index == 0:
                return "south of " + name
            return f"channel between {name} and {macros[index - 1][0]}"
        if y <= box[3]:
            x0, y0, x1, y1 = entry.box
            if x0 < box[0] or x1 > box[2] or y0 < box[1] or y1 > box[3]:
                return "over the edge of " + name
            return "over " + name
    return "north of " + macros[-1][0]


def band_in_gap(y, west, east):
    west_macros, east_macros = west["macros"], east["macros"]
    if len(west_macros) != len(east_macros):
        return f"between {'/'.join(name for name, _ in west_macros)} and {'/'.join(name for name, _ in east_macros)}"
    for index, ((west_name, west_box), (east_name, east_box)) in enumerate(zip(west_macros, east_macros)):
        low, high = min(west_box[1], east_box[1]), max(west_box[3], east_box[3])
        if y < low:
            if index == 0:
                return f"south of the gap between {west_name} and {east_name}"
            below = f"{west_macros[index - 1][0]}, {east_macros[index - 1][0]}"
            return f"crossing between {below}, {west_name} and {east_name}"
        if y <= high:
            return f"gap between {west_name} and {east_name}"
    return f"north of the gap between {west_macros[-1][0]} and {east_macros[-1][0]}"


def third(y, die):
    height = die[3] - die[1]
    return ("south", "centre", "north")[min(int((y - die[1]) // (height / 3)), 2)]


def column_name(column):
    return "/".join(name for name, _ in reversed(column["macros"]))


def region(entry, columns, die):
    x, y = entry.centre
    for column in columns:
        if inside(x, column["x0"], column["x1"]):
            return band_in_column(entry, column["macros"])
    if x < columns[0]["x0"]:
        return f"west of {column_name(columns[0])}, {third(y, die)} third"
    if x > columns[-1]["x1"]:
        return f"east of {column_name(columns[-1])}, {third(y, die)} third"
    for west, east in zip(columns, columns[1:]):
        if west["x1"] < x < east["x0"]:
            # A gap wider than the columns beside it is open core, not a channel.
            if east["x0"] - west["x1"] > min(west["x1"] - west["x0"], east["x1"] - east["x0"]):
                return f"core between {column_name(west)} and {column_name(east)}, {third(y, die)} third"
            return band_in_gap(y, west, east)
    raise InputError(f"line {entry.line}: gcell at {x:.1f}, {y:.1f} falls in no region")


def count(entries):
    gcells = {entry.box for entry in entries}
    horizontal = sum(1 for entry in entries if entry.direction == "horizontal")
    return len(gcells), horizontal, len(entries) - horizontal, sum(entry.overflow for entry in entries)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.0f}" if round(low) == round(high) else f"{low:.0f}-{high:.0f}"


def summary(path, entries, layers, die, columns):
    gcells, horizontal, vertical, tracks = count(entries)
    lines = [f"report: {path}"]
    names = {direction: " and ".join(found) if found else "no layer" for direction, found in (layers or {}).items()}
    h_layers = f" ({names['horizontal']})" if layers else ""
    v_layers = f" ({names['vertical']})" if layers else ""
    lines.append(f"{gcells} gcells over capacity: {horizontal} horizontal{h_layers} and {vertical} vertical{v_layers} entries, "
                 f"{tracks} tracks of overflow, at most {max((entry.overflow for entry in entries), default=0)} in one entry")
    if not entries:
        return lines

    sizes = {(round(entry.box[2] - entry.box[0], 3), round(entry.box[3] - entry.box[1], 3)) for entry in entries}
    lines.append("gcell size: " + ", ".join(f"{width:g} x {height:g} um" for width, height in sorted(sizes)))
    summed = sum(1 for entry in entries if entry.usage <= entry.capacity)
    if summed:
        # The router's congestion figure, not usage less capacity, marks an
        # entry as over: a few entries carry overflow at a usage within capacity.
        lines.append(f"{summed} entries have usage at or under capacity summed over their direction's layers")
    xs = [entry.centre[0] for entry in entries]
    ys = [entry.centre[1] for entry in entries]
    lines.append(f"gcell centres: x {span(xs)} um, y {span(ys)} um")

    if columns:
        lines += ["", "by region:", f"  {'gcells':>6} {'horiz':>5} {'vert':>5} {'tracks':>6}  {'x (um)':>11}  {'y (um)':>9}  region"]
        regions = {}
        for entry in entries:
            regions.setdefault(region(entry, columns, die), []).append(entry)
        for name, group in sorted(regions.items(), key=lambda item: (-count(item[1])[0], item[0])):
            g, h, v, t = count(group)
            gx = [entry.centre[0] for entry in group]
            gy = [entry.centre[1] for entry in group]
            lines.append(f"  {g:>6} {h:>5} {v:>5} {t:>6}  {span(gx):>11}  {span(gy):>9}  {name}")

    if die:
        x0, y0, x1, y1 = die
        third = (y1 - y0) / 3
        bands = ("south", "centre", "north")
        bins = {}
        for entry in entries:
            x, y = entry.centre
            if not (inside(x, x0, x1) and inside(y, y0, y1)):
                raise InputError(f"{path}:{entry.line}: gcell at {x:.1f}, {y:.1f} lies outside the die")
            column = int((x - x0) // X_BIN)
            band = min(int((y - y0) // third), 2)
            bins.setdefault(column, [set(), set(), set()])[band].add(entry.box)
        lines += ["", f"gcells by x bin of {X_BIN:g} um and third of the die height ({third:.1f} um):",
                  f"  {'x (um)':>11} " + " ".join(f"{name:>6}" for name in reversed(bands))]
        for column in sorted(bins):
            low = x0 + column * X_BIN
            cells = bins[column]
            lines.append(f"  {f'{low:.0f}-{min(low + X_BIN, x1):.0f}':>11} " + " ".join(f"{len(cells[band]):>6}" for band in (2, 1, 0)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="congestion report of global_route -congestion_report_file")
    parser.add_argument("--def", dest="def_file", type=Path, help="the routed DEF, for the die and the macros")
    parser.add_argument("--lef", type=Path, help="the macros' LEF, needed with --def")
    parser.add_argument("--tech-lef", type=Path, help="technology LEF, to name the layers of each direction")
    parser.add_argument("--layers", default="met1-met4", help="signal routing layers of the global route")
    parser.add_argument("--allow-empty", action="store_true", help="take an empty report for no overflow")
    parser.add_argument("--max-gcells", type=int, help="fail when more gcells than this are over capacity")
    args = parser.parse_args()

    try:
        if args.def_file and not args.lef:
            raise InputError("--def needs --lef for the macro sizes")
        entries = read_report(args.report, args.allow_empty)
        layers = read_directions(args.tech_lef, args.layers) if args.tech_lef else None
        die = read_die(args.def_file) if args.def_file else None
        columns = columns_of(read_macros(args.def_file, args.lef)) if args.def_file else None
        lines = summary(args.report, entries, layers, die, columns)
    except (InputError, OSError) as error:
        sys.exit(f"congestion_summary: {error}")
    print("\n".join(lines))
    if args.max_gcells is not None:
        gcells = count(entries)[0]
        verdict = "PASS" if gcells <= args.max_gcells else "FAIL"
        print(f"{verdict} {gcells} gcells over capacity (at most {args.max_gcells})")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
