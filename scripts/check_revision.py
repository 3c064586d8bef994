#!/usr/bin/env python3
"""Metal revision ties of the ID register in a flat gate netlist."""

import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

TIE_CELL = "sky130_fd_sc_hd__conb_1"
BITS = 8
MAX_DEPTH = 16


class CheckError(Exception):
    pass


# Liberty: pin directions and which cells hold state

def read_liberty(path, directions, sequential):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)

    stack = []
    cell = None
    pin = None
    found = 0
    position = 0
    for match in re.finditer(r"[{};]", text):
        chunk = text[position:match.start()].strip()
        position = match.end()
        if match.group() == "{":
            header = re.match(r"(\w+)\s*\((.*)\)\s*$", chunk, re.S)
            if not header:
                raise CheckError(f"{path}: cannot read group '{chunk[:60]}'")
            kind, argument = header.group(1), header.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell" and len(stack) == 2:
                cell = argument
                directions[cell] = {}
                found += 1
            elif cell and kind in ("pin", "bus") and len(stack) == 3:
                pin = argument
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                sequential.add(cell)
        elif match.group() == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif cell and chunk:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*$", chunk, re.S)
            if not attribute:
                continue
            name, value = attribute.group(1), attribute.group(2).strip('"')
            if pin is not None and len(stack) == 3 and name == "direction":
                directions[cell][pin] = value
            elif name == "clock_gating_integrated_cell":
                sequential.add(cell)
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not found:
        raise CheckError(f"{path}: no cell found")


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


class Netlist:
    def __init__(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.ranges = {}
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.aliases = []
        self.parse(TOKEN.findall(text))

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def parse(self, tokens):
        statement = []
        modules = 0
        for token in tokens:
            if token == "endmodule":
                if statement:
                    self.fail(f"statement without ';' before endmodule: {' '.join(statement[:8])}")
                continue
            statement.append(token)
            if token != ";":
                continue
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module: the netlist must be flat")
            elif head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(statement)
            elif head == "assign":
                self.assign(statement)
            elif re.match(r"[A-Za-z_\\]", head):
                self.instance(statement)
            else:
                self.fail(f"cannot parse '{' '.join(statement[:8])}'")
            statement = []
        if statement:
            self.fail(f"text after the last statement: {' '.join(statement[:8])}")
        if modules != 1:
            self.fail("no module")

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def declaration(self, statement):
        body = statement[1:-1]
        while body and body[0] in ("wire", "reg", "signed"):
            body = body[1:]
        width = None
        if body and body[0] == "[":
            if len(body) < 5 or body[2] != ":" or body[4] != "]":
                self.fail(f"cannot parse range in '{' '.join(statement[:10])}'")
            width = (int(body[1]), int(body[3]))
            body = body[5:]
        for token in body:
            if token == ",":
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                self.fail(f"cannot parse declaration '{' '.join(statement[:10])}'")
            name = self.name(token)
            if width:
                self.ranges[name] = width
            if statement[0] in ("output", "inout"):
                self.outputs.update(self.bits([token]))

    def bits(self, tokens):
        """Bits of an expression, most significant first; constants are None."""
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d*'", token) or re.fullmatch(r"\d+", token):
                size = re.match(r"(\d+)'", token)
                result += [None] * (int(size.group(1)) if size else 1)
                index += 1
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                self.fail(f"cannot parse expression at '{' '.join(tokens[index:index + 6])}'")
            name = self.name(token)
            select = tokens[index + 1:index + 6]
            if select[:1] == ["["] and len(select) >= 3 and select[2] == "]":
                result.append(f"{name}[{select[1]}]")
                index += 4
            elif select[:1] == ["["] and len(select) == 5 and select[2] == ":" and select[4] == "]":
                high, low = int(select[1]), int(select[3])
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 6
            elif name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                index += 1
            else:
                result.append(name)
                index += 1
        return result

    def assign(self, statement):
        if "=" not in statement:
            self.fail(f"cannot parse '{' '.join(statement[:10])}'")
        split = statement.index("=")
        left = self.bits(statement[1:split])
        right = self.bits(statement[split + 1:-1])
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}: '{' '.join(statement[:10])}'")
        self.aliases += [(a, b) for a, b in zip(left, right) if a and b]

    def instance(self, statement):
        kind = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            index += 1
            while index < len(statement):
                depth += {"(": 1, ")": -1}.get(statement[index], 0)
                index += 1
                if depth == 0:
                    break
        name = self.name(statement[index])
        body = statement[index + 1:-1]
        if not body or body[0] != "(" or body[-1] != ")":
            self.fail(f"cannot parse instance '{' '.join(statement[:10])}'")
        if name in self.cells:
            self.fail(f"instance {name} given twice")
        self.cells[name] = kind
        connections = {}
        index = 1
        while index < len(body) - 1:
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                self.fail(f"{name}: only named connections are read, found '{' '.join(body[index:index + 6])}'")
            pin = body[index + 1]
            depth = 1
            end = index + 3
            while depth:
                if end >= len(body):
                    self.fail(f"{name}: unbalanced parentheses at pin {pin}")
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            nets = self.bits(body[index + 3:end - 1])
            if len(nets) == 1:
                connections[pin] = nets[0]
            else:
                for position, net in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - position}]"] = net
            index = end
        self.pins[name] = connections


