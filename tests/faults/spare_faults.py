#!/usr/bin/env python3
"""Spare groups added to a copy of a layout without them, and bad copies of such a layout."""

import argparse
import os
import re
import sys
from itertools import product
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(REPOSITORY / "scripts"))

import check_scan_shift as scan  # noqa: E402
import spare_check as spare  # noqa: E402

KIT = spare.KIT
SITE = 0.46
ROW_HEIGHT = 2.72
# Sites are chosen as a cover of the logic cells at this radius, which
# leaves the group's own extent and its flop's offset within the check's
# 250 um.
COVER_RADIUS = 215.0
CANDIDATE_STEP = 10
FLOP_REACH = 20.0
# A register farther than this from the group's middle leaves the flop
# beside the group, away from every register clock pin: some cells (the
# macro port gates' ties in the north and south channels, port buffers on
# the west edge) lie 400 to 500 um from the nearest one.
REGISTER_NEAR = 60.0

# input ties of the fixture's cells: kind, pins on hi (the others are on lo)
HIGH_PINS = {"nand2_2": {"A", "B"}, "o21ai_2": {"A1", "A2", "B1"}, "sdfrtp_2": {"RESET_B"}}


def name_kind(name):
    return spare.NAME.match(name).group(2)


def fail(message):
    print(f"spare_faults: {message}", file=sys.stderr)
    sys.exit(1)


def escape(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


def group_cells(number):
    for kind, count in spare.MIX.items():
        for index in range(count):
            yield kind, f"{spare.PREFIX}{number}_{kind}_{index}"


# rows of the layout: y to a list of (x0, x1, orientation)
def read_rows(text):
    rows = {}
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0",
                           text, re.M):
        x, y, orient, count, step = row.groups()
        x0 = int(x) / dbu
        rows.setdefault(round(int(y) / dbu, 3), []).append((x0, x0 + int(count) * int(step) / dbu, orient))
    if not rows:
        fail("the layout has no rows")
    return rows


def row_slot(rows, x, y, width):
    """Orientation of the row at y if [x, x + width] lies within it, else None."""
    for x0, x1, orient in rows.get(round(y, 3), []):
        if x0 - 1e-6 <= x and x + width <= x1 + 1e-6 and abs((x - x0) / SITE - round((x - x0) / SITE)) < 1e-6:
            return orient
    return None


# The nearest place to a point for cells in rows one above the other, each
# row's span given: distance, left edge, bottom row.
def nearest_slot(rows, point, spans):
    best = None
    for y in rows:
        if abs(y - point[1]) > 200 or any(round(y + row * ROW_HEIGHT, 3) not in rows for row in range(len(spans))):
            continue
        segments = [rows[round(y + row * ROW_HEIGHT, 3)] for row in range(len(spans))]
        for chosen in product(*segments):
            low = max(segment[0] for segment in chosen)
            high = min(segment[1] - span for segment, span in zip(chosen, spans))
            origin = chosen[0][0]
            x = min(max(point[0] - max(spans) / 2, low), high)
            x = origin + round((x - origin) / SITE) * SITE
            if x < low - 1e-6:
                x += SITE
            if x > high + 1e-6:
                continue
            distance = abs(x + max(spans) / 2 - point[0]) + abs(y + ROW_HEIGHT * len(spans) / 2 - point[1])
            if best is None or distance < best[0]:
                best = (distance, round(x, 3), y)
    return best


