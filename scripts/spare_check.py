#!/usr/bin/env python3
"""Spare cell groups of a placed or routed albatross layout: mix, ties, clock and cover.

Logic cells are the kit's standard cells less the spares and the physical
cells (taps, decaps, fill and antenna diodes); the SRAM macros are not cells.
A cell's distance to a group is the largest Manhattan distance from its
centre to the centre of a cell of the group, and it counts only complete
groups. Spares that a metal fix has put to use (--used) count as logic
cells, and their groups as incomplete. The exit status is 1 if a check
fails or the inputs can't be read.
"""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

from check_floorplan import Checker, Lef

PREFIX = "spare_"
KIT = "sky130_fd_sc_hd__"
NAME = re.compile(rf"^{PREFIX}(\d\d)_([a-z0-9]+_\d+)_(\d+)$")
MIX = {"inv_2": 2, "nand2_2": 2, "nor2_2": 2, "a21oi_2": 1, "o21ai_2": 1, "mux2_2": 1, "xor2_2": 1,
       "buf_4": 1, "sdfrtp_2": 1, "conb_1": 1}
TIE = "conb_1"
FLOP = "sdfrtp_2"
FLOP_PINS = {"RESET_B": "hi", "D": "lo", "SCD": "lo", "SCE": "lo"}
PHYSICAL = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# layout

