#!/usr/bin/env python3
"""Scan shift simulation of every chain of a flat albatross gate netlist."""

import argparse
import hashlib
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
HARNESS = REPOSITORY / "tests" / "scan" / "scan_shift_tb.sv"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE = "u_scan_out_gate_{index}/u_and"
CLOCKS = ("core_clk", "axil_clk")
RESETS = ("core_rst_n", "axil_rst_n")
SHIFT_PERIOD_NS = 40

BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
SPARE_PREFIX = "spare_"

BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 600


class CheckError(Exception):
    pass


# cell pin directions from the kit's models

def read_directions(paths):
    directions = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error}")
        text = re.sub(r"//[^\n]*", "", text)
        for module in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            name = module.group(1)
            if name in directions:
                continue
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", module.group(2)):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(2))
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    if pin not in ("wire", "reg", "logic"):
                        pins[pin] = declaration.group(1)
            directions[name] = pins
    return directions


# netlist

TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]|\S")


def unused_spare(instance):
    """A spare flop whose inputs are all still on its group's ties."""
    if not instance.name.startswith(SPARE_PREFIX):
        return False
    group = SPARE_PREFIX + instance.name[len(SPARE_PREFIX):].split("_")[0]
    ties = {"D": "_lo", "SCD": "_lo", "SCE": "_lo", "RESET_B": "_hi"}
    return all(instance.pins.get(pin) == [group + tie] for pin, tie in ties.items())


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.alias = {}
        self.read(path)

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise CheckError(f"cannot read netlist {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        modules = 0
        while self.position < len(self.tokens):
            if self.take() == "module":
                modules += 1
                if modules > 1:
                    raise CheckError(f"{path}: more than one module, a flat netlist is expected")
                self.module()
        if modules == 0:
            raise CheckError(f"{path}: no module")

    def take(self):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ""

    def expect(self, token):
        found = self.take()
        if found != token:
            raise CheckError(f"{self.path}: '{token}' expected, '{found}' found near token {self.position}")

    def statement_end(self):
        while self.take() != ";":
            pass

    def module(self):
        self.top = self.take()
        self.statement_end()
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(keyword)
            elif keyword == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of unequal widths near token {self.position}")
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                self.instance(keyword)

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds:
                self.ranges[name] = bounds
            if kind == "input":
                self.inputs.append(name)
            elif kind == "output":
                self.outputs.append(name)
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise CheckError(f"{self.path}: cannot read the declaration of {name}")

    @staticmethod
    def plain(token):
        return token[1:] if token.startswith("\\") else token

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # A net expression as a list of bit names, most significant first. Net
    # names keep the backslash of an escaped name, so that an escaped "a[0]"
    # stays apart from bit 0 of a bus "a".
    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise CheckError(f"{self.path}: cannot read a concatenation near token {self.position}")
        if "'" in token:
            width, value = re.match(r"(\d*)'[sS]?([bBoOdDhH].+)", token).groups()
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ?]", digits):
                return ["1'bx"] * int(width or 1)
            number = int(digits, base)
            width = int(width) if width else max(number.bit_length(), 1)
            return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        name = token
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def instance(self, cell):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on instance of {cell} are not expected")
        instance = Instance(cell, self.plain(self.take()))
        self.expect("(")
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = self.take()
                self.expect("(")
                instance.pins[pin] = [] if self.peek() == ")" else self.expression()
                self.expect(")")
                separator = self.take()
                if separator == ")":
                    break
                if separator != ",":
                    raise CheckError(f"{self.path}: cannot read the pins of {instance.name}")
        else:
            self.take()
        self.expect(";")
        if instance.name in self.instances:
            raise CheckError(f"{self.path}: instance {instance.name} appears twice")
        self.instances[instance.name] = instance

    # assigns make aliases of nets
    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.alias[a] = b

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


class Connectivity:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for port in netlist.inputs:
            for bit in netlist.bits(port):
                self.drive(netlist.net(bit), ("port", bit))
        for instance in netlist.instances.values():
            pins = directions.get(instance.cell)
            if pins is None:
                if instance.pins:
                    unknown.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    raise CheckError(f"{instance.name}: {instance.cell} has no pin {pin} in the cell models")
                for bit in bits:
                    net = netlist.net(bit)
                    if direction == "output":
                        self.drive(net, (instance.name, pin))
                    else:
                        self.loads[net].append((instance.name, pin))
        if unknown:
            raise CheckError(f"no model for {', '.join(sorted(unknown))}")

    def drive(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance].pins.get(pin) or []
        return self.netlist.net(bits[0]) if len(bits) == 1 else None