class Connectivity:
    """Net to pins, with nets joined by assigns."""

    def __init__(self, netlist):
        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[root(left)] = root(right)
        self.root = root
        self.netlist = netlist
        self.on_net = defaultdict(list)
        for instance, connections in netlist.pins.items():
            for pin, net in connections.items():
                if net is not None:
                    self.on_net[root(net)].append((instance, pin))
        self.output_ports = {root(net) for net in netlist.outputs if net}

    def pins_of(self, net):
        return self.on_net.get(self.root(net), [])

    def at_port(self, net):
        return self.root(net) in self.output_ports


def short_kind(kind):
    return kind.replace("sky130_fd_sc_hd__", "")


def pin_role(directions, kind, pin):
    base = re.sub(r"\[\d+\]$", "", pin)
    cell = directions.get(kind)
    if cell is None:
        return None
    return cell.get(base) or cell.get(pin)


def loads_and_drivers(connectivity, directions, net, driver):
    loads = []
    drivers = []
    unknown = []
    for instance, pin in connectivity.pins_of(net):
        if (instance, pin) == driver:
            continue
        kind = connectivity.netlist.cells[instance]
        role = pin_role(directions, kind, pin)
        if role is None:
            unknown.append(f"{instance}/{pin} ({kind})")
        elif role == "input":
            loads.append((instance, pin))
        else:
            drivers.append(f"{instance}/{pin}")
    return loads, drivers, unknown


def trace_to_register(connectivity, directions, sequential, net, target, driver):
    """Cells from the net to the D pin of the read data register of this bit."""
    seen = {connectivity.root(net)}
    queue = deque([(net, 0, driver)])
    while queue:
        current, depth, source = queue.popleft()
        for instance, pin in connectivity.pins_of(current):
            if (instance, pin) == source:
                continue
            kind = connectivity.netlist.cells[instance]
            if pin_role(directions, kind, pin) != "input":
                continue
            if kind in sequential:
                if target.match(instance) and pin == "D":
                    return f"{instance}/D", depth
                continue
            if depth >= MAX_DEPTH:
                continue
            for out_pin, out_net in connectivity.netlist.pins[instance].items():
                if out_net is None or pin_role(directions, kind, out_pin) != "output":
                    continue
                if connectivity.root(out_net) not in seen:
                    seen.add(connectivity.root(out_net))
                    queue.append((out_net, depth + 1, (instance, out_pin)))
    return None, None


