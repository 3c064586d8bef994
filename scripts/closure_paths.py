#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, as a reStructuredText table."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHECKS = {"setup": ("setup.rpt", "max"), "hold": ("hold.rpt", "min")}
REPEATER = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|inv)_\d+$")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# A run of this many repeaters or more that carries half the data path or
# more is taken for a long net; a harmful skew of half the data path or more
# is taken for the limit.
CHAIN_LENGTH = 4
SHARE = 0.5

CAPTURE_CHECKS = {
    "library setup time": "setup",
    "library hold time": "hold",
    "library recovery time": "recovery",
    "library removal time": "removal",
    "clock gating setup time": "clock gating setup",
    "clock gating hold time": "clock gating hold",
    "output external delay": "output",
}
CREDIT = "clock reconvergence pessimism"
CAPTURE_TERMS = {"clock uncertainty", CREDIT, "time borrowed from endpoint", "time given to endpoint"}
DATA_TERMS = {"time borrowed from startpoint", "time given to startpoint"}
LATENCY_TERMS = {"clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"}


class ReportError(Exception):
    pass


class Row:
    def __init__(self, number, numbers, edge, text, texts):
        self.number = number
        self.numbers = numbers
        self.edge = edge
        self.text = text
        self.decimals = max((len(word.partition(".")[2]) for word in texts), default=0)
        self.delay = numbers[-2] if len(numbers) >= 2 else None
        self.time = numbers[-1] if numbers else None
        self.pin = self.cell = None
        match = re.fullmatch(r"(\S+) \((\S+)\)", text)
        if match:
            self.pin, self.cell = match.groups()


def split_row(number, line):
    words = line.split()
    numbers = []
    while words and NUMBER.match(words[0]):
        numbers.append(words.pop(0))
    edge = words.pop(0) if words and words[0] in ("^", "v") else None
    return Row(number, [float(word) for word in numbers], edge, " ".join(words), numbers)


class TimingPath:
    def __init__(self, source, start_line):
        self.source = source
        self.start_line = start_line
        self.startpoint = self.start_note = self.endpoint = self.end_note = None
        self.group = self.path_type = None
        self.launch = []
        self.data = []
        self.capture = []
        self.arrival = self.required = self.slack = None
        self.credit = None

    def fail(self, message):
        raise ReportError(f"{self.source}: path at line {self.start_line}: {message}")