# Twelve cells in two rows, or one, nearest a site, and the flop beside the
# nearest register where one is near, else beside the others on that
# register's clock net: name to (x, y, orientation), and that register.
def place_group(number, site, rows, cells, registers):
    kinds = [(kind, name) for kind, name in group_cells(number) if kind != spare.FLOP]
    half = len(kinds) // 2
    best = None
    for layout in ([kinds[:half], kinds[half:]], [kinds]):
        spans = [round(sum(cells.lef.size[KIT + kind][0] for kind, _ in members), 3) for members in layout]
        found = nearest_slot(rows, site, spans)
        if found and (best is None or found[0] < best[0]):
            best = (*found, layout, spans)
    if best is None:
        fail(f"no room for group {number} near ({site[0]:.1f}, {site[1]:.1f})")
    _, left, bottom, layout, spans = best
    placed = {}
    for row, members in enumerate(layout):
        cursor = left
        row_y = round(bottom + row * ROW_HEIGHT, 3)
        for kind, name in members:
            placed[name] = (cursor, row_y, row_slot(rows, cursor, row_y, cells.lef.size[KIT + kind][0]))
            cursor = round(cursor + cells.lef.size[KIT + kind][0], 3)

    centre = np.array([left + max(spans) / 2, bottom + ROW_HEIGHT * len(spans) / 2])
    reach = np.abs(registers["pins"] - centre).sum(axis=1)
    order = np.argsort(reach)
    width = cells.lef.size[KIT + spare.FLOP][0]
    flop = f"{spare.PREFIX}{number}_{spare.FLOP}_0"
    for index in order[:50]:
        if reach[index] > REGISTER_NEAR:
            break
        rx, ry, rwidth = registers["boxes"][index]
        for fx, fy in ((rx + rwidth, ry), (rx - width, ry), (rx, ry + ROW_HEIGHT), (rx, ry - ROW_HEIGHT),
                       (rx + rwidth, ry + ROW_HEIGHT), (rx - width, ry - ROW_HEIGHT)):
            fx, fy = round(fx, 3), round(fy, 3)
            orient = row_slot(rows, fx, fy, width)
            if orient is None:
                continue
            px, py = cells.pin_point(KIT + spare.FLOP, (fx, fy, orient), "CLK")
            if abs(px - registers["pins"][index][0]) + abs(py - registers["pins"][index][1]) <= FLOP_REACH:
                placed[flop] = (fx, fy, orient)
                return placed, int(index)
    found = nearest_slot(rows, (left + max(spans) + width / 2, bottom + ROW_HEIGHT / 2), [width])
    if found is None:
        fail(f"no room for the flop of group {number}")
    placed[flop] = (found[1], found[2], row_slot(rows, found[1], found[2], width))
    return placed, int(order[0])


