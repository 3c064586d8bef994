#!/usr/bin/env python3
"""Register stages of the transpose read in a flat gate netlist."""

import argparse
import collections
import re
import sys
from pathlib import Path

START = re.compile(r"^u_mem_tb\d+[./]addr0_q(\[\d+\])?")
MACRO = re.compile(r"^u_mem_tb\d+[./]u_macro$")
TARGET = re.compile(r"^u_fft[./]")
SEARCH_DEPTH = 12


class CheckError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.supplies = []
        self.clocks = set()
        self.asynchronous = set()
        self.scan = set()
        self.sequential = False

    def port(self, pin):
        match = re.search(r"(\d+)$", pin)
        return match.group(1) if match and len(self.clocks) > 1 else ""


def read_liberty(path, cells):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)

    stack = []
    cell = None
    pin = None
    test_pin = None
    position = 0
    found = 0
    for match in re.finditer(r"[{};]", text):
        chunk = text[position:match.start()].strip()
        position = match.end()
        if match.group() == "{":
            header = re.match(r"(\w+)\s*\((.*)\)\s*$", chunk, re.S)
            if not header:
                raise CheckError(f"{path}: cannot read group '{chunk[:60]}'")
            kind, argument = header.group(1), header.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                found += 1
            elif cell and kind in ("pin", "bus") and len(stack) == 3:
                pin = {"name": argument, "direction": None, "clock": False}
            elif cell and kind == "pg_pin" and len(stack) == 3:
                cell.supplies.append(argument)
            elif cell and kind == "pin" and stack[-2][0] == "test_cell":
                test_pin = argument
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable", "memory"):
                cell.sequential = True
        elif match.group() == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            elif kind in ("pin", "bus") and pin is not None and len(stack) == 2:
                if pin["direction"] in ("input", "inout"):
                    cell.inputs.append(pin["name"])
                    if pin["clock"]:
                        cell.clocks.add(pin["name"])
                if pin["direction"] in ("output", "inout"):
                    cell.outputs.append(pin["name"])
                pin = None
        elif chunk and cell:
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*$", chunk, re.S)
            if not attribute:
                continue
            name, value = attribute.group(1), attribute.group(2).strip('"')
            if stack[-1][0] == "pin" and len(stack) > 2 and stack[-2][0] == "test_cell":
                if name == "signal_type" and value.startswith("test_scan_") and value != "test_scan_out":
                    cell.scan.add(test_pin)
            elif pin is not None and len(stack) == 3:
                if name == "direction":
                    pin["direction"] = value
                elif name == "clock":
                    pin["clock"] = value == "true"
            elif name in ("clear", "preset") and stack and stack[-1][0] in ("ff", "latch"):
                cell.asynchronous |= set(re.findall(r"\w+", value))
            elif name == "clock_gating_integrated_cell":
                cell.sequential = True
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if not found:
        raise CheckError(f"{path}: no cell found")
    for cell_entry in cells.values():
        if cell_entry.clocks:
            cell_entry.sequential = True


# netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path):
        try:
            tokens = tokens_of(Path(path).read_text())
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        self.path = path
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parse(tokens)

    def fail(self, message):
        raise CheckError(f"{self.path}: {message}")

    def parse(self, tokens):
        statements = []
        current = []
        for token in tokens:
            if token in ("endmodule",):
                if current:
                    self.fail(f"statement without ';' before endmodule: {' '.join(current[:8])}")
                statements.append(["endmodule"])
                continue
            current.append(token)
            if token == ";":
                statements.append(current)
                current = []
        if current:
            self.fail(f"text after the last statement: {' '.join(current[:8])}")

        modules = 0
        for statement in statements:
            head = statement[0]
            if head == "module":
                modules += 1
                if modules > 1:
                    self.fail("more than one module: the netlist must be flat")
            elif head == "endmodule":
                continue
            elif head in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(statement)
            elif head == "assign":
                self.assign(statement)
            elif re.match(r"[A-Za-z_\\]", head):
                self.instance(statement)
            else:
                self.fail(f"cannot parse '{' '.join(statement[:8])}'")
        if modules != 1:
            self.fail("no module")

    def declaration(self, statement):
        body = statement[1:-1]
        if body and body[0] in ("wire", "reg", "signed"):
            body = body[1:]
        width = None
        if body and body[0] == "[":
            if len(body) < 5 or body[2] != ":" or body[4] != "]":
                self.fail(f"cannot parse range in '{' '.join(statement[:10])}'")
            width = (int(body[1]), int(body[3]))
            body = body[5:]
        for name in body:
            if name == ",":
                continue
            if not re.match(r"[A-Za-z_\\]", name):
                self.fail(f"cannot parse declaration '{' '.join(statement[:10])}'")
            if width:
                self.ranges[self.name(name)] = width

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, tokens):
        """Bits of one expression, most significant first; constants are None."""
        result = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d*'", token) or re.fullmatch(r"\d+", token):
                width = re.match(r"(\d*)'", token)
                count = int(width.group(1)) if width and width.group(1) else 1
                result += [None] * count
                index += 1
                continue
            if not re.match(r"[A-Za-z_\\]", token):
                self.fail(f"cannot parse expression at '{' '.join(tokens[index:index + 6])}'")
            name = self.name(token)
            if index + 1 < len(tokens) and tokens[index + 1] == "[":
                if tokens[index + 3] == "]":
                    result.append(f"{name}[{tokens[index + 2]}]")
                    index += 4
                elif tokens[index + 3] == ":" and tokens[index + 5] == "]":
                    high, low = int(tokens[index + 2]), int(tokens[index + 4])
                    step = -1 if high >= low else 1
                    result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                    index += 6
                else:
                    self.fail(f"cannot parse select at '{' '.join(tokens[index:index + 6])}'")
                continue
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                result += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                result.append(name)
            index += 1
        return result

    def assign(self, statement):
        if "=" not in statement:
            self.fail(f"cannot parse '{' '.join(statement[:8])}'")
        equal = statement.index("=")
        left = self.bits(statement[1:equal])
        right = self.bits(statement[equal + 1:-1])
        if len(left) != len(right):
            self.fail(f"assign of different widths: '{' '.join(statement[:8])}'")
        self.assigns += [(source, target) for target, source in zip(left, right) if source and target]

    def instance(self, statement):
        cell = statement[0]
        index = 1
        if statement[index] == "#":
            depth = 0
            while True:
                index += 1
                if statement[index] == "(":
                    depth += 1
                elif statement[index] == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
        name = self.name(statement[index])
        if statement[index + 1] != "(" or statement[-2] != ")":
            self.fail(f"cannot parse instance '{' '.join(statement[:8])}'")
        body = statement[index + 2:-2]
        pins = {}
        position = 0
        while position < len(body):
            if body[position] == ",":
                position += 1
                continue
            if body[position] != "." or body[position + 2] != "(":
                self.fail(f"instance {name}: only named connections are read")
            pin = body[position + 1]
            depth = 0
            end = position + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = self.bits(body[position + 3:end])
            position = end + 1
        self.instances.append((cell, name, pins))


# register graph

def connections(netlist):
    loads = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(netlist.instances):
        for pin, bits in pins.items():
            for bit in bits:
                if bit:
                    loads[bit].append((index, pin))
    aliases = collections.defaultdict(list)
    for source, target in netlist.assigns:
        aliases[source].append(target)
    return loads, aliases


