#!/usr/bin/env python3
"""Holds a placed albatross layout and the flow's settings to the floorplan and scan targets.

Every check prints PASS or FAIL with its figure; the exit status is 1 if any
check fails or can't be made.
"""

import argparse
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

from cell_count import summary

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_1"
TIE = "sky130_fd_sc_hd__conb_1"

# plan targets
START_UTILIZATION = (45.0, 47.0)
PLACED_UTILIZATION_MAX = 60.0
REGISTER_BAND_MIN = 150.0
MACRO_GAP_MIN = 40.0
FLUSH_MAX = 1.0
DUAL_PORT_CHANNEL = (40.0, 60.0)
EDGE_GRID = 6.9
EDGE_OFFSET = 0.8
EDGE_TOLERANCE = 0.5
KEEP_OUT_MIN = 2.0
CLOCK_PIN_WINDOW = 40.0
DRIVER_CELLS = {"sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__buf_12", "sky130_fd_sc_hd__buf_16",
                "sky130_fd_sc_hd__clkbuf_16"}
# Four addr1 pins of port 1 lie within 2.4 um on the bottom edge, so their
# drivers spread over two rows beside the keep-out row.
DRIVER_DISTANCE_MAX = 20.0
CAPTURE_DISTANCE_MAX = 60.0
CHAINS = 8
# longest chain above the mean, as a share of it
CHAIN_SPREAD = 0.02
SCAN_FANOUT_MAX = 64
COLUMNS = [("u_mem_pix0", "u_mem_mag0"), ("u_mem_pix1", "u_mem_mag1"), ("u_mem_ref0", "u_mem_ref1"),
           ("u_mem_tb0", "u_mem_tb2"), ("u_mem_tb1", "u_mem_tb3")]
DUAL_PORT = {"u_mem_pix0", "u_mem_pix1", "u_mem_mag0", "u_mem_mag1"}
BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv)\w*_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
SPARE_PREFIX = "spare_"


def plain(name):
    return name.replace("\\", "")


class Lef:
    def __init__(self, paths):
        self.size = {}
        self.pins = defaultdict(dict)
        self.direction = defaultdict(dict)
        for path in paths:
            text = Path(path).read_text()
            for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
                if size:
                    self.size[name] = (float(size.group(1)), float(size.group(2)))
                for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
                    direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                    self.direction[name][pin.group(1)] = direction.group(1) if direction else "INPUT"
                    rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
                    if rect:
                        x0, y0, x1, y1 = map(float, rect.groups())
                        self.pins[name][pin.group(1)] = ((x0 + x1) / 2, (y0 + y1) / 2)


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, count, _, step, _ = row.groups()
            x0 = int(x) / self.dbu
            self.rows.append((x0, int(y) / self.dbu, x0 + int(count) * int(step) / self.dbu))
        self.components = {}
        block = self.section(text, "COMPONENTS")
        for entry in block.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = plain(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu, place.group(4),
                            place.group(1))
            self.components[name] = (master, location)
        self.pins = {}
        block = self.section(text, "PINS")
        for entry in block.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            rest = match.group(2)
            net = re.search(r"\+\s+NET\s+(\S+)", rest)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", rest)
            self.pins[plain(match.group(1))] = {
                "net": plain(net.group(1)) if net else None,
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(2)) / self.dbu, int(place.group(3)) / self.dbu) if place else None,
                "direction": direction.group(1) if direction else None}
        self.nets = {}
        self.net_layers = defaultdict(set)
        block = self.section(text, "NETS")
        for entry in block.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name = plain(match.group(1))
            head = match.group(2).split("+")[0]
            self.nets[name] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)):
                self.net_layers[name].add(layer)
        self.special_layers = defaultdict(set)
        block = self.section(text, "SPECIALNETS")
        for entry in block.split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)):
                    self.special_layers[plain(match.group(1))].add(layer)
        self.pin_net = {}
        for net, terms in self.nets.items():
            for term in terms:
                self.pin_net[term] = net

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return match.group(1) if match else ""