def add(args):
    cells = spare.Cells(args.cell_lef, "sky130_sram_*")
    text = Path(args.def_file).read_text()
    layout = spare.Layout(args.def_file)
    if any(name.startswith(spare.PREFIX) for name in layout.components):
        fail(f"{args.def_file} already holds spare cells")
    rows = read_rows(text)

    logic = [name for name, (master, _) in layout.components.items() if cells.kind(master) == "cell"]
    points = np.array([[(b[0] + b[2]) / 2, (b[1] + b[3]) / 2]
                       for b in (cells.box(*layout.components[name]) for name in logic)])
    register_names = [name for name, (master, location) in layout.components.items()
                      if cells.kind(master) == "cell" and cells.is_register(master) and "CLK" in cells.lef.pins[master]
                      and (name, "CLK") in layout.net_of]
    registers = {
        "names": register_names,
        "pins": np.array([cells.pin_point(layout.components[name][0], layout.components[name][1], "CLK")
                          for name in register_names]),
        "boxes": [(*layout.components[name][1][:2], cells.lef.size[layout.components[name][0]][0])
                  for name in register_names]}

    # greedy cover of the logic cells from a sample of their own sites
    candidates = points[::CANDIDATE_STEP]
    reach = np.concatenate([(np.abs(chunk[:, None, 0] - points[None, :, 0])
                             + np.abs(chunk[:, None, 1] - points[None, :, 1])) <= COVER_RADIUS
                            for chunk in np.array_split(candidates, max(1, len(candidates) // 128))])
    uncovered = np.ones(len(points), dtype=bool)
    sites = []
    while uncovered.any():
        gain = (reach & uncovered).sum(axis=1)
        best = int(np.argmax(gain))
        if gain[best] == 0:
            # a cell that no sampled site reaches takes a site of its own
            lone = points[int(np.argmax(uncovered))]
            sites.append(lone)
            uncovered &= np.abs(points - lone).sum(axis=1) > COVER_RADIUS
            continue
        sites.append(candidates[best])
        uncovered &= ~reach[best]

    # groups at the sites, and more at the farthest cell until the cover holds
    trials = []
    distances = []

    def place(site):
        placed, _ = place_group("00", site, rows, cells, registers)
        centres = np.array([[x + cells.lef.size[KIT + name_kind(name)][0] / 2, y + ROW_HEIGHT / 2]
                            for name, (x, y, _) in placed.items()])
        trials.append(site)
        distances.append(np.max(np.abs(points[:, None, :] - centres[None, :, :]).sum(axis=2), axis=1))

    for site in sites:
        place(site)
    while np.min(distances, axis=0).max() > args.max_distance:
        if len(trials) == 100:
            fail("no cover with 100 groups")
        place(points[int(np.argmax(np.min(distances, axis=0)))])

    # groups that the others make redundant, fewest cells of their own first
    kept = list(range(len(trials)))
    while True:
        covering = np.array([distances[index] for index in kept]) <= args.max_distance
        alone = covering.sum(axis=0) == 1
        redundant = [row for row in range(len(kept)) if not np.any(covering[row] & alone)]
        if not redundant:
            break
        kept.pop(min(redundant, key=lambda row: covering[row].sum()))
    sites = [trials[index] for index in kept]
    nearest = np.min([distances[index] for index in kept], axis=0)

    components = []
    nets = []
    clocks = {}
    netlist_lines = []
    netlist = scan.Netlist(args.netlist.resolve()) if args.netlist else None
    for number, site in enumerate(sites):
        number = f"{number:02d}"
        placed, register = place_group(number, site, rows, cells, registers)
        ties = {"lo": [f"( {spare.PREFIX}{number}_{spare.TIE}_0 LO )"],
                "hi": [f"( {spare.PREFIX}{number}_{spare.TIE}_0 HI )"]}
        for kind, name in group_cells(number):
            x, y, orient = placed[name]
            components.append(f"    - {name} {KIT}{kind} + PLACED ( {round(x * layout.dbu)} {round(y * layout.dbu)} ) "
                              f"{orient} ;")
            connections = []
            if kind == spare.TIE:
                connections = [f".HI({spare.PREFIX}{number}_hi)", f".LO({spare.PREFIX}{number}_lo)"]
            else:
                for pin in cells.inputs(KIT + kind):
                    if pin == "CLK":
                        continue
                    side = "hi" if pin in HIGH_PINS.get(kind, ()) else "lo"
                    ties[side].append(f"( {name} {pin} )")
                    connections.append(f".{pin}({spare.PREFIX}{number}_{side})")
                connections += [f".{pin}()" for pin in cells.outputs(KIT + kind)]
            if kind == spare.FLOP:
                register_name = registers["names"][register]
                clock = layout.net_of[(register_name, "CLK")]
                clocks.setdefault(clock, []).append(f"( {name} CLK )")
                if netlist:
                    bits = netlist.instances[register_name].pins["CLK"]
                    connections.insert(0, f".CLK({scan_net(bits)})")
            netlist_lines.append(f" {KIT}{kind} {name} ({', '.join(connections)});")
        for side in ("lo", "hi"):
            nets.append(f"    - {spare.PREFIX}{number}_{side} {' '.join(ties[side])} + USE SIGNAL ;")
            netlist_lines.insert(0, f" wire {spare.PREFIX}{number}_{side};")

    # the DEF: new components and nets, flop clocks on their registers' nets
    text = insert_entries(text, "COMPONENTS", components)
    text = insert_entries(text, "NETS", nets)
    for clock, terms in clocks.items():
        text = join_net(text, clock, terms)
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"{args.out}: {len(sites)} spare groups, worst distance {nearest.max():.1f} um")

    if netlist:
        source = args.netlist.read_text()
        end = source.rindex("endmodule")
        args.netlist_out.parent.mkdir(parents=True, exist_ok=True)
        args.netlist_out.write_text(source[:end] + "\n".join(netlist_lines) + "\n" + source[end:])
        print(f"{args.netlist_out}: the same groups")


def scan_net(bits):
    if len(bits) != 1:
        fail("a register clock pin is not one bit")
    return bits[0] + " " if bits[0].startswith("\\") else bits[0]


# connections added to a net of the NETS section
def join_net(text, net, terms):
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END\s+NETS\b", text, re.M)
    if not start or not end:
        fail("no NETS section")
    pattern = re.compile(rf"^(\s*-\s+(?:{re.escape(escape(net))}|{re.escape(net)}))(\s)", re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)} {' '.join(terms)}{match.group(2)}",
                               text[start.end():end.start()], count=1)
    if count != 1:
        fail(f"no net {net}")
    return text[:start.end()] + body + text[end.start():]


def insert_entries(text, section, entries):
    match = re.search(rf"^{section}\s+(\d+)\s*;\n", text, re.M)
    end = re.search(rf"^END\s+{section}\b", text, re.M)
    if not match or not end:
        fail(f"no {section} section")
    body = "".join(line + "\n" for line in entries)
    return (text[:match.start()] + f"{section} {int(match.group(1)) + len(entries)} ;\n"
            + text[match.end():end.start()] + body + text[end.start():])


# Removes components and nets by name, and every connection to those components.
def remove(text, components, nets):
    removed = {"COMPONENTS": 0, "NETS": 0}
    lines = []
    section = None
    skipping = False
    for line in text.splitlines(keepends=True):
        # the rest of an entry being removed, up to its closing semicolon
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        header = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", line)
        if header:
            section = header.group(1)
        elif re.match(r"^END\s+(COMPONENTS|NETS)\b", line):
            section = None
        elif section:
            entry = re.match(r"^\s*-\s+(\S+)", line)
            if entry and spare.plain(entry.group(1)) in (components if section == "COMPONENTS" else nets):
                skipping = not line.rstrip().endswith(";")
                removed[section] += 1
                continue
            if section == "NETS" and components:
                line = re.sub(r"\(\s*(\S+)\s+\S+\s*\)\s?",
                              lambda match: "" if spare.plain(match.group(1)) in components else match.group(0), line)
        lines.append(line)
    text = "".join(lines)
    for section, count in removed.items():
        text = re.sub(rf"^{section}\s+(\d+)\s*;", lambda match: f"{section} {int(match.group(1)) - count} ;",
                      text, count=1, flags=re.M)
    return text, removed


def drop_region(args):
    layout = spare.Layout(args.def_file)
    cells = spare.Cells(args.cell_lef, "sky130_sram_*")
    x0, y0, x1, y1 = args.box
    groups = {}
    for name, (master, location) in layout.components.items():
        match = spare.NAME.match(name)
        if match:
            box = cells.box(master, location)
            groups.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    dropped = sorted(number for number, centres in groups.items()
                     if x0 <= np.mean([c[0] for c in centres]) <= x1 and y0 <= np.mean([c[1] for c in centres]) <= y1)
    if not dropped:
        fail(f"no spare group in ({x0}, {y0}) to ({x1}, {y1})")
    names = {name for name in layout.components if spare.NAME.match(name) and spare.NAME.match(name).group(1) in dropped}
    nets = {f"{spare.PREFIX}{number}_{side}" for number in dropped for side in ("lo", "hi")}
    text, _ = remove(Path(args.def_file).read_text(), names, nets)
    write(args.out, text, f"groups {', '.join(dropped)} in ({x0}, {y0}) to ({x1}, {y1}) removed")


def drop_cell(args):
    text, removed = remove(Path(args.def_file).read_text(), {args.name}, set())
    if removed["COMPONENTS"] != 1:
        fail(f"no component {args.name}")
    write(args.out, text, f"{args.name} removed")


# one pin moved from its net, if it has one, to another net
def retie(args):
    text = Path(args.def_file).read_text()
    term = f"( {args.name} {args.pin} )"
    text, count = re.subn(re.escape(term) + r"\s?", "", text)
    if count > 1:
        fail(f"{args.name}/{args.pin} is on {count} nets")
    text = join_net(text, args.net, [term])
    write(args.out, text, f"{args.name}/{args.pin} moved to {args.net}")


def move(args):
    text = Path(args.def_file).read_text()
    pattern = re.compile(rf"^(\s*-\s+{re.escape(args.name)}\s+\S+.*?\(\s*)(-?\d+)(\s+-?\d+\s*\))", re.M)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = round(args.by / SITE) * round(SITE * dbu)
    text, count = pattern.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + shift}{match.group(3)}",
                               text, count=1)
    if count != 1:
        fail(f"no placed component {args.name}")
    write(args.out, text, f"{args.name} moved {shift / dbu:+.2f} um in x")