def walk(netlist, cells, loads, aliases, start_index, limit):
    """Fewest register stages from one start register to a register in u_fft."""

    def outputs(index, group):
        cell_name, _, pins = netlist.instances[index]
        cell = cells[cell_name]
        nets = []
        for pin in cell.outputs:
            if group is None or cell.port(pin) == group:
                nets += [bit for bit in pins.get(pin, []) if bit]
        return nets

    best = {}
    previous = {}
    queue = collections.deque()
    for net in outputs(start_index, None):
        queue.append((0, net, False))
        best[(net, False)] = 0
        previous[(net, False)] = None

    while queue:
        stages, net, crossed = queue.popleft()
        if best.get((net, crossed), limit + 1) < stages:
            continue
        following = list(aliases.get(net, []))
        for index, pin in loads.get(net, []):
            cell_name, instance_name, _ = netlist.instances[index]
            cell = cells[cell_name]
            # scan shift paths are not read paths
            if pin in cell.clocks or pin in cell.asynchronous or pin in cell.scan:
                continue
            if not cell.sequential:
                following += outputs(index, None)
                continue
            reached = stages + 1
            passed = crossed or bool(MACRO.match(instance_name))
            if passed and TARGET.match(instance_name):
                path = [instance_name]
                state = (net, crossed)
                while previous.get(state):
                    name, state = previous[state]
                    path.append(name)
                path.append(netlist.instances[start_index][1])
                return reached, list(reversed(path))
            if reached > limit:
                continue
            for output in outputs(index, cell.port(pin)):
                if best.get((output, passed), limit + 1) > reached:
                    best[(output, passed)] = reached
                    previous[(output, passed)] = (instance_name, (net, crossed))
                    queue.append((reached, output, passed))
        for target in following:
            if best.get((target, crossed), limit + 1) > stages:
                best[(target, crossed)] = stages
                previous[(target, crossed)] = previous.get((net, crossed))
                queue.appendleft((stages, target, crossed))
    return None, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="synthesized netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty of the cells and the macro")
    parser.add_argument("--limit", type=int, default=4, help="most register stages allowed")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.lib:
            read_liberty(path, cells)
        netlist = Netlist(args.netlist)
    except CheckError as error:
        print(f"FAIL transpose read: {error}")
        return 1

    unknown = sorted({cell for cell, _, _ in netlist.instances if cell not in cells})
    if unknown:
        print(f"FAIL transpose read: cells without Liberty: {', '.join(unknown[:10])}")
        return 1

    for cell_name, name, pins in netlist.instances:
        cell = cells[cell_name]
        stray = set(pins) - set(cell.inputs) - set(cell.outputs) - set(cell.supplies)
        if stray:
            print(f"FAIL transpose read: {name} connects pins {', '.join(sorted(stray))} that {cell_name} lacks")
            return 1

    starts = [index for index, (cell, name, _) in enumerate(netlist.instances)
              if START.match(name) and cells[cell].sequential]
    if not starts:
        print(f"FAIL transpose read: no register named u_mem_tb*/addr0_q in {args.netlist}")
        return 1

    loads, aliases = connections(netlist)
    worst = 0
    worst_path = []
    problems = []
    by_macro = collections.defaultdict(list)
    for index in starts:
        name = netlist.instances[index][1]
        stages, path = walk(netlist, cells, loads, aliases, index, SEARCH_DEPTH)
        if stages is None:
            problems.append(f"{name}: no register in u_fft within {SEARCH_DEPTH} stages")
            continue
        by_macro[re.match(r"u_mem_tb\d+", name).group()].append(stages)
        if stages > worst:
            worst, worst_path = stages, path

    for macro in sorted(by_macro):
        counts = by_macro[macro]
        print(f"  {macro}: {len(counts)} address bits, {min(counts)} to {max(counts)} register stages")
    if worst_path:
        print("  longest: " + " -> ".join(worst_path))
    for line in problems[:10]:
        print(f"  error: {line}")
    if len(by_macro) != 4:
        problems.append(f"{len(by_macro)} transpose macros reach u_fft, expected 4")
        print(f"  error: {problems[-1]}")

    if problems or worst > args.limit:
        print(f"FAIL transpose read: {worst} register stages from column address to FFT input "
              f"(limit {args.limit}), {len(problems)} errors")
        return 1
    print(f"PASS transpose read: {worst} register stages from column address to FFT input (limit {args.limit})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