def read_report(path):
    lines = path.read_text().rstrip("\n").split("\n")
    paths = []
    at = 0

    def line_at(index):
        return lines[index] if index < len(lines) else None

    def fail(index, message):
        raise ReportError(f"{path}:{index + 1}: {message}: {line_at(index)!r}")

    while at < len(lines):
        if not lines[at].strip():
            at += 1
            continue
        if not lines[at].startswith("Startpoint: "):
            fail(at, "expected a path's Startpoint line")
        item = TimingPath(path, at + 1)
        item.startpoint, item.start_note = header_name(lines[at], "Startpoint: ")
        at += 1
        if item.start_note is None:
            item.start_note = continuation(line_at(at)) or fail(at, "no description of the startpoint")
            at += 1
        if not (line_at(at) or "").startswith("Endpoint: "):
            fail(at, "expected the Endpoint line")
        item.endpoint, item.end_note = header_name(lines[at], "Endpoint: ")
        at += 1
        if item.end_note is None:
            item.end_note = continuation(line_at(at)) or fail(at, "no description of the endpoint")
            at += 1
        for key, attribute in (("Path Group: ", "group"), ("Path Type: ", "path_type")):
            if not (line_at(at) or "").startswith(key):
                fail(at, f"expected '{key.strip()}'")
            setattr(item, attribute, lines[at][len(key):].strip())
            at += 1
        while line_at(at) == "":
            at += 1
        header = (line_at(at) or "").split()
        if not header or header[-1] != "Description" or header[-3:-1] != ["Delay", "Time"]:
            fail(at, "expected the column header")
        numeric = header[:-1]
        if "Fanout" not in numeric and "Cap" not in numeric:
            fail(at, "the report has neither the Fanout nor the Cap field, so output pins can't be told from input pins")
        driver_count = len(numeric)
        load_count = len([column for column in numeric if column not in ("Fanout", "Cap")])
        at += 1
        if not re.fullmatch(r"-+", line_at(at) or ""):
            fail(at, "expected a line of dashes under the header")
        at += 1

        # launch clock and data path, up to the data arrival time
        rows = []
        while True:
            line = line_at(at)
            if line is None:
                item.fail("the report ends inside the data path, with no data arrival time")
            row = split_row(at + 1, line)
            at += 1
            if row.text == "data arrival time" and len(row.numbers) == 1:
                item.arrival = row
                break
            classify_row(row, driver_count, load_count) or fail(at - 1, "unknown line in the data path")
            rows.append(row)
        split_launch(item, rows)
        if line_at(at) != "":
            fail(at, "expected a blank line after the data arrival time")
        at += 1

        # capture clock and check, up to the data required time
        while True:
            line = line_at(at)
            if line is None:
                item.fail("the report ends inside the capture path, with no data required time")
            row = split_row(at + 1, line)
            at += 1
            if row.text == "data required time" and len(row.numbers) == 1:
                item.required = row
                break
            if not classify_row(row, driver_count, load_count):
                if CREDIT in line:
                    fail(at - 1, "cannot read the clock reconvergence pessimism line")
                fail(at - 1, "unknown line in the capture path")
            item.capture.append(row)
        read_credit(item)

        # summary: required, arrival, slack
        expected = [("dashes", None), ("data required time", 1), ("data arrival time", 1), ("dashes", None)]
        summary = []
        for kind, count in expected:
            line = line_at(at)
            if line is None:
                item.fail("the report ends before the slack line")
            if kind == "dashes":
                if not re.fullmatch(r"-+", line):
                    fail(at, "expected dashes in the path's summary")
            else:
                row = split_row(at + 1, line)
                if row.text != kind or len(row.numbers) != count:
                    fail(at, f"expected '{kind}' in the path's summary")
                summary.append(row)
            at += 1
        line = line_at(at)
        row = split_row(at + 1, line) if line is not None else None
        if row is None or len(row.numbers) != 1 or row.text not in ("slack (MET)", "slack (VIOLATED)"):
            item.fail("no slack line after the path's summary")
        item.slack = row
        at += 1

        # A latch's setup ends with how much time it may borrow.
        while line_at(at) == "":
            at += 1
        if line_at(at) == "Time Borrowing Information":
            at += 1
            while line_at(at):
                if not re.fullmatch(r"-+|\S.*\s-?\d+\.\d+", lines[at]):
                    fail(at, "unknown line in the time borrowing information")
                at += 1
        check_sums(item, summary)
        paths.append(item)
    return paths


def read_credit(item):
    # Sign-off removes clock reconvergence pessimism on every clocked check,
    # so a check without the line is a report that can't tell the skew.
    credits = [row for row in item.capture if row.text == CREDIT]
    if len(credits) > 1:
        item.fail(f"{len(credits)} clock reconvergence pessimism lines in the capture path")
    if not credits:
        if item.capture and item.capture[0].kind == "edge":
            item.fail("no clock reconvergence pessimism line in the capture path of a clocked check")
        return
    row = credits[0]
    credit = row.delay if item.path_type == "max" else -row.delay
    if credit < 0:
        item.fail(f"line {row.number}: clock reconvergence pessimism {row.delay:.4f} on a {item.path_type} path "
                  "would add pessimism")
    item.credit = credit


def header_name(line, key):
    rest = line[len(key):].strip()
    match = re.fullmatch(r"(\S+)(?: \((.+)\))?", rest)
    if not match:
        raise ReportError(f"cannot read {key.strip()} {rest!r}")
    return match.group(1), match.group(2)


def continuation(line):
    match = re.fullmatch(r"\s+\((.+)\)", line or "")
    return match.group(1) if match else None