class Checker:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {figure}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box(layout, lef, name):
    master, location = layout.components[name]
    width, height = lef.size[master]
    x, y, orient, _ = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_point(layout, lef, inst, pin):
    master, (x, y, orient, _) = layout.components[inst]
    width, height = lef.size[master]
    px, py = lef.pins[master][pin]
    if orient == "N":
        return (x + px, y + py)
    if orient == "FS":
        return (x + px, y + height - py)
    if orient == "FN":
        return (x + width - px, y + py)
    if orient == "S":
        return (x + width - px, y + height - py)
    raise ValueError(f"orientation {orient} of {inst}")


def centre(layout, lef, name):
    x0, y0, x1, y1 = box(layout, lef, name)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def driver(layout, lef, net):
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins[pin]["direction"] == "INPUT":
                return ("PIN", pin)
            continue
        master = layout.components[inst][0]
        if lef.direction[master].get(pin) == "OUTPUT":
            return (inst, pin)
    return None


def loads(layout, lef, net):
    found = []
    for inst, pin in layout.nets.get(net, []):
        if inst == "PIN":
            if layout.pins[pin]["direction"] == "OUTPUT":
                found.append(("PIN", pin))
            continue
        master = layout.components[inst][0]
        if lef.direction[master].get(pin) != "OUTPUT":
            found.append((inst, pin))
    return found


def grid_error(y):
    error = (y - EDGE_OFFSET) % EDGE_GRID
    return min(error, EDGE_GRID - error)


def check_utilization(checker, layout, lef, args):
    _, _, die_x1, die_y1 = layout.die
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = 0.0
    taps = 0.0
    for name, (master, location) in layout.components.items():
        if master not in lef.size or re.search(r"__(fill|decap)", master):
            continue
        width, height = lef.size[master]
        placed += width * height
        if master == TAP:
            taps += width * height
    placed_pct = 100 * placed / core_area
    synth, _ = summary(args.synth, args.lib, args.macro_lef)
    start_pct = 100 * (synth["cell_area"] + synth["macro_area"] + taps) / core_area
    start_min, start_max = args.start_utilization
    checker.check("starting utilization (synthesized cells, taps, macros over core)",
                  start_min <= start_pct <= start_max,
                  f"{start_pct:.2f}% (target {start_min:g} to {start_max:g}%)")
    checker.check("placed utilization as sign-off counts it", placed_pct <= args.placed_max,
                  f"{placed_pct:.2f}% (at most {args.placed_max:g}%)")


def core_box(layout):
    x0 = min(row[0] for row in layout.rows)
    y0 = min(row[1] for row in layout.rows)
    x1 = max(row[2] for row in layout.rows)
    y1 = max(row[1] for row in layout.rows) + 2.72
    return (x0, y0, x1, y1)