# A cell renamed in the DEF and, where given, in the netlist, with every connection kept.
def rename(args):
    text = Path(args.def_file).read_text()
    text, count = re.subn(rf"(?<=[-(] ){re.escape(escape(args.name))}(?=\s)", escape(args.to), text)
    if count < 2:
        fail(f"{args.name} found {count} times in {args.def_file}")
    write(args.out, text, f"{args.name} renamed {args.to} ({count} places)")
    if args.netlist:
        source = args.netlist.read_text()
        source, count = re.subn(rf"(?<=\s){re.escape(args.name)}(?=\s*\()", args.to, source, count=1)
        if count != 1:
            fail(f"no instance {args.name} in {args.netlist}")
        write(args.netlist_out, source, f"{args.name} renamed {args.to}")


def write(path, text, change):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    print(f"{path}: {change}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("add", help="spare groups on a cover of the logic cells, as the flow adds them")
    command.add_argument("def_file", type=Path)
    command.add_argument("--netlist", type=Path, help="the layout's netlist, to which the same groups are added")
    command.add_argument("--netlist-out", type=Path)
    command.add_argument("--max-distance", type=float, default=245.0,
                         help="groups are added until every logic cell lies this near one, um")
    command.set_defaults(run=add)

    command = commands.add_parser("drop-region", help="every group whose cells' mean centre lies in a box removed")
    command.add_argument("def_file", type=Path)
    command.add_argument("--box", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    command.set_defaults(run=drop_region)

    command = commands.add_parser("drop-cell", help="one spare cell removed")
    command.add_argument("def_file", type=Path)
    command.add_argument("name")
    command.set_defaults(run=drop_cell)

    command = commands.add_parser("retie", help="one pin moved, or joined, to another net")
    command.add_argument("def_file", type=Path)
    command.add_argument("name")
    command.add_argument("pin")
    command.add_argument("net")
    command.set_defaults(run=retie)

    command = commands.add_parser("move", help="one cell moved along its row")
    command.add_argument("def_file", type=Path)
    command.add_argument("name")
    command.add_argument("--by", type=float, required=True, help="um")
    command.set_defaults(run=move)

    command = commands.add_parser("rename", help="one cell renamed, connections kept")
    command.add_argument("def_file", type=Path)
    command.add_argument("name")
    command.add_argument("to")
    command.add_argument("--netlist", type=Path)
    command.add_argument("--netlist-out", type=Path)
    command.set_defaults(run=rename)

    for command in commands.choices.values():
        command.add_argument("--out", required=True, type=Path)
        command.add_argument("--cell-lef", type=Path, default=os.environ.get("CELL_LEF"))
    args = parser.parse_args()
    if args.cell_lef is None:
        fail("no cell LEF: give --cell-lef or set CELL_LEF")
    if getattr(args, "netlist", None) and not args.netlist_out:
        fail("--netlist needs --netlist-out")
    try:
        args.run(args)
    except spare.CheckError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