# chain tracing

class Flop:
    def __init__(self, name, edge, parity, clock=None):
        self.name = name
        self.edge = edge
        self.parity = parity
        self.clock = clock


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.buffers = 0
        self.output_parity = 0
        self.clocks = set()
        self.lockups = []
        self.problem = None


def describe(connectivity, net):
    driver = connectivity.driver.get(net)
    if driver is None:
        return f"net {net} has no driver"
    if driver[0] == "port":
        return f"net {net} comes from port {driver[1]}"
    instance = connectivity.netlist.instances[driver[0]]
    return f"net {net} comes from {instance.name}/{driver[1]} ({instance.cell})"


# Walks back through buffers and inverters to the driver, counting inversions.
def through_buffers(connectivity, net, kinds=(BUFFER,)):
    parity = 0
    buffers = 0
    seen = set()
    while True:
        if net in seen:
            raise CheckError(f"loop of buffers at {net}")
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, driver, parity, buffers
        instance = connectivity.netlist.instances[driver[0]]
        if INVERTER.search(instance.cell):
            parity ^= 1
        elif not any(kind.search(instance.cell) for kind in kinds):
            return net, driver, parity, buffers
        input_pin = "CLK" if CLOCK_GATE.search(instance.cell) else "A"
        net = connectivity.pin_net(instance.name, input_pin)
        buffers += 1
        if net is None:
            raise CheckError(f"{instance.name} has no single-bit {input_pin}")


def clock_of(connectivity, instance, pin=None):
    pin = pin or ("CLK_N" if "CLK_N" in instance.pins else "CLK")
    net = connectivity.pin_net(instance.name, pin)
    if net is None:
        raise CheckError(f"{instance.name} has no clock pin")
    net, driver, parity, _ = through_buffers(connectivity, net, (BUFFER, CLOCK_GATE))
    if driver is None or driver[0] != "port":
        raise CheckError(f"no clock port behind {instance.name}: {describe(connectivity, net)}")
    falling = parity ^ (pin == "CLK_N")
    return driver[1], "fall" if falling else "rise"


def trace_chain(connectivity, index):
    chain = Chain(index)
    netlist = connectivity.netlist
    gate = GATE.format(index=index)
    port = f"scan_in[{index}]"
    try:
        if gate not in netlist.instances:
            raise CheckError(f"no output gate {gate}")
        output = connectivity.pin_net(gate, "X")
        if output is None or not any(
                netlist.net(f"scan_out[{index}]") == net
                for net in forward_through_buffers(connectivity, output)):
            raise CheckError(f"{gate}/X does not reach scan_out[{index}]")

        net = connectivity.pin_net(gate, "B")
        if net is None:
            raise CheckError(f"{gate}/B is open")
        reversed_flops = []
        seen = set()
        lockup = None
        while True:
            net, driver, parity, buffers = through_buffers(connectivity, net)
            chain.buffers += buffers
            if reversed_flops and lockup is not None:
                reversed_flops[-1].parity ^= parity
            elif reversed_flops:
                reversed_flops[-1].parity = parity
            else:
                chain.output_parity = parity
            if driver is not None and driver[0] == "port":
                if lockup is not None:
                    raise CheckError(f"lockup latch {lockup[0]} follows {driver[1]}")
                if driver[1] != port:
                    raise CheckError(f"chain reaches {driver[1]} after {len(reversed_flops)} flops")
                break
            if driver is None:
                raise CheckError(f"after {len(reversed_flops)} flops from the tail, {describe(connectivity, net)}")
            instance = netlist.instances[driver[0]]
            if LOCKUP.search(instance.cell) and driver[1] == "Q":
                # A lockup latch passes its value in the low phase of the
                # clock of the register before it, so it adds no stage.
                if lockup is not None or not reversed_flops:
                    raise CheckError(f"lockup latch {instance.name} does not stand between two registers")
                clock, _ = clock_of(connectivity, instance, "GATE_N")
                lockup = (instance.name, clock, reversed_flops[-1])
                net = connectivity.pin_net(instance.name, "D")
                if net is None:
                    raise CheckError(f"{instance.name}/D is open")
                continue
            if "SCD" not in instance.pins or driver[1] not in ("Q", "Q_N"):
                raise CheckError(f"after {len(reversed_flops)} flops from the tail, {describe(connectivity, net)}")
            if instance.name in seen:
                raise CheckError(f"chain meets {instance.name} twice")
            seen.add(instance.name)
            clock, edge = clock_of(connectivity, instance)
            chain.clocks.add(clock)
            flop = Flop(instance.name, edge, 0, clock)
            following = reversed_flops[-1] if reversed_flops else None
            if lockup is not None:
                name, latch_clock, after = lockup
                if latch_clock != clock or after.clock == clock or edge != "rise":
                    raise CheckError(f"lockup latch {name} on {latch_clock} stands between {instance.name} "
                                     f"({clock}, {edge}) and {after.name} ({after.clock})")
                chain.lockups.append(name)
                lockup = None
            elif following is not None and following.clock != clock:
                raise CheckError(f"the chain passes from {instance.name} on {clock} to {following.name} "
                                 f"on {following.clock} without a lockup latch")
            if driver[1] == "Q_N":
                # the inversion sits between this flop and the next one
                if reversed_flops:
                    reversed_flops[-1].parity ^= 1
                else:
                    chain.output_parity ^= 1
            reversed_flops.append(flop)
            net = connectivity.pin_net(instance.name, "SCD")
            if net is None:
                raise CheckError(f"{instance.name}/SCD is open")
        chain.flops = reversed_flops[::-1]
        if not chain.flops:
            raise CheckError("no scan flops between scan_in and the output gate")
    except CheckError as error:
        chain.problem = str(error)
    return chain