def check_macros(checker, layout, lef):
    macros = {name[:-len("/u_macro")]: name for name, (master, _) in layout.components.items() if master == SRAM}
    expected = {name for column in COLUMNS for name in column}
    checker.check("ten SRAM macros by their wrapper names", set(macros) == expected and len(macros) == 10,
                  f"{len(macros)} found" + ("" if set(macros) == expected else f", unexpected {sorted(set(macros) ^ expected)}"))
    if set(macros) != expected:
        return None
    core = core_box(layout)
    boxes = {name: box(layout, lef, macros[name]) for name in macros}
    problems = []
    for name, inst in macros.items():
        orient = layout.components[inst][1][2]
        north = any(name == column[0] for column in COLUMNS)
        want = "N" if north else "FS"
        if orient != want:
            problems.append(f"{name} {orient}, not {want}")
        x0, y0, x1, y1 = boxes[name]
        channel = core[3] - y1 if north else y0 - core[1]
        if name in DUAL_PORT:
            if not DUAL_PORT_CHANNEL[0] <= channel <= DUAL_PORT_CHANNEL[1]:
                problems.append(f"{name} {channel:.1f} um from the core edge")
        elif channel > FLUSH_MAX or channel < -0.01:
            problems.append(f"{name} {channel:.2f} um from the core edge, not flush")
        if grid_error(y1) > EDGE_TOLERANCE:
            problems.append(f"{name} top edge {y1:.2f} off the {EDGE_GRID} um grid by {grid_error(y1):.2f}")
    checker.check("macro orientation, core-edge channels and top edges", not problems,
                  "; ".join(problems) if problems else "north N, south FS, edges on the grid")

    problems = []
    for index in range(len(COLUMNS)):
        north, south = COLUMNS[index]
        if abs(boxes[north][0] - boxes[south][0]) > 0.01:
            problems.append(f"{north} and {south} not one column")
        if index > 0:
            gap = boxes[north][0] - boxes[COLUMNS[index - 1][0]][2]
            if gap < MACRO_GAP_MIN:
                problems.append(f"{gap:.1f} um between {COLUMNS[index - 1][0]} and {north}")
    band = boxes["u_mem_pix0"][0] - core[0]
    if band < REGISTER_BAND_MIN:
        problems.append(f"register band {band:.1f} um")
    east = core[2] - boxes["u_mem_tb1"][2]
    if east > FLUSH_MAX:
        problems.append(f"transpose buffer {east:.1f} um from the east edge")
    logic = boxes["u_mem_tb0"][0] - boxes["u_mem_ref0"][2]
    checker.check("macro columns west to east: pixel/magnitude, reference, logic, transpose", not problems,
                  "; ".join(problems) if problems else
                  f"register band {band:.1f} um, logic region {logic:.1f} um, transpose flush east")

    overlaps = 0
    closest = math.inf
    for name, (master, location) in layout.components.items():
        if master == SRAM or master not in lef.size or location is None:
            continue
        x0, y0, x1, y1 = box(layout, lef, name)
        for mx0, my0, mx1, my1 in boxes.values():
            dx = max(mx0 - x1, x0 - mx1)
            dy = max(my0 - y1, y0 - my1)
            if dx < KEEP_OUT_MIN and dy < KEEP_OUT_MIN:
                overlaps += 1
            if dx < 0 and dy >= 0:
                closest = min(closest, dy)
            elif dy < 0 and dx >= 0:
                closest = min(closest, dx)
    rows_in = sum(1 for x0, y, x1 in layout.rows for mx0, my0, mx1, my1 in boxes.values()
                  if x0 < mx1 + KEEP_OUT_MIN and x1 > mx0 - KEEP_OUT_MIN and y < my1 + KEEP_OUT_MIN
                  and y + 2.72 > my0 - KEEP_OUT_MIN)
    checker.check(f"keep-out of {KEEP_OUT_MIN} um around every macro", overlaps == 0 and rows_in == 0,
                  f"{overlaps} cells and {rows_in} rows inside; nearest cell {closest:.2f} um")
    return boxes


def check_pins(checker, layout, boxes):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    middle = (die_y0 + die_y1) / 2
    tile_span = (boxes["u_mem_pix0"][0], boxes["u_mem_pix1"][2])
    result_span = (boxes["u_mem_ref1"][2], (boxes["u_mem_ref1"][2] + boxes["u_mem_tb2"][0]) / 2)
    wrong = []
    for name, pin in layout.pins.items():
        if name in ("VPWR", "VGND"):
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        if name.startswith("s_tile_"):
            ok = abs(y - die_y1) < 1 and tile_span[0] <= x <= tile_span[1]
            where = "north edge over the pixel store"
        elif name.startswith("m_res_"):
            ok = abs(y - die_y0) < 1 and result_span[0] <= x <= result_span[1]
            where = "south edge under the CORDIC and correlator"
        elif name in ("core_clk", "axil_clk"):
            ok = abs(x - die_x0) < 1 and abs(y - middle) <= CLOCK_PIN_WINDOW
            where = "middle of the west edge"
        else:
            ok = abs(x - die_x0) < 1
            where = "west edge"
        if not ok:
            wrong.append(f"{name} at ({x:.1f}, {y:.1f}), not on the {where}")
    checker.check("pin sides", not wrong, "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
                  if wrong else f"{len(layout.pins)} pins on their edges")


