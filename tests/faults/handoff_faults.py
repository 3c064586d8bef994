#!/usr/bin/env python3
"""Bad hand-off views for the checks of the views, each made from a copy of a good one."""

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"handoff_faults: {message}", file=sys.stderr)
    sys.exit(1)


def pin_block(text, name, path):
    start = text.find(f'pin("{name}")')
    if start < 0:
        fail(f"{path}: no pin {name}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    fail(f"{path}: pin {name} does not close")


def timing_groups(block):
    """Spans of the timing() groups of a pin's text."""
    spans = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", block):
        depth = 0
        for index in range(match.end() - 1, len(block)):
            depth += {"{": 1, "}": -1}.get(block[index], 0)
            if depth == 0:
                spans.append((match.start(), index + 1))
                break
    return spans


def late_setup(args):
    text = Path(args.liberty).read_text()
    start, end = pin_block(text, args.pin, args.liberty)
    block = text[start:end]
    changed = 0
    for group_start, group_end in reversed(timing_groups(block)):
        group = block[group_start:group_end]
        if "timing_type : setup_rising" not in group:
            continue
        group = re.sub(r"values\(([^;]*)\);",
                       lambda match: "values(" + re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                                                        lambda number: f"{float(number.group(0)) + args.add:.5f}",
                                                        match.group(1)) + ");", group)
        block = block[:group_start] + group + block[group_end:]
        changed += 1
    if changed == 0:
        fail(f"{args.liberty}: {args.pin} has no setup_rising arc")
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{args.out}: setup of {args.pin} {args.add} ns later in {changed} arcs")


def dropped_arc(args):
    text = Path(args.liberty).read_text()
    start, end = pin_block(text, args.pin, args.liberty)
    block = text[start:end]
    spans = [span for span in timing_groups(block) if f"timing_type : {args.kind};" in block[span[0]:span[1]]]
    if not spans:
        fail(f"{args.liberty}: {args.pin} has no {args.kind} arc")
    for group_start, group_end in reversed(spans):
        block = block[:group_start] + block[group_end:]
    Path(args.out).write_text(text[:start] + block + text[end:])
    print(f"{args.out}: {len(spans)} {args.kind} arcs of {args.pin} dropped")


def moved_pin(args):
    text = Path(args.lef).read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    height = float(size.group(2))
    pin = re.search(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", text, re.S | re.M)
    if not pin:
        fail(f"{args.lef}: no pin {args.pin}")

    # mirrored about the die's middle, so a south pin lands on the north edge
    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.groups())
        return f"RECT  {x0:g} {height - y1:g} {x1:g} {height - y0:g} ;"

    block = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", mirror, pin.group(0))
    Path(args.out).write_text(text[:pin.start()] + block + text[pin.end():])
    print(f"{args.out}: {args.pin} mirrored to the opposite edge")


def other_gate(args):
    # The first two-input AND whose output drives a register's data pin becomes an OR.
    text = Path(args.netlist).read_text()
    for match in re.finditer(r"^ sky130_fd_sc_hd__and2_(\d) (\S+) \((.*?)\);", text, re.M | re.S):
        output = re.search(r"\.X\(([^)]+)\)", match.group(3))
        if output and re.search(rf"\.D\({re.escape(output.group(1))}\)", text):
            changed = text[:match.start()] + match.group(0).replace("sky130_fd_sc_hd__and2_", "sky130_fd_sc_hd__or2_", 1) \
                + text[match.end():]
            Path(args.out).write_text(changed)
            print(f"{args.out}: {match.group(2)} is an or2_{match.group(1)} in place of an and2, driving {output.group(1)}")
            return
    fail(f"{args.netlist}: no and2 that drives a register")


def heavy_net(args):
    # Every capacitance of one net, to ground and to its neighbours, and its total
    lines = Path(args.spef).read_text().splitlines(keepends=True)
    index = None
    for line in lines:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1].replace("\\", "") == args.net:
            index = fields[0]
    if index is None:
        fail(f"{args.spef}: no net {args.net} in the name map")
    changed = 0
    inside = section = None
    for number, line in enumerate(lines):
        fields = line.split()
        if line.startswith("*D_NET"):
            inside = fields[1] == index
            if inside:
                lines[number] = f"*D_NET {index} {float(fields[2]) * args.scale:.6g}\n"
            continue
        if not inside:
            continue
        if line.startswith("*END"):
            break
        if line.startswith("*"):
            section = fields[0]
            continue
        if section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * args.scale:.6g}"
            lines[number] = " ".join(fields) + "\n"
            changed += 1
    if changed == 0:
        fail(f"{args.spef}: net {args.net} has no capacitance")
    Path(args.out).write_text("".join(lines))
    print(f"{args.out}: {changed} capacitances of {args.net} times {args.scale}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("late-setup", help="a timing model with one port's setup check later")
    command.add_argument("liberty")
    command.add_argument("pin")
    command.add_argument("--add", type=float, required=True, help="ns added to every value of the setup arcs")
    command.add_argument("--out", required=True)
    command.set_defaults(run=late_setup)

    command = commands.add_parser("heavy-net", help="parasitics with one net's capacitance scaled")
    command.add_argument("spef")
    command.add_argument("net")
    command.add_argument("--scale", type=float, required=True, help="factor on each capacitance of the net")
    command.add_argument("--out", required=True)
    command.set_defaults(run=heavy_net)

    command = commands.add_parser("dropped-arc", help="a timing model without one arc of a port")
    command.add_argument("liberty")
    command.add_argument("pin")
    command.add_argument("kind", help="timing_type of the arc, such as hold_rising")
    command.add_argument("--out", required=True)
    command.set_defaults(run=dropped_arc)

    command = commands.add_parser("moved-pin", help="an abstract with one pin on the opposite edge")
    command.add_argument("lef")
    command.add_argument("pin")
    command.add_argument("--out", required=True)
    command.set_defaults(run=moved_pin)

    command = commands.add_parser("other-gate", help="a netlist with one gate of another function")
    command.add_argument("netlist")
    command.add_argument("--out", required=True)
    command.set_defaults(run=other_gate)

    args = parser.parse_args()
    try:
        args.run(args)
    except OSError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