def forward_through_buffers(connectivity, net):
    reached = [net]
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in connectivity.loads.get(current, []):
            instance = connectivity.netlist.instances[name]
            if BUFFER.search(instance.cell) and pin == "A":
                following = connectivity.pin_net(name, "X")
                if following is not None and following not in reached:
                    reached.append(following)
                    pending.append(following)
    return reached


# stimulus and expected response

class Schedule:
    def __init__(self):
        self.running = []
        self.mode = []
        self.phase = []

    def add(self, cycles, running, mode, phase):
        self.running += [running] * cycles
        self.mode += [mode] * cycles
        self.phase += [phase] * cycles

    def __len__(self):
        return len(self.running)


# Each flop value is the index of the stimulus cycle it came from, so one
# pass gives where every bit goes for any data. A flop holds that bit
# inverted by the parity of the path from scan_in to its SCD.
def replay(chain, schedule, keep):
    flops = chain.flops
    uniform = all(flop.edge == "rise" for flop in flops)
    state = [None] * len(flops)
    rising = [position for position, flop in enumerate(flops) if flop.edge == "rise"]
    falling = [position for position, flop in enumerate(flops) if flop.edge == "fall"]
    samples = []
    kept = None
    for cycle in range(len(schedule)):
        if schedule.running[cycle]:
            source = cycle - 1 if cycle > 0 else None
            if uniform:
                state = [source] + state[:-1]
            else:
                state = shift(state, rising, source)
        if schedule.running[cycle] and falling:
            state = shift(state, falling, cycle)
        samples.append(state[-1])
        if cycle == keep:
            kept = state
    return samples, kept


def shift(state, positions, source):
    updated = list(state)
    for position in positions:
        updated[position] = state[position - 1] if position else source
    return updated


def tail_parity(chain):
    parity = chain.output_parity
    for flop in chain.flops:
        parity ^= flop.parity
    return parity


