#!/usr/bin/env python3
"""The hand-off abstract against the netlist's ports and the routed layout's pins."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# edges of the floorplan in the specification
EDGES = (("s_tile_*", "north"), ("m_res_*", "south"), ("*", "west"))
SUPPLIES = {"VPWR": "POWER", "VGND": "GROUND"}
BLOCKED = ("met1", "met2", "met3", "met4")
TOLERANCE = 0.0005
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class CheckError(Exception):
    pass


def read_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if len(macros) != 1:
        raise CheckError(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise CheckError(f"{path}: no SIZE")
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN\s+(\S+)\n(.*?)^  END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", pin_body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        pins[pin] = {"direction": direction.group(1) if direction else None, "use": use.group(1) if use else None,
                     "shapes": sorted(shapes)}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.S | re.M)
    if block:
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;\s*((?:RECT[^;]*;\s*)+)", block.group(1)):
            obstructions.setdefault(layer, []).extend(
                tuple(float(value) for value in rect)
                for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects))
    return name, tuple(float(value) for value in size.groups()), pins, obstructions


def read_def_pins(path):
    text = Path(path).read_text()
    per_micron = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not die or not section:
        raise CheckError(f"{path}: no die area or no pins")
    pins = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.group(1).replace("\\", ""), match.group(2)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if not place:
            raise CheckError(f"{path}: pin {name} is not placed")
        if place.group(3) != "N":
            raise CheckError(f"{path}: pin {name} turned {place.group(3)}")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest):
            shapes.append((layer, tuple((x + int(x0), y + int(y0), x + int(x1), y + int(y1))[index] / per_micron
                                        for index in range(4))))
        pins[name] = sorted(shapes)
    width = (int(die.group(3)) - int(die.group(1))) / per_micron
    height = (int(die.group(4)) - int(die.group(2))) / per_micron
    return (width, height), pins


def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise CheckError(f"{path}: no module")
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text[:text.index(");") + 200000]):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction.upper()
        else:
            ports[name] = direction.upper()
    return module.group(1), ports


def edges_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    found = set()
    if abs(x0) <= TOLERANCE:
        found.add("west")
    if abs(x1 - width) <= TOLERANCE:
        found.add("east")
    if abs(y0) <= TOLERANCE:
        found.add("south")
    if abs(y1 - height) <= TOLERANCE:
        found.add("north")
    return found


def same_shapes(first, second):
    return len(first) == len(second) and all(
        a[0] == b[0] and all(abs(u - v) <= TOLERANCE for u, v in zip(a[1], b[1])) for a, b in zip(first, second))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="the hand-off LEF")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist with supply pins")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout's DEF")
    args = parser.parse_args()

    try:
        macro, size, pins, obstructions = read_lef(args.abstract)
        module, ports = netlist_ports(args.netlist)
        die, placed = read_def_pins(args.def_file)
    except (CheckError, OSError, AttributeError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        return 1

    faults = []
    if macro != module:
        faults.append(f"macro {macro}, netlist module {module}")
    if any(abs(a - b) > TOLERANCE for a, b in zip(size, die)):
        faults.append(f"size {size[0]} x {size[1]} um, die {die[0]} x {die[1]} um")

    faults += [f"{name} is a port but no pin" for name in sorted(set(ports) - set(pins))]
    faults += [f"{name} is a pin but no port" for name in sorted(set(pins) - set(ports))]
    faults += [f"{name} is a layout pin but no abstract pin" for name in sorted(set(placed) - set(pins))]

    counts = {}
    for name in sorted(set(pins) & set(ports)):
        pin = pins[name]
        if pin["direction"] != ports[name]:
            faults.append(f"{name} is {pin['direction']} in the abstract, {ports[name]} in the netlist")
        if not pin["shapes"]:
            faults.append(f"{name} has no shape")
            continue
        if name in placed and not same_shapes(pin["shapes"], placed[name]):
            faults.append(f"{name} differs from the layout's pin: {pin['shapes'][:2]} against {placed[name][:2]}")
        edges = [edges_of(rect, size) for _, rect in pin["shapes"]]
        if name in SUPPLIES:
            layers = {layer for layer, _ in pin["shapes"]}
            if pin["use"] != SUPPLIES[name]:
                faults.append(f"{name} has USE {pin['use']}, not {SUPPLIES[name]}")
            if layers != {"met5"}:
                faults.append(f"{name} lies on {', '.join(sorted(layers))}, not met5 alone")
            touched = set().union(*edges)
            if any(not (edge & {"west", "east"}) for edge in edges) or not {"west", "east"} <= touched:
                faults.append(f"{name} has shapes off the west and east edges, or misses one of them")
            counts[f"{name} shapes on met5"] = len(pin["shapes"])
            continue
        if pin["use"] != "SIGNAL":
            faults.append(f"{name} has USE {pin['use']}")
        expected = next(edge for pattern, edge in EDGES if fnmatch.fnmatchcase(name, pattern))
        found = set().union(*edges)
        if found != {expected}:
            faults.append(f"{name} lies on the {' and '.join(sorted(found)) or 'no'} edge, not the {expected}")
        layer = pin["shapes"][0][0]
        counts[f"{expected} {layer}"] = counts.get(f"{expected} {layer}", 0) + 1

    for layer in BLOCKED:
        covered = any(all(abs(a - b) <= TOLERANCE for a, b in zip(rect, (0.0, 0.0) + size))
                      for rect in obstructions.get(layer, []))
        if not covered:
            faults.append(f"{layer} is not blocked over the whole block")

    for line in faults[:30]:
        print(f"  {line}")
    summary = ", ".join(f"{count} {what}" for what, count in sorted(counts.items()))
    if faults:
        print(f"FAIL abstract {args.abstract}: {len(faults)} faults")
        return 1
    print(f"PASS abstract {args.abstract}: {len(pins)} pins equal the netlist's ports and the layout's pins "
          f"({summary}); {size[0]} x {size[1]} um; {', '.join(BLOCKED)} blocked over the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