def check_drivers(checker, layout, lef, boxes):
    problems = []
    worst = 0.0
    driven = 0
    for name in boxes:
        inst = f"{name}/u_macro"
        for pin in lef.pins[SRAM]:
            if not re.match(r"(addr0|addr1|wmask0)\[", pin):
                continue
            net = layout.pin_net.get((inst, pin))
            source = driver(layout, lef, net) if net else None
            if source is None:
                problems.append(f"{inst}/{pin} undriven")
                continue
            master = layout.components[source[0]][0] if source[0] != "PIN" else "PIN"
            if master == TIE:
                if name in DUAL_PORT or not pin.startswith("addr1"):
                    problems.append(f"{inst}/{pin} tied")
                continue
            if master not in DRIVER_CELLS:
                problems.append(f"{inst}/{pin} driven by {master}")
                continue
            if len(loads(layout, lef, net)) != 1:
                problems.append(f"{inst}/{pin} shares its driver")
            px, py = pin_point(layout, lef, inst, pin)
            cx, cy = centre(layout, lef, source[0])
            distance = math.hypot(px - cx, py - cy)
            worst = max(worst, distance)
            driven += 1
            if distance > DRIVER_DISTANCE_MAX:
                problems.append(f"{inst}/{pin} driver {distance:.1f} um away")
    checker.check(f"SRAM address and mask pins driven by a strong cell within {DRIVER_DISTANCE_MAX} um",
                  not problems and driven > 0,
                  "; ".join(problems[:6]) + (f" and {len(problems) - 6} more" if len(problems) > 6 else "")
                  if problems else f"{driven} drivers, farthest {worst:.1f} um")

    worst = 0.0
    count = 0
    far = []
    for name, (master, location) in layout.components.items():
        match = re.match(r"(u_mem_\w+)/dout([01])_q\[(\d+)\]", name)
        if not match:
            continue
        inst = f"{match.group(1)}/u_macro"
        pin = f"dout{match.group(2)}[{match.group(3)}]"
        px, py = pin_point(layout, lef, inst, pin)
        cx, cy = centre(layout, lef, name)
        distance = math.hypot(px - cx, py - cy)
        worst = max(worst, distance)
        count += 1
        if distance > CAPTURE_DISTANCE_MAX:
            far.append(f"{name} {distance:.0f} um")
    checker.check(f"read capture registers within {CAPTURE_DISTANCE_MAX} um of their data pins", count > 0 and not far,
                  "; ".join(far[:6]) if far else f"{count} registers, farthest {worst:.1f} um")


def clock_root(layout, lef, net, depth=0):
    if depth > 64 or net is None:
        return None
    source = driver(layout, lef, net)
    if source is None:
        return None
    inst, pin = source
    if inst == "PIN":
        return pin
    master = layout.components[inst][0]
    for input_pin in ("CLK", "A"):
        if input_pin in lef.direction[master] and (BUFFER.search(master) or INVERTER.search(master)
                                                    or "lclkp" in master):
            return clock_root(layout, lef, layout.pin_net.get((inst, input_pin)), depth + 1)
    return None


def follow(layout, lef, net, seen=None):
    """Loads reached from a net through buffers and inverters."""
    found = []
    for inst, pin in loads(layout, lef, net):
        if inst != "PIN":
            master = layout.components[inst][0]
            if BUFFER.search(master) or INVERTER.search(master):
                out = layout.pin_net.get((inst, "X")) or layout.pin_net.get((inst, "Y"))
                if out:
                    found.extend(follow(layout, lef, out))
                continue
        found.append((inst, pin))
    return found


def unused_spare(layout, name):
    if not name.startswith(SPARE_PREFIX):
        return False
    group = SPARE_PREFIX + name[len(SPARE_PREFIX):].split("_")[0]
    ties = {"D": "_lo", "SCD": "_lo", "SCE": "_lo", "RESET_B": "_hi"}
    return all(layout.pin_net.get((name, pin)) == group + tie for pin, tie in ties.items())