def build_stimulus(chains, seed):
    longest = max(len(chain.flops) for chain in chains)
    schedule = Schedule()
    schedule.add(3 * longest + 8, True, 1, "shift")
    hold = len(schedule)
    schedule.add(2, False, 0, "held, scan_mode 0")
    schedule.add(1, False, 1, "held, scan_mode 1")
    schedule.add(longest + 8, True, 1, "unload")
    schedule.add(16, True, 0, "clocks running, scan_mode 0")

    generator = random.Random(seed)
    data = [[generator.getrandbits(1) for _ in range(len(schedule))] for _ in chains]
    expected = []
    for chain in chains:
        samples, state = replay(chain, schedule, hold - 1)
        # Each chain is filled before the hold so that every flop and the
        # output gate's B input carry a one. scan_out then shows the gate
        # alone, and the reset synchronizers keep their resets released
        # when scan_mode falls.
        cumulative = []
        parity = 0
        for flop in chain.flops:
            parity ^= flop.parity
            cumulative.append(parity)
        for position, source in enumerate(state):
            if source is not None:
                data[chain.index][source] = 1 ^ cumulative[position]
        if state[-1] is not None:
            data[chain.index][state[-1]] = 1 ^ tail_parity(chain)
        values = []
        for cycle, source in enumerate(samples):
            if not schedule.mode[cycle]:
                values.append(0)
            elif source is None:
                values.append(None)
            else:
                values.append(data[chain.index][source] ^ tail_parity(chain))
        expected.append(values)
    return schedule, data, expected, hold


def write_stimulus(path, schedule, data, chains):
    width = len(chains)
    digits = (width + 2 + 3) // 4
    lines = []
    for cycle in range(len(schedule)):
        word = (int(schedule.running[cycle]) << (width + 1)) | (schedule.mode[cycle] << width)
        for chain in chains:
            word |= data[chain.index][cycle] << chain.index
        lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def write_wrapper(path, netlist, chains):
    width = len(chains)
    connections = []
    for port in netlist.inputs:
        if port in CLOCKS:
            value = "clock"
        elif port in RESETS:
            value = "1'b1"
        elif port == "scan_en":
            value = "scan_enable"
        elif port in ("scan_mode", "scan_in"):
            value = port
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    for port in netlist.outputs:
        connections.append(f"    .{port}({'scan_out' if port == 'scan_out' else ''})")
    path.write_text(
        f"// Generated by scripts/check_scan_shift.py from {netlist.path.name}\n\n"
        "module scan_dut #(\n"
        f"  parameter int CHAINS = {width}\n"
        ") (\n"
        "  input clock,\n"
        "  input scan_enable,\n"
        "  input scan_mode,\n"
        f"  input [{width - 1}:0] scan_in,\n"
        f"  output [{width - 1}:0] scan_out\n"
        ");\n\n"
        f"  {netlist.top} netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")


# simulator

def build(work, netlist_path, wrapper, kit, jobs):
    cells = kit / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    sram = kit / "libs.ref" / "sky130_sram_macros" / "verilog" / f"{SRAM}.v"
    sources = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v", sram]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"missing kit model {source}")
    # The simulator's Verilator-compatible command comes from the make include
    # in tools/; a bare verilator serves when the check is run by hand.
    verilate = shlex.split(os.environ.get("VERILATE", "verilator"))
    if shutil.which(verilate[0]) is None:
        raise CheckError(f"{verilate[0]} is not on PATH")
    objects = work / "obj"
    command = [
        *verilate, "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb",
        "-Mdir", str(objects), "-o", "scan_shift",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=",
        # The run takes seconds and the optimized C++ build a quarter of an hour.
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--x-assign", "unique", "--x-initial", "unique",
        f"-GPERIOD_NS={SHIFT_PERIOD_NS}",
        "-v", str(sources[0]), "-v", str(sources[1]), "-v", str(sources[2]),
        str(netlist_path), str(wrapper), str(HARNESS),
    ]
    digest = hashlib.sha256()
    digest.update(" ".join(command).encode())
    for path in [netlist_path, wrapper, HARNESS] + sources:
        digest.update(Path(path).read_bytes())
    digest.update(subprocess.run([*verilate, "--version"], capture_output=True, text=True).stdout.encode())
    stamp = work / "build.sha256"
    binary = objects / "scan_shift"
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        return binary, 0.0, True
    stamp.unlink(missing_ok=True)
    shutil.rmtree(objects, ignore_errors=True)
    log = work / "build.log"
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulator build timed out after {BUILD_TIMEOUT} s, see {log}")
    elapsed = time.monotonic() - start
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in log.read_text().splitlines() if "%Error" in line][:10]
        raise CheckError(f"simulator build failed (exit {result.returncode}), see {log}\n" + "\n".join(errors))
    stamp.write_text(digest.hexdigest() + "\n")
    return binary, elapsed, False