def classify_row(row, driver_count, load_count):
    # A line of text may carry a slew before its delay, and an ideal clock
    # pin its time alone.
    count = len(row.numbers)
    if row.cell is not None and count == driver_count:
        row.kind = "driver"
    elif row.cell is not None and count == load_count:
        row.kind = "load"
    elif row.cell is not None and count == 1:
        row.kind = "load"
        row.delay = 0.0
    elif count not in (2, 3) or row.cell is not None:
        return False
    elif re.fullmatch(r"clock \S+ \((rise|fall) edge\)", row.text):
        row.kind = "edge"
    elif row.text in ("max_delay", "min_delay"):
        row.kind = "bound"
    elif row.text == "input external delay":
        row.kind = "external"
    elif row.text in LATENCY_TERMS:
        row.kind = "latency"
    elif row.text in CAPTURE_CHECKS or row.text in CAPTURE_TERMS or row.text in DATA_TERMS:
        row.kind = "term"
    else:
        return False
    return True


def instance(pin):
    return pin.rpartition("/")[0]


def split_launch(item, rows):
    # The data path starts at the input delay of a port, or at the first
    # output of the startpoint's own instance.
    for index, row in enumerate(rows):
        if row.kind == "external" or (row.kind == "driver" and instance(row.pin) == item.startpoint):
            break
    else:
        item.fail(f"no data launch from the startpoint {item.startpoint}")
    item.launch, item.data = rows[:index], rows[index:]
    for row in item.launch:
        if row.kind in ("external", "term", "bound") or row.text in CAPTURE_CHECKS:
            item.fail(f"line {row.number}: '{row.text}' in the launch clock path")
    for row in item.data[1:]:
        if row.kind not in ("driver", "load") and row.text not in DATA_TERMS:
            item.fail(f"line {row.number}: '{row.text}' in the data path")
    if item.data[-1].kind != "load":
        item.fail("the data path does not end at an input pin")


def check_sums(item, summary):
    # Every time is the one before plus the line's delay, within the rounding
    # of the printed digits, and the summary and slack agree with them.
    digits = max(row.decimals for row in item.launch + item.data + [item.arrival, item.slack])
    tolerance = 1.6 * 10 ** -digits
    for section in (item.launch + item.data, item.capture):
        previous = 0.0
        for row in section:
            if abs(previous + row.delay - row.time) > tolerance:
                item.fail(f"line {row.number}: {previous:.4f} + {row.delay:.4f} is not {row.time:.4f}")
            previous = row.time
        last = section[-1].time if section else 0.0
        total = item.arrival.time if section is not item.capture else item.required.time
        if abs(last - total) > tolerance:
            item.fail(f"the last time {last:.4f} is not the total {total:.4f}")
    required, arrival = summary
    if abs(required.time - item.required.time) > tolerance or abs(arrival.time + item.arrival.time) > tolerance:
        item.fail("the summary repeats another required or arrival time")
    slack = item.required.time - item.arrival.time
    if item.path_type == "min":
        slack = -slack
    if abs(slack - item.slack.time) > 2 * tolerance:
        item.fail(f"slack {item.slack.time:.4f} is not {slack:.4f} from the required and arrival times")
    if (item.slack.time < 0) != (item.slack.text == "slack (VIOLATED)"):
        item.fail(f"slack {item.slack.time:.4f} marked {item.slack.text}")


def clock_latency(rows):
    # from the clock edge (or the bound) to the last line of the clock network
    if not rows or rows[0].kind not in ("edge", "bound"):
        return None
    clock_rows = [row for row in rows[1:] if row.kind in ("driver", "load", "latency")]
    if not clock_rows:
        return None
    return clock_rows[-1].time - rows[0].time