def check(args):
    directions = {}
    sequential = set()
    for path in args.lib:
        read_liberty(path, directions, sequential)
    if TIE_CELL not in directions:
        raise CheckError(f"{TIE_CELL} is in none of the Liberty files")

    netlist = Netlist(args.netlist)
    connectivity = Connectivity(netlist)
    prefix = re.escape(args.prefix)
    rows = []
    problems = []

    for bit in range(BITS):
        wanted = "HI" if (args.revision >> bit) & 1 else "LO"
        other = "LO" if wanted == "HI" else "HI"
        names = [name for name in netlist.cells if re.fullmatch(rf"{prefix}[./]u_rev_{bit}", name)]
        row = {"bit": bit, "cell": f"{args.prefix}/u_rev_{bit}", "kind": "-", "wanted": wanted, "pin": "-",
               "net": "-", "loads": "-", "reaches": "-"}
        rows.append(row)
        if len(names) != 1:
            problems.append(f"bit {bit}: {len(names)} cells named {args.prefix}/u_rev_{bit}")
            continue
        cell = names[0]
        kind = netlist.cells[cell]
        row["cell"] = cell
        row["kind"] = short_kind(kind)
        if kind != TIE_CELL:
            problems.append(f"bit {bit}: {cell} is a {kind}, not a {TIE_CELL}")
            continue

        pins = netlist.pins[cell]
        found = {pin: loads_and_drivers(connectivity, directions, pins[pin], (cell, pin))
                 for pin in ("HI", "LO") if pins.get(pin) is not None}
        live = [pin for pin, (loads, _, _) in found.items() if loads or connectivity.at_port(pins[pin])]
        row["pin"] = ",".join(live) or "none"
        if live == [other]:
            problems.append(f"bit {bit}: {cell} drives {pins[other]} from {other}, "
                            f"expected {wanted} for revision 0x{args.revision:02x}")
        elif len(live) == 2:
            problems.append(f"bit {bit}: both outputs of {cell} drive loads, so the tie serves other logic")
        elif not live:
            problems.append(f"bit {bit}: no output of {cell} drives a load")
        pin = wanted if wanted in live or not live else live[0]
        net = pins.get(pin)
        if net is None:
            problems.append(f"bit {bit}: {cell} has no net on {pin}")
            continue
        row["net"] = net
        if not re.fullmatch(rf"{prefix}[./]rev_id\[{bit}\]", net):
            problems.append(f"bit {bit}: {cell}/{pin} drives {net}, not {args.prefix}/rev_id[{bit}]")
        loads, drivers, unknown = found[pin]
        row["loads"] = str(len(loads))
        if unknown:
            problems.append(f"bit {bit}: {net} reaches pins of no Liberty cell: {', '.join(unknown[:3])}")
        if drivers:
            problems.append(f"bit {bit}: {net} has other drivers: {', '.join(drivers[:3])}")

        target = re.compile(rf"{prefix}[./]rdata_q\[{bit}\](\$\S*)?")
        reached, depth = trace_to_register(connectivity, directions, sequential, net, target, (cell, pin))
        if reached:
            row["reaches"] = f"{reached} ({depth} cells)"
        else:
            row["reaches"] = "none"
            problems.append(f"bit {bit}: {net} reaches no D pin of {args.prefix}/rdata_q[{bit}] "
                            f"within {MAX_DEPTH} cells")
    return rows, problems


def print_table(rows):
    columns = [("bit", "bit"), ("cell", "cell"), ("kind", "kind"), ("wanted", "want"), ("pin", "driving"),
               ("net", "net"), ("loads", "loads"), ("reaches", "reaches")]
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for key, title in columns]
    print("  ".join(title.ljust(width) for (_, title), width in zip(columns, widths)).rstrip())
    for row in rows:
        print("  ".join(str(row[key]).ljust(width) for (key, _), width in zip(columns, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat Verilog netlist (synthesis or layout)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file for pin directions, repeatable")
    parser.add_argument("--revision", type=lambda text: int(text, 0), default=0x01,
                        help="expected revision byte (default 0x01)")
    parser.add_argument("--prefix", default="u_regs", help="instance of the register block (default u_regs)")
    args = parser.parse_args()
    if not 0 <= args.revision < 1 << BITS:
        parser.error(f"revision 0x{args.revision:x} does not fit in {BITS} bits")

    try:
        rows, problems = check(args)
    except CheckError as error:
        print(f"FAIL revision: {error}")
        return 1

    print(f"revision ties in {args.netlist}, expected 0x{args.revision:02x}")
    print_table(rows)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL revision 0x{args.revision:02x}: {len(problems)} problem{'s' if len(problems) > 1 else ''}")
        return 1
    print(f"PASS revision 0x{args.revision:02x}: {BITS} tie cells, each net loaded and read into its rdata_q bit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