def simulate(binary, work, stimulus, seed):
    response = work / "response.txt"
    response.unlink(missing_ok=True)
    log = work / "run.log"
    command = [str(binary), f"+stimulus={stimulus}", f"+response={response}",
               "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation timed out after {RUN_TIMEOUT} s, see {log}")
    elapsed = time.monotonic() - start
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-5:]
        raise CheckError(f"simulation exited with {result.returncode}, see {log}\n" + "\n".join(tail))
    return response, elapsed


def read_response(path, cycles, width):
    if not path.is_file():
        raise CheckError(f"the simulation wrote no {path}")
    lines = path.read_text().split("\n")
    values = []
    for number, line in enumerate(lines[:cycles]):
        match = re.fullmatch(r"(\d+) ([0-9a-fA-FxXzZ]+)", line)
        if not match or int(match.group(1)) != number:
            raise CheckError(f"{path}:{number + 1}: cannot read '{line}'")
        text = match.group(2)
        if re.search(r"[xXzZ]", text):
            values.append(None)
        else:
            values.append(int(text, 16))
    if len(values) != cycles or len(lines) <= cycles or lines[cycles] != f"end {cycles}":
        raise CheckError(f"{path}: {len(values)} of {cycles} cycles, or no end line after them")
    return values


# The delay at which scan_out best follows scan_in in the shift phase, to
# say what a failing chain does instead.
def best_delay(inputs, outputs, parity, longest):
    best = None
    for delay in range(1, longest + 65):
        pairs = [(outputs[cycle], inputs[cycle - delay] ^ parity) for cycle in range(delay, len(outputs))
                 if outputs[cycle] is not None]
        wrong = sum(got != want for got, want in pairs)
        if pairs and (best is None or wrong < best[1]):
            best = (delay, wrong, len(pairs))
    return best