def describe(item, macro_cell):
    data = item.data
    external = data[0].delay if data[0].kind == "external" else None
    drivers = [row for row in data if row.kind == "driver"]
    loads = [row for row in data if row.kind == "load"]
    cells = [row for row in drivers if row.cell not in ("in", "out")]
    checks = [CAPTURE_CHECKS[row.text] for row in item.capture if row.text in CAPTURE_CHECKS]
    if not checks and any(row.text == "time borrowed from endpoint" for row in item.capture):
        checks = ["setup"]
    if len(checks) != 1:
        item.fail(f"expected one check in the capture path, found {checks or 'none'}")
    check = checks[0]
    if check == "output" and "internal path endpoint" in item.end_note:
        check = "internal pin"
    bound = [row for row in item.capture if row.kind == "bound"]
    kind = f"{bound[0].text}, {check}" if bound else check

    launch = clock_latency(item.launch)
    capture = clock_latency(item.capture)
    start = data[0].time - data[0].delay
    data_delay = item.arrival.time - start - (external or 0.0)
    cell_delay = sum(row.delay for row in drivers)
    wire_delay = sum(row.delay for row in loads)

    # A positive skew takes slack away: the launch clock late for setup, the
    # capture clock late for hold, less the pessimism that sign-off removes.
    skew = None
    if launch is not None and capture is not None:
        if item.credit is None:
            item.fail("clock latencies at both ends but no clock reconvergence pessimism line")
        skew = launch - capture if item.path_type == "max" else capture - launch
        skew -= item.credit
    result = [kind, launch, capture, item.credit, skew, cell_delay, wire_delay, len(cells)]

    # what bounds the path: its ends first, then what takes the time
    parts = []
    sram_start = bool(cells) and fnmatch.fnmatch(cells[0].cell, macro_cell) and instance(cells[0].pin) == item.startpoint
    if sram_start and cells[0].delay >= SHARE * data_delay:
        return result + ["SRAM clock-to-output"]
    if sram_start:
        parts.append("from an SRAM output")
    if fnmatch.fnmatch(data[-1].cell, macro_cell):
        parts.append(f"SRAM input {check}")
    if check in ("recovery", "removal"):
        parts.append(f"{check} check on an asynchronous set/reset")
    if "latch" in item.start_note:
        parts.append(f"launch from a {'lockup ' if 'lockup' in item.startpoint else ''}latch")
    if "latch" in item.end_note:
        parts.append(f"{check} at a {'lockup ' if 'lockup' in item.endpoint else ''}latch")
    if external is not None and launch is not None:
        parts.append(f"input delay of {external:.3f} ns")
    if check == "output":
        delay = [row.delay for row in item.capture if row.text == "output external delay"][0]
        parts.append(f"output delay of {abs(delay):.3f} ns")

    run = longest = 0
    run_delay = longest_delay = 0.0
    for row in cells:
        if REPEATER.search(row.cell):
            run += 1
            run_delay += row.delay
            if run > longest:
                longest, longest_delay = run, run_delay
        else:
            run, run_delay = 0, 0.0
    after = [row for row in cells if instance(row.pin) != item.startpoint]
    logic = [row for row in after if not REPEATER.search(row.cell)]
    repeaters = len(after) - len(logic)
    if skew is not None and skew > 0 and skew >= SHARE * data_delay:
        parts.append(f"clock skew of {skew:.3f} ns")
    elif longest >= CHAIN_LENGTH and longest_delay >= SHARE * data_delay:
        parts.append(f"buffer chain of {longest} repeaters on a long net")
    elif item.path_type == "max" and not logic:
        parts.append(f"no logic, {plural(repeaters, 'repeater')}")
    elif item.path_type == "max":
        parts.append(f"logic depth of {plural(len(logic), 'cell')} and {plural(repeaters, 'repeater')}")
    else:
        parts.append(f"short path, {plural(len(after), 'cell')} after the startpoint")
    return result + [", ".join(parts)]


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def read_facts(path, side):
    if not path.is_file():
        raise ReportError(f"{path}: missing, so the report's worst paths can't be checked against sign-off's list")
    slacks = []
    for number, line in enumerate(path.read_text().split("\n"), 1):
        fields = line.split("\t")
        if fields[0] == "slack" and len(fields) >= 6 and fields[1] == side:
            try:
                slacks.append((float(fields[4]), fields[5]))
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read the slack {fields[4]!r}")
    if not slacks:
        raise ReportError(f"{path}: no '{side}' slack lines")
    return sorted(slacks)


