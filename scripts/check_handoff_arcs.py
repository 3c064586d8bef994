#!/usr/bin/env python3
"""Every signal port of the block has its timing arcs to its clock in each hand-off Liberty.

A port that the mode holds constant, an input that nothing reads and each
listed held output must have no arc at all, so that every exception is exact.
"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


class CheckError(Exception):
    pass


def parse_groups(text, start=0):
    """Groups from start to the closing brace: (kind, name, attributes, children), and the end."""
    groups = []
    attributes = {}
    position = start
    while position < len(text):
        close = text.find("}", position)
        opening = GROUP.search(text, position)
        attribute = ATTRIBUTE.search(text, position)
        candidates = [match for match in (opening, attribute) if match and (close < 0 or match.start() < close)]
        if not candidates:
            if close < 0:
                return groups, attributes, len(text)
            return groups, attributes, close + 1
        match = min(candidates, key=lambda found: found.start())
        if match is opening:
            children, inner, end = parse_groups(text, match.end())
            groups.append((match.group(1), match.group(2), inner, children))
            position = end
        else:
            attributes.setdefault(match.group(1), match.group(2).strip())
            position = match.end()
    return groups, attributes, position


def liberty_pins(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    groups, _, _ = parse_groups(text)
    if len(groups) != 1 or groups[0][0] != "library":
        raise CheckError(f"{path}: not one library group")
    cells = [group for group in groups[0][3] if group[0] == "cell"]
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells, expected one")
    pins = {}

    def collect(children):
        for kind, name, attributes, inner in children:
            if kind == "bus":
                collect(inner)
            elif kind == "pin":
                arcs = [(group[2].get("related_pin"), group[2].get("timing_type", "combinational"))
                        for group in inner if group[0] == "timing"]
                pins[name] = {"direction": attributes.get("direction"), "clock": attributes.get("clock") == "true",
                              "arcs": arcs}

    collect(cells[0][3])
    return cells[0][1], pins


def netlist_ports(path):
    text = Path(path).read_text()
    ports = {}
    for direction, high, low, name in DECLARATION.findall(text[:text.index(");") + 200000]):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise CheckError(f"{path}: no ports")
    return ports


def sdc_facts(path):
    text = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    clocks = set(re.findall(r"^create_clock .*\[get_ports \{([^}]+)\}\]", text, re.M))
    port_clock = {}
    for command, clock, port in re.findall(
            r"^(set_input_delay|set_output_delay) .*?-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^}]+)\}\]\s*$",
            text, re.M):
        port_clock.setdefault(port, set()).add(clock)
    constant = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))
    no_check = {"setup": set(), "hold": set()}
    for side, body in re.findall(r"^set_false_path -(setup|hold) -from (.*)$", text, re.M):
        no_check[side] |= set(re.findall(r"\[get_ports \{([^}]+)\}\]", body))
    if not clocks or not port_clock:
        raise CheckError(f"{path}: no clocks or no port delays")
    return clocks, port_clock, constant, no_check


def unread_inputs(path, seen=()):
    """Unread inputs that a sign-off level allows, with those of the files it includes."""
    if path in seen:
        raise CheckError(f"{path}: included twice")
    config = tomllib.loads(Path(path).read_text())
    names = set()
    for entry in config.get("allow", []):
        if entry.get("what") == "unread_input":
            names |= set(entry.get("names", []))
    # Included files are named from the project root, as sign-off reads them.
    for included in config.get("include", []):
        names |= unread_inputs(included, (*seen, path))
    return names


def expectation(port, direction, facts, unread, held, resets):
    """The arcs a port needs, or None for none at all, and why."""
    clocks, port_clock, constant, no_check = facts
    if port in clocks:
        return "clock", None
    if port in constant:
        return "held by case analysis", None
    if any(fnmatch.fnmatchcase(port, pattern) for pattern in held):
        return "held at its gate by the mode's case analysis", None
    if port in unread:
        return "read by nothing", None
    if port in resets:
        return f"asynchronous, bounded against {resets[port]}", {("setup_rising", resets[port])}
    if port not in port_clock:
        raise CheckError(f"{port}: no clock in the constraints and no rule here")
    if len(port_clock[port]) != 1:
        raise CheckError(f"{port}: delays against {sorted(port_clock[port])}")
    clock = next(iter(port_clock[port]))
    if direction == "output":
        return f"clocked by {clock}", {("rising_edge", clock)}
    needed = {("setup_rising", clock), ("hold_rising", clock)}
    needed -= {("setup_rising", clock)} if port in no_check["setup"] else set()
    needed -= {("hold_rising", clock)} if port in no_check["hold"] else set()
    return f"clocked by {clock}", needed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--sdc", required=True, help="the functional mode's hand-off constraints")
    parser.add_argument("--netlist", required=True, help="the hand-off netlist, for the ports")
    parser.add_argument("--signoff", required=True, help="sign-off configuration that lists the unread inputs")
    parser.add_argument("--held", action="append", default=[], help="outputs that the mode holds constant")
    parser.add_argument("--reset", action="append", default=[], help="PORT=CLOCK of an asynchronous input")
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist)
        facts = sdc_facts(args.sdc)
        unread = unread_inputs(args.signoff)
        resets = dict(item.split("=", 1) for item in args.reset)
        rules = {port: expectation(port, direction, facts, unread, args.held, resets) for port, direction in ports.items()}
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL port arcs: {error}")
        return 1

    failed = 0
    for path in args.liberty:
        try:
            cell, pins = liberty_pins(path)
        except (CheckError, OSError) as error:
            print(f"FAIL port arcs: {error}")
            failed += 1
            continue
        faults = []
        if set(pins) != set(ports):
            faults += [f"{name} is a port but no pin" for name in sorted(set(ports) - set(pins))]
            faults += [f"{name} is a pin but no port" for name in sorted(set(pins) - set(ports))]
        counts = {}
        for port, (reason, needed) in sorted(rules.items()):
            pin = pins.get(port)
            if pin is None:
                continue
            if pin["direction"] != ports[port]:
                faults.append(f"{port} is {pin['direction']} in the model, {ports[port]} in the netlist")
            have = {(kind, related) for related, kind in pin["arcs"]}
            if reason == "clock":
                if not pin["clock"]:
                    faults.append(f"{port} is not a clock pin")
            elif needed is None:
                if have:
                    faults.append(f"{port} is {reason} but has arcs {sorted(have)}")
            else:
                for kind, clock in sorted(needed - have):
                    faults.append(f"{port} has no {kind} arc to {clock}")
            for related, kind in pin["arcs"]:
                if related and related not in facts[0]:
                    faults.append(f"{port} has an arc to {related}, which is no clock")
            counts[reason] = counts.get(reason, 0) + 1
        summary = ", ".join(f"{count} {reason}" for reason, count in sorted(counts.items()))
        if faults:
            failed += 1
            for line in faults[:20]:
                print(f"  {path}: {line}")
            print(f"FAIL port arcs {path}: {len(faults)} faults")
        else:
            print(f"PASS port arcs {path}: cell {cell}, {len(pins)} pins: {summary}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