def check_scan(checker, layout, lef):
    # Unused spare flops stay off the chains until a metal change joins one;
    # a spare counts as unused only while its inputs are on its group's ties.
    every = {name for name, (master, _) in layout.components.items() if "SCD" in lef.direction.get(master, {})}
    flops = {name for name in every if not unused_spare(layout, name)}
    visited = set()
    problems = []
    lengths = []
    for index in range(CHAINS):
        port = f"scan_in[{index}]"
        net = layout.pins.get(port, {}).get("net")
        if net is None:
            problems.append(f"{port} has no net")
            continue
        chain = []
        domains = []
        lockups = 0
        latch_clock = None
        end = f"u_scan_out_gate_{index}/u_and"
        current = net
        while True:
            targets = [t for t in follow(layout, lef, current)
                       if t[1] == "SCD" or t == (end, "B") or (t[1] == "D" and LOCKUP.search(layout.components[t[0]][0]))]
            if len(targets) != 1:
                problems.append(f"chain {index} splits or stops after {len(chain)} flops ({len(targets)} next)")
                break
            inst, pin = targets[0]
            if (inst, pin) == (end, "B"):
                break
            if inst in visited:
                problems.append(f"chain {index} meets {inst} twice")
                break
            visited.add(inst)
            if pin == "D":
                # lockup latch, open in the low phase of the previous flop's clock
                latch_clock = clock_root(layout, lef, layout.pin_net.get((inst, "GATE_N")))
                if not chain or latch_clock != domains[-1]:
                    problems.append(f"chain {index}: lockup latch {inst} on {latch_clock} after a flop on "
                                    f"{domains[-1] if domains else 'no clock'}")
                lockups += 1
            else:
                clock = clock_root(layout, lef, layout.pin_net.get((inst, "CLK")))
                if clock is None:
                    problems.append(f"chain {index}: no clock port behind {inst}")
                elif domains and clock != domains[-1] and latch_clock is None:
                    problems.append(f"chain {index} passes from {domains[-1]} to {clock} at {inst} without a lockup latch")
                elif latch_clock is not None and clock == latch_clock:
                    problems.append(f"chain {index}: lockup latch before {inst} on its own clock {clock}")
                latch_clock = None
                chain.append(inst)
                domains.append(clock)
            current = layout.pin_net.get((inst, "Q"))
            if current is None:
                problems.append(f"chain {index} stops at {inst} without Q")
                break
        lengths.append(len(chain))
        changes = sum(1 for before, after in zip(domains, domains[1:]) if before != after)
        if changes != lockups:
            problems.append(f"chain {index} changes clock {changes} times with {lockups} lockup latches")
        if chain and re.search(r"sync\w*\[0\]", chain[-1]):
            problems.append(f"chain {index} ends on a synchronizer's first stage {chain[-1]}")
    missing = flops - visited
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    checker.check(f"{CHAINS} scan chains from scan_in to their output gates, a change of clock only behind a lockup latch",
                  not problems, "; ".join(problems[:6]) if problems else
                  f"{sum(lengths)} flops, chains of {min(lengths)} to {max(lengths)}, "
                  f"{sum(1 for name in visited if LOCKUP.search(layout.components[name][0]))} lockup latches, "
                  f"{len(every - flops)} spare flops off the chains")
    mean = sum(lengths) / len(lengths) if lengths else 0
    longest = max(lengths) if lengths else 0
    checker.check(f"chains balanced, longest at most {100 * CHAIN_SPREAD:.0f}% above the mean",
                  bool(lengths) and longest <= mean * (1 + CHAIN_SPREAD),
                  f"longest {longest}, mean {mean:.1f}")

    net = layout.pins.get("scan_en", {}).get("net")
    fanouts = []
    enables = 0

    def walk(net):
        nonlocal enables
        net_loads = loads(layout, lef, net)
        fanouts.append(len(net_loads))
        for inst, pin in net_loads:
            if inst == "PIN":
                continue
            master = layout.components[inst][0]
            if BUFFER.search(master) or INVERTER.search(master):
                walk(layout.pin_net.get((inst, "X")) or layout.pin_net.get((inst, "Y")))
            elif pin == "SCE":
                enables += 1

    if net:
        walk(net)
    checker.check(f"scan_en on a buffer tree (fanout at most {SCAN_FANOUT_MAX})",
                  bool(fanouts) and max(fanouts) <= SCAN_FANOUT_MAX and enables >= len(flops),
                  f"{enables} scan enables over {len(fanouts)} nets, largest fanout {max(fanouts) if fanouts else 0}")