class Layout:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        if not units:
            raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
        self.dbu = int(units.group(1))
        self.components = {}
        self.read_components(path, text)
        self.nets = {}
        self.net_of = {}
        self.read_nets(path, text)

    @staticmethod
    def section(path, text, name):
        match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
        if not match:
            raise CheckError(f"{path}: no {name} section")
        entries = [entry for entry in match.group(2).split(";") if entry.strip()]
        if len(entries) != int(match.group(1)):
            raise CheckError(f"{path}: {name} announces {match.group(1)} entries and holds {len(entries)}")
        return entries

    def read_components(self, path, text):
        entry_form = re.compile(r"\s*-\s+(\S+)\s+(\S+)((?:\s+\+\s+[^+]*)*)\s*$", re.S)
        place_form = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)\b")
        for entry in self.section(path, text, "COMPONENTS"):
            match = entry_form.match(entry)
            if not match:
                raise CheckError(f"{path}: cannot read the component '{entry.strip()[:80]}'")
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = place_form.search(rest)
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4))
            elif re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\b", rest):
                raise CheckError(f"{path}: cannot read the placement of {name}")
            else:
                location = None
            if name in self.components:
                raise CheckError(f"{path}: component {name} appears twice")
            self.components[name] = (master, location)

    def read_nets(self, path, text):
        connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        for entry in self.section(path, text, "NETS"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                raise CheckError(f"{path}: cannot read the net '{entry.strip()[:80]}'")
            name = plain(match.group(1))
            head = match.group(2).split("+", 1)[0]
            terms = [(plain(inst), pin) for inst, pin in connection.findall(head)]
            if connection.sub("", head).strip():
                raise CheckError(f"{path}: cannot read the connections of net {name}")
            self.nets[name] = terms
            for term in terms:
                if term[0] != "PIN":
                    self.net_of[term] = name


class Cells:
    """Sizes and pins of the kit's cells, with placed boxes and pin points."""

    def __init__(self, lef_path, macro_pattern):
        try:
            self.lef = Lef([lef_path])
        except OSError as error:
            raise CheckError(f"cannot read {lef_path}: {error}")
        if not any(name.startswith(KIT) for name in self.lef.size):
            raise CheckError(f"{lef_path} holds no {KIT} cell")
        self.macro_pattern = macro_pattern

    def kind(self, master):
        if master in self.lef.size:
            return "physical" if PHYSICAL.search(master) else "cell"
        if fnmatch.fnmatch(master, self.macro_pattern):
            return "macro"
        raise CheckError(f"{master} is neither a cell of the LEF nor a macro ({self.macro_pattern})")

    def box(self, master, location):
        width, height = self.lef.size[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def pin_point(self, master, location, pin):
        width, height = self.lef.size[master]
        if pin not in self.lef.pins[master]:
            raise CheckError(f"{master} has no shape for pin {pin} in the LEF")
        px, py = self.lef.pins[master][pin]
        x, y, orient = location
        flip_x = orient in ("FN", "S")
        flip_y = orient in ("FS", "S")
        if orient not in ("N", "S", "FN", "FS"):
            raise CheckError(f"{master} at ({x}, {y}) turned {orient}, which rows do not allow")
        return (x + (width - px if flip_x else px), y + (height - py if flip_y else py))

    def inputs(self, master):
        return sorted(pin for pin, direction in self.lef.direction[master].items() if direction == "INPUT")

    def outputs(self, master):
        return sorted(pin for pin, direction in self.lef.direction[master].items() if direction == "OUTPUT")

    def is_register(self, master):
        pins = self.lef.direction.get(master, {})
        return ("CLK" in pins or "CLK_N" in pins) and "GCLK" not in pins


# groups

def read_groups(layout, checker):
    groups = defaultdict(lambda: defaultdict(list))
    strays = []
    for name, (master, _) in layout.components.items():
        if not name.startswith(PREFIX):
            continue
        match = NAME.match(name)
        if not match:
            strays.append(f"{name} does not read as spare_<NN>_<cell>_<i>")
            continue
        number, kind, index = match.groups()
        if master != KIT + kind:
            strays.append(f"{name} is a {master}")
            continue
        groups[number][kind].append((int(index), name))
    checker.check("spare names", not strays, "; ".join(strays[:6]) + (f" and {len(strays) - 6} more" if len(strays) > 6
                                                                       else "") if strays else
                  f"{sum(len(kinds) for group in groups.values() for kinds in group.values())} cells in "
                  f"{len(groups)} groups read")
    return groups


def mix_problems(group):
    problems = []
    for kind in sorted(set(MIX) | set(group)):
        indices = sorted(index for index, _ in group.get(kind, []))
        want = MIX.get(kind, 0)
        if indices != list(range(want)):
            found = ", ".join(map(str, indices)) if indices else "none"
            problems.append(f"{kind} {len(indices)} for {want} (index {found})")
    return problems


# An antenna diode that the router puts on a tie or output net loads nothing.
def physical(inst, layout, cells):
    return inst != "PIN" and cells.kind(layout.components[inst][0]) == "physical"


def tie_problems(number, members, layout, cells):
    problems = []
    own = {name for name, _ in members}
    tie = {side: f"{PREFIX}{number}_{side}" for side in ("lo", "hi")}
    for side, net in tie.items():
        terms = layout.nets.get(net)
        if terms is None:
            problems.append(f"no net {net}")
            continue
        foreign = [f"{inst}/{pin}" for inst, pin in terms if inst not in own and not physical(inst, layout, cells)]
        if foreign:
            problems.append(f"{net} reaches {', '.join(foreign[:3])}")
        drivers = [f"{inst}/{pin}" for inst, pin in terms
                   if inst in own and pin in cells.outputs(layout.components[inst][0])]
        if drivers != [f"{PREFIX}{number}_{TIE}_0/{side.upper()}"]:
            problems.append(f"{net} driven by {', '.join(drivers) or 'nothing'}")

    for name, kind in members:
        master = layout.components[name][0]
        for pin in cells.outputs(master):
            net = layout.net_of.get((name, pin))
            if net is None or kind == TIE:
                continue
            others = [term for term in layout.nets[net] if term != (name, pin) and not physical(term[0], layout, cells)]
            if others:
                problems.append(f"{name}/{pin} drives {net}")
        if kind == TIE:
            continue
        for pin in cells.inputs(master):
            if kind == FLOP and pin in ("CLK", "CLK_N"):
                continue
            net = layout.net_of.get((name, pin))
            wanted = [tie[FLOP_PINS[pin]]] if kind == FLOP and pin in FLOP_PINS else list(tie.values())
            if net not in wanted:
                problems.append(f"{name}/{pin} on {net or 'no net'}, not {' or '.join(wanted)}")
    return problems


# Manhattan distance from the spare flop's clock pin to the nearest clock pin
# of a register of the design on the same net: the distance and that pin,
# or a problem.
def flop_clock(name, layout, cells):
    master, location = layout.components[name]
    net = layout.net_of.get((name, "CLK"))
    if net is None:
        return None, f"{name}/CLK on no net"
    x, y = cells.pin_point(master, location, "CLK")
    best = None
    for inst, pin in layout.nets[net]:
        if inst == "PIN" or inst.startswith(PREFIX) or pin not in ("CLK", "CLK_N"):
            continue
        other, other_location = layout.components[inst]
        if not cells.is_register(other) or other_location is None:
            continue
        px, py = cells.pin_point(other, other_location, pin)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, f"{inst}/{pin}")
    if best is None:
        # a leaf of the tree that serves spares alone: the distance to the
        # leaf's driver stands in, and the flop counts as away
        for inst, pin in layout.nets[net]:
            if inst == "PIN" or inst.startswith(PREFIX) or inst not in layout.components:
                continue
            other, other_location = layout.components[inst]
            if other_location is None or pin in ("A", "CLK", "GATE"):
                continue
            px, py = cells.pin_point(other, other_location, pin)
            distance = abs(px - x) + abs(py - y)
            if best is None or distance < best[0]:
                best = (distance, f"{inst}/{pin} (a leaf of spares alone)")
        if best is None:
            return None, f"{name}/CLK on {net}, which reaches no register of the design"
        return (best[0], best[1], True), None
    return (best[0], best[1], False), None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed or routed layout")
    parser.add_argument("--cell-lef", type=Path, default=os.environ.get("CELL_LEF"),
                        help="the kit's cell LEF (default $CELL_LEF)")
    parser.add_argument("--macro", default="sky130_sram_*", help="pattern of the macro masters")
    parser.add_argument("--max-distance", type=float, default=250.0,
                        help="from every logic cell to its nearest complete group, um")
    parser.add_argument("--max-clock-distance", type=float, default=25.0,
                        help="from a spare flop's clock pin to the nearest register clock pin on its net, um")
    # The bound comes from the tree power margin that the plan kept for the
    # spares (doc/plan.rst, "Release 3.0"), and is not moved to fit a layout.
    parser.add_argument("--max-away", type=int, default=16,
                        help="spare flops allowed beyond --max-clock-distance, where no register is near")
    parser.add_argument("--max-away-wire", type=float, default=3300.0,
                        help="their summed distance to the nearest register clock pin, um")
    parser.add_argument("--groups", type=int, nargs=2, default=(44, 64), metavar=("LEAST", "MOST"))
    parser.add_argument("--used", type=Path, help="file with the spare cells in use, a name a line")
    args = parser.parse_args()

    checker = Checker()
    try:
        if args.cell_lef is None:
            raise CheckError("no cell LEF: give --cell-lef or set CELL_LEF")
        cells = Cells(args.cell_lef, args.macro)
        layout = Layout(args.def_file)
        kinds = {name: cells.kind(master) for name, (master, _) in layout.components.items()}
        print(f"layout {args.def_file}: {len(layout.components)} components, {len(layout.nets)} nets")

        # spares in use
        used = set()
        if args.used is not None:
            used = {line.strip() for line in args.used.read_text().splitlines() if line.strip()}
            unknown = sorted(name for name in used if name not in layout.components or not name.startswith(PREFIX))
            if unknown or not used:
                raise CheckError(f"{args.used}: " + (f"no spare cell {unknown[0]}" if unknown else "lists no cell"))
            print(f"spare cells in use: {len(used)}: {', '.join(sorted(used))}")

        # count and mix
        groups = read_groups(layout, checker)
        least, most = args.groups
        checker.check(f"groups, {least} to {most}", least <= len(groups) <= most, f"{len(groups)} groups")
        by_kind = Counter(kind for group in groups.values() for kind, members in group.items() for _ in members)
        area = sum(cells.lef.size[KIT + kind][0] * cells.lef.size[KIT + kind][1] * count
                   for kind, count in by_kind.items())
        print(f"spare cells: {sum(by_kind.values())}, "
              + (", ".join(f"{kind} {by_kind[kind]}" for kind in sorted(by_kind)) or "none"))
        print(f"spare area: {area:.1f} um2")
        wrong_mix = {number: mix_problems(group) for number, group in sorted(groups.items())}
        wrong_mix = {number: problems for number, problems in wrong_mix.items() if problems}
        in_use = {number for number, group in groups.items() for indexed in group.values() for _, name in indexed
                  if name in used}
        if used:
            left = Counter(kind for group in groups.values() for kind, members in group.items()
                           for _, name in members if name not in used)
            print(f"spare cells unused: {sum(left.values())}, " + ", ".join(f"{kind} {left[kind]}" for kind in sorted(left)))
            print(f"groups in use: {', '.join(sorted(in_use))}; complete groups: "
                  f"{len([number for number in groups if number not in wrong_mix and number not in in_use])}")
        checker.check(f"every group holds {sum(MIX.values())} cells: "
                      + ", ".join(f"{count} {kind}" for kind, count in MIX.items()),
                      not wrong_mix and bool(groups),
                      "; ".join(f"group {number}: {', '.join(problems)}" for number, problems in
                                list(wrong_mix.items())[:6]) if wrong_mix else f"{len(groups)} groups")

        # placement
        unplaced = [name for name, (master, location) in layout.components.items()
                    if location is None and kinds[name] != "physical"]
        checker.check("spare and logic cells placed", not unplaced,
                      f"{len(unplaced)} unplaced, such as {unplaced[0]}" if unplaced else "all placed")
        if unplaced:
            raise CheckError("distances need every spare and logic cell placed")

        # group boxes
        boxes = {}
        centres = {}
        for number, group in sorted(groups.items()):
            placed = [cells.box(*layout.components[name]) for indexed in group.values() for _, name in indexed]
            boxes[number] = (min(b[0] for b in placed), min(b[1] for b in placed),
                             max(b[2] for b in placed), max(b[3] for b in placed))
            centres[number] = np.array([((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in placed])
        print("group  cells  box (um)")
        for number, (x0, y0, x1, y1) in boxes.items():
            count = sum(len(indexed) for indexed in groups[number].values())
            mark = "  incomplete" if number in wrong_mix else "  in use" if number in in_use else ""
            print(f"{number:>5}  {count:5d}  ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}){mark}")

        # ties and outputs
        problems = []
        for number, group in sorted(groups.items()):
            members = [(name, kind) for kind, indexed in group.items() for _, name in indexed if name not in used]
            problems += [f"group {number}: {problem}" for problem in tie_problems(number, members, layout, cells)]
        checker.check("inputs on the group's own tie nets (flop RESET_B high; D, SCD and SCE low), outputs open",
                      not problems and bool(groups),
                      "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                      if problems else f"{len(groups)} groups")

        # flop clocks
        problems = []
        worst = None
        away = []
        for number, group in sorted(groups.items()):
            for _, name in group.get(FLOP, []):
                found, problem = flop_clock(name, layout, cells)
                if problem:
                    problems.append(problem)
                    continue
                if found[0] > args.max_clock_distance or found[2]:
                    away.append((found[0], name, found[1]))
                if worst is None or found[0] > worst[0]:
                    worst = (found[0], name, found[1])
        # Where no register stands near a site that the cover needs, the
        # flop stays with its group; such flops are counted and their
        # distance to the nearest register summed, against a budget.
        for distance, name, pin in sorted(away, reverse=True):
            print(f"  away from a register: {name} {distance:.1f} um from {pin}")
        away_wire = sum(distance for distance, _, _ in away)
        if len(away) > args.max_away:
            problems.append(f"{len(away)} flops beyond {args.max_clock_distance:g} um, more than {args.max_away}")
        if away_wire > args.max_away_wire:
            problems.append(f"{away_wire:.0f} um in all from the flops beyond {args.max_clock_distance:g} um "
                            f"to their registers, more than {args.max_away_wire:g}")
        figure = (f"worst {worst[0]:.1f} um, {worst[1]} to {worst[2]}; {len(away)} flops beyond "
                  f"{args.max_clock_distance:g} um, {away_wire:.0f} um in all" if worst else "no spare flop")
        checker.check(f"spare flop clocks on a register clock net, within {args.max_clock_distance:g} um "
                      f"(Manhattan, pin to pin) of a register clock pin but for at most {args.max_away}, "
                      f"{args.max_away_wire:g} um in all", not problems and worst is not None,
                      figure + ("; " + "; ".join(problems[:6]) if problems else ""))

        # cover
        logic = [name for name, kind in kinds.items()
                 if kind == "cell" and (not name.startswith(PREFIX) or name in used)]
        if not logic:
            raise CheckError("no logic cells")
        points = np.array([[(b[0] + b[2]) / 2, (b[1] + b[3]) / 2]
                           for b in (cells.box(*layout.components[name]) for name in logic)])
        complete = [number for number in sorted(groups) if number not in wrong_mix and number not in in_use]
        if complete:
            distance = np.stack([np.max(np.abs(points[:, None, 0] - centres[number][None, :, 0])
                                        + np.abs(points[:, None, 1] - centres[number][None, :, 1]), axis=1)
                                 for number in complete])
            nearest = distance.min(axis=0)
            cell = int(np.argmax(nearest))
            group = complete[int(np.argmin(distance[:, cell]))]
            figure = (f"worst {nearest[cell]:.1f} um from {logic[cell]} ({layout.components[logic[cell]][0]} at "
                      f"{points[cell, 0]:.1f}, {points[cell, 1]:.1f}) to group {group}; "
                      f"{int(np.sum(nearest > args.max_distance))} of {len(logic)} logic cells beyond")
            covered = nearest[cell] <= args.max_distance
            for index in np.argsort(-nearest):
                if nearest[index] <= args.max_distance:
                    break
                print(f"  beyond {args.max_distance:g} um: {logic[index]} ({layout.components[logic[index]][0]}) "
                      f"{nearest[index]:.1f} um from group {complete[int(np.argmin(distance[:, index]))]}")
        else:
            figure = f"no complete group for {len(logic)} logic cells"
            covered = False
        checker.check(f"a complete group within {args.max_distance:g} um of every logic cell", covered, figure)
    except CheckError as error:
        checker.check("spare check ran to its end", False, str(error))
    except Exception as error:
        checker.check("spare check ran to its end", False, f"{type(error).__name__}: {error}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