def cross_check(paths, facts, count, source):
    # The report's worst paths must be the worst endpoints of sign-off's own
    # list, so that a report cut at a path boundary is found too.
    digits = max(path.slack.decimals for path in paths)
    tolerance = 0.6 * 10 ** -digits
    listed = [path.slack.time for path in paths[:count]]
    expected = [slack for slack, _ in facts[:count]]
    for got, want in zip(listed, expected):
        if abs(got - want) > tolerance:
            raise ReportError(f"{source}: the worst slacks {listed} are not the worst slacks that sign-off lists, {expected}")
    for path in paths[:count]:
        pin = path.data[-1].pin
        if not any(name == pin and abs(slack - path.slack.time) <= tolerance for slack, name in facts):
            raise ReportError(f"{source}: endpoint {pin} with slack {path.slack.time} is not in sign-off's list")


def literal(text):
    return f"``{text}``"


def figure(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="sign-off's timing folder, holding MODE/CORNER/")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--check", choices=sorted(CHECKS), required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--macro-cell", default="sky130_sram_*", help="pattern of the macros' cell names")
    args = parser.parse_args()

    folder = args.timing / args.mode / args.corner
    report_name, side = CHECKS[args.check]
    report = folder / report_name
    try:
        if not report.is_file():
            raise ReportError(f"{report}: missing")
        paths = read_report(report)
        for path in paths:
            if path.path_type != side:
                path.fail(f"path type {path.path_type} in the {args.check} report")
        if len(paths) < args.count:
            raise ReportError(f"{report}: {len(paths)} paths, fewer than the {args.count} asked for")
        paths.sort(key=lambda path: path.slack.time)
        cross_check(paths, read_facts(folder / "sta.tsv", side), args.count, report)
        rows = [(path, describe(path, args.macro_cell)) for path in paths[: args.count]]
    except ReportError as error:
        sys.exit(f"closure_paths: {error}")

    title = f"Worst {args.check} paths, mode {args.mode}, {args.corner}"
    print(f".. list-table:: {title}")
    print("   :header-rows: 1")
    print()
    header = ["Slack (ns)", "Startpoint", "Endpoint", "Group / check", "Launch latency (ns)",
              "Capture latency (ns)", "Pessimism credit (ns)", "Net skew (ns)", "Cell arcs (ns)", "Wires (ns)",
              "Cells", "Limited by"]
    for index, text in enumerate(header):
        print(f"   {'*' if index == 0 else ' '} - {text}")
    for path, (kind, launch, capture, credit, skew, cell_delay, wire_delay, cells, limit) in rows:
        values = [f"{path.slack.time:.3f}", literal(path.startpoint), literal(path.data[-1].pin),
                  f"{path.group} / {kind}", figure(launch), figure(capture), figure(credit), figure(skew),
                  f"{cell_delay:.3f}", f"{wire_delay:.3f}", str(cells), limit]
        for index, text in enumerate(values):
            print(f"   {'*' if index == 0 else ' '} - {text}")
    print()

    groups = sorted({path.group for path in paths})
    endpoints = {(path.group, path.data[-1].pin) for path in paths}
    pins = {path.data[-1].pin for path in paths}
    chosen = {path.data[-1].pin for path, _ in rows}
    print(f"{report} holds {len(paths)} paths in {len(groups)} path groups ({', '.join(groups)}), "
          f"to {len(pins)} distinct endpoint pins.")
    if len(endpoints) < len(paths):
        print(f"Only {len(endpoints)} of them differ in path group and endpoint, so report_checks listed "
              f"some endpoint more than once.")
    else:
        print("Each path group lists an endpoint once.")
    if len(chosen) < args.count:
        print(f"The {args.count} worst paths reach only {len(chosen)} distinct endpoints, "
              f"so the report holds fewer than {args.count} distinct paths here.")
    if any(result[4] is not None for _, result in rows):
        order = "launch latency less the capture latency" if side == "max" else \
            "capture latency less the launch latency"
        print(f"The credit is the clock reconvergence pessimism that sign-off removes, and the net skew is the "
              f"{order} less the credit, so a positive skew takes slack away.")
    inner_loads = [row for path, _ in rows for row in path.data[:-1] if row.kind == "load"]
    if not inner_loads:
        print("The report lists no input pins along the data path, so each cell arc figure includes the "
              "wire ahead of that cell, and the wire figure is the last wire, into the endpoint, alone.")


if __name__ == "__main__":
    main()