def check_layers(checker, layout, args):
    limits = tomllib.loads(Path(args.limits).read_text())
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    setup = Path(args.setup).read_text()
    signal = re.search(r"set signal_layers\s+(\S+)", setup)
    clock = re.search(r"set clock_layers\s+(\S+)", setup)
    ok = bool(signal and clock) and signal.group(1).split("-")[1] == top and clock.group(1).split("-")[1] == top
    checker.check("signal and clock routing layers end at the specification's top layer", ok,
                  f"signal {signal.group(1) if signal else '?'}, clock {clock.group(1) if clock else '?'}, top {top}")
    pdn = Path(args.pdn).read_text()
    stripes = set(re.findall(r"add_pdn_stripe\b.*?-layer\s+(\S+)", pdn))
    used = set().union(*layout.special_layers.values()) if layout.special_layers else set()
    signal_on_supply = sorted(name for name, layers in layout.net_layers.items() if supply in layers)
    pins_on_supply = sorted(name for name, pin in layout.pins.items()
                            if pin["layer"] == supply and name not in layout.special_layers)
    ok = (supply in stripes and supply in used and "met4" in stripes and not signal_on_supply
          and not pins_on_supply and set(layout.special_layers) <= {"VPWR", "VGND"})
    checker.check(f"{supply} for the power grid alone", ok,
                  f"grid layers {sorted(stripes)}, supply nets {sorted(layout.special_layers)}, "
                  f"signal nets on {supply}: {len(signal_on_supply)}, pins on {supply}: {len(pins_on_supply)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=Path, help="placed layout")
    parser.add_argument("--synth", required=True, type=Path)
    parser.add_argument("--lib", required=True, type=Path)
    parser.add_argument("--tech-lef", required=True, type=Path)
    parser.add_argument("--cell-lef", required=True, type=Path)
    parser.add_argument("--macro-lef", required=True, type=Path)
    parser.add_argument("--limits", default="signoff/albatross.limits.toml")
    parser.add_argument("--setup", default="flow/albatross/setup.tcl")
    parser.add_argument("--pdn", default="flow/albatross/pdn.tcl")
    # The base's bounds by default; the compact derivative has its own, on
    # its smaller core (doc/plan.rst, "Release 4.0").
    parser.add_argument("--start-utilization", nargs=2, type=float, metavar=("MIN", "MAX"),
                        default=START_UTILIZATION, help="bounds of the starting utilization, %%")
    parser.add_argument("--placed-max", type=float, default=PLACED_UTILIZATION_MAX,
                        help="ceiling of the placed utilization, %%")
    args = parser.parse_args()

    checker = Checker()
    try:
        lef = Lef([args.cell_lef, args.macro_lef])
        layout = Def(args.def_file)
        check_utilization(checker, layout, lef, args)
        boxes = check_macros(checker, layout, lef)
        if boxes:
            check_pins(checker, layout, boxes)
            check_drivers(checker, layout, lef, boxes)
        check_scan(checker, layout, lef)
        check_layers(checker, layout, args)
    except Exception as error:
        checker.check("floorplan check ran to its end", False, f"{type(error).__name__}: {error}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    sys.exit(1 if checker.failed else 0)


if __name__ == "__main__":
    main()