def compare(chain, schedule, data, expected, outputs, hold, longest):
    actual = [None if value is None else (value >> chain.index) & 1 for value in outputs]
    length = len(chain.flops)
    compared = [cycle for cycle, want in enumerate(expected) if want is not None]
    wrong = [cycle for cycle in compared if actual[cycle] != expected[cycle]]
    shifted = sum(1 for cycle in compared if schedule.phase[cycle] == "shift")
    gated = sum(1 for cycle in compared if not schedule.mode[cycle])
    lines = []
    if shifted < 2 * length:
        lines.append(f"FAIL, only {shifted} shifted bits compared, fewer than two chain lengths")
    if wrong:
        shown = ", ".join(f"{cycle} ({schedule.phase[cycle]}, {actual[cycle]} for {expected[cycle]})"
                          for cycle in wrong[:4])
        lines.append(f"FAIL, length {length}, {len(wrong)} of {len(compared)} cycles differ, first at cycles {shown}")
        delay, missed, count = best_delay(data[:hold], actual[:hold], tail_parity(chain), longest)
        if missed <= count // 20:
            lines.append(f"scan_out follows scan_in {delay} cycles later ({missed} of {count} bits differ)")
        else:
            lines.append(f"scan_out follows scan_in at no delay up to {longest + 64} cycles")
    if not lines:
        lines.append(f"PASS, length {length}, {len(compared)} cycles compared "
                     f"({shifted} shifted bits, {gated} with scan_mode 0)")
    return not wrong and shifted >= 2 * length, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path, help="flat gate netlist with scan chains")
    parser.add_argument("--work", type=Path, help="build folder (default build/checks/scan/NETLIST)")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--jobs", type=int, default=4, help="simulator build threads (at most 4)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-spread", type=float, default=0.02,
                        help="longest chain above the mean, as a share of the mean")
    options = parser.parse_args()
    started = time.monotonic()

    try:
        if not options.netlist.is_file():
            raise CheckError(f"no netlist {options.netlist}")
        work = options.work or REPOSITORY / "build" / "checks" / "scan" / options.netlist.stem
        work.mkdir(parents=True, exist_ok=True)
        kit = options.pdk_root / "sky130A"
        cells = kit / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
        sram = kit / "libs.ref" / "sky130_sram_macros" / "verilog" / f"{SRAM}.v"
        directions = read_directions([cells / "sky130_fd_sc_hd.v", sram])

        netlist = Netlist(options.netlist.resolve())
        for port in ("scan_in", "scan_out"):
            if port not in netlist.ranges:
                raise CheckError(f"{netlist.path.name} has no bus {port}")
        width = len(netlist.bits("scan_in"))
        if len(netlist.bits("scan_out")) != width:
            raise CheckError("scan_in and scan_out differ in width")
        for port in CLOCKS + RESETS + ("scan_en", "scan_mode"):
            if port not in netlist.inputs:
                raise CheckError(f"{netlist.path.name} has no input {port}")
        connectivity = Connectivity(netlist, directions)
        print(f"netlist {options.netlist}: {len(netlist.instances)} instances, {width} chains")
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # trace
    chains = [trace_chain(connectivity, index) for index in range(width)]
    failed = False
    for chain in chains:
        if chain.problem:
            print(f"chain {chain.index}: FAIL, cannot trace: {chain.problem}")
            failed = True
    on_chain = {flop.name for chain in chains for flop in chain.flops}
    # Unused spare flops stay off the chains until a metal change joins one.
    scan_flops = [name for name, instance in netlist.instances.items() if "SCD" in instance.pins]
    spares = [name for name in scan_flops if unused_spare(netlist.instances[name]) and name not in on_chain]
    off_chain = sorted(set(scan_flops) - on_chain - set(spares))
    plain_flops = [name for name, instance in netlist.instances.items()
                   if re.search(r"__e?df\w*_\d+$", instance.cell)]
    if plain_flops:
        print(f"note: {len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if spares:
        print(f"note: {len(spares)} spare scan flops on no chain, such as {sorted(spares)[0]}")
    if failed:
        print("FAIL: scan shift not simulated, the chains above cannot be traced")
        return 1
    # Flops off every chain fail the check, but the traced chains still shift.
    if off_chain:
        print(f"FAIL: {len(off_chain)} of {len(scan_flops)} scan flops are on no chain, such as {off_chain[0]}")
        failed = True
    for chain in chains:
        edges = sorted({flop.edge for flop in chain.flops})
        inverting = sum(flop.parity for flop in chain.flops) + chain.output_parity
        lockups = f", lockup latch {' '.join(chain.lockups)}" if chain.lockups else ""
        print(f"chain {chain.index}: {len(chain.flops)} flops, {chain.flops[0].name} to {chain.flops[-1].name}, "
              f"clock {'+'.join(sorted(chain.clocks))} ({'/'.join(edges)}){lockups}, "
              f"{chain.buffers} buffers and inverters, {inverting} inversions")

    # balance
    lengths = [len(chain.flops) for chain in chains]
    mean = sum(lengths) / len(lengths)
    spread = (max(lengths) - mean) / mean
    verdict = "FAIL" if spread > options.max_spread else "PASS"
    print(f"{verdict}: chain lengths {' '.join(map(str, lengths))}, mean {mean:.1f}, longest "
          f"{100 * spread:.2f}% above it (at most {100 * options.max_spread:.1f}%)")
    failed |= spread > options.max_spread

    # simulate
    schedule, data, expected, hold = build_stimulus(chains, options.seed)
    stimulus = work / "stimulus.hex"
    wrapper = work / "scan_dut.sv"
    write_stimulus(stimulus, schedule, data, chains)
    write_wrapper(wrapper, netlist, chains)
    try:
        binary, build_time, cached = build(work, netlist.path, wrapper, kit, min(options.jobs, 4))
        print(f"simulator build: {'unchanged, reused' if cached else f'{build_time:.0f} s'}")
        response, run_time = simulate(binary, work, stimulus, options.seed)
        print(f"simulation: {len(schedule)} cycles at {SHIFT_PERIOD_NS} ns in {run_time:.1f} s")
        outputs = read_response(response, len(schedule), width)
    except CheckError as error:
        print(f"FAIL: {error}")
        return 1

    # compare
    longest = max(len(chain.flops) for chain in chains)
    for chain in chains:
        passed, lines = compare(chain, schedule, data[chain.index], expected[chain.index], outputs, hold, longest)
        failed |= not passed
        for line in lines:
            print(f"chain {chain.index}: {line}")

    print(f"{'FAIL' if failed else 'PASS'}: scan shift of {width} chains in {time.monotonic() - started:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
