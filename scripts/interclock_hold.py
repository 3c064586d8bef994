#!/usr/bin/env python3
"""Hold of the paths between the two clocks, against sign-off's own figures."""

import argparse
import os
import re
import sys

DIRECTIONS = (("axil_clk", "core_clk"), ("core_clk", "axil_clk"))


class Unreadable(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path}:{line_number}: cannot read the number '{text}'")


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def read_signoff_facts(path):
    """Min-delay slack of each endpoint, the block's worst hold and the clock of each register and port."""
    slacks = {}
    worst = None
    register_clocks = {}
    port_clocks = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "slack" and len(fields) >= 2 and fields[1] == "min":
            if len(fields) != 7:
                raise Unreadable(f"{path}:{line_number}: a slack row has {len(fields)} fields, not 7")
            _, _, role, _, slack, endpoint, startpoint = fields
            slack = number(slack, path, line_number)
            if endpoint not in slacks or slack < slacks[endpoint][0]:
                slacks[endpoint] = (slack, startpoint, role)
        elif kind == "worst" and len(fields) == 3 and fields[1] == "min":
            worst = number(fields[2], path, line_number)
        elif kind == "sink":
            if len(fields) != 4:
                raise Unreadable(f"{path}:{line_number}: a sink row has {len(fields)} fields, not 4")
            register_clocks.setdefault(instance_of(fields[2]), set()).add(fields[1])
        elif kind == "sdc" and len(fields) > 2 and fields[1] in ("set_input_delay", "set_output_delay"):
            if "-clock" not in fields or not fields[-1].startswith("ports:"):
                raise Unreadable(f"{path}:{line_number}: cannot read the clock and port of {fields[1]}")
            clock = fields[fields.index("-clock") + 1].removeprefix("clocks:")
            port_clocks.setdefault(fields[-1].removeprefix("ports:"), set()).add(clock)
        elif kind == "end":
            ended = True
    if not ended:
        raise Unreadable(f"{path}: no end row, so the file is cut short")
    if not slacks:
        raise Unreadable(f"{path}: no min-delay slack row")
    if worst is None:
        raise Unreadable(f"{path}: no 'worst min' row")
    return slacks, worst, register_clocks, port_clocks


def signoff_clock(pin, register_clocks, port_clocks):
    """The one clock of a register pin or port, by sign-off's own tables, or None."""
    clocks = port_clocks.get(pin) if "/" not in pin else register_clocks.get(instance_of(pin))
    return next(iter(clocks)) if clocks and len(clocks) == 1 else None


HOLD_POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(.*)$")
CLOCKED_BY = re.compile(r"clocked by (\S+?)\)")
HOLD_SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")


def read_hold_report(path):
    """Start, end and their clocks and the slack of each path in sign-off's hold report."""
    lines = read_lines(path)
    paths = []
    current = None
    for line_number, line in enumerate(lines, 1):
        point = HOLD_POINT.match(line)
        if point:
            if point.group(1) == "Startpoint":
                if current is not None:
                    raise Unreadable(f"{path}:{line_number}: a path without a slack line")
                current = {"line": line_number}
            elif current is None:
                raise Unreadable(f"{path}:{line_number}: an endpoint without a startpoint")
            side = point.group(1).lower()
            current[side] = point.group(2)
            rest = point.group(3)
            if not rest.strip() and line_number < len(lines):
                rest = lines[line_number]
            clocked = CLOCKED_BY.search(rest)
            current[side + "_clock"] = clocked.group(1) if clocked else None
            continue
        if "slack (" in line:
            slack = HOLD_SLACK.match(line)
            if not slack or current is None or "endpoint" not in current:
                raise Unreadable(f"{path}:{line_number}: cannot read the slack line")
            current["slack"] = float(slack.group(1))
            paths.append(current)
            current = None
    if current is not None:
        raise Unreadable(f"{path}: the last path has no slack line")
    if not paths:
        raise Unreadable(f"{path}: no path")
    return paths


def read_session(path, expected_inputs):
    """The session's worst path of every endpoint and its worst path between the clocks."""
    inputs = {}
    worst = {}
    between = {direction: {} for direction in DIRECTIONS}
    ended = False
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "input" and len(fields) == 3:
            inputs[fields[1]] = fields[2]
        elif fields[0] in ("worst", "between") and len(fields) == 7:
            kind, role, launch, capture, slack, endpoint, startpoint = fields
            row = {"check": role, "from": launch, "to": capture, "slack": number(slack, path, line_number),
                   "endpoint": endpoint, "startpoint": startpoint}
            if kind == "worst":
                if endpoint not in worst or row["slack"] < worst[endpoint]["slack"]:
                    worst[endpoint] = row
            elif (launch, capture) not in between:
                raise Unreadable(f"{path}:{line_number}: a path from {launch} to {capture}, which is no direction between the clocks")
            else:
                rows = between[(launch, capture)]
                if endpoint not in rows or row["slack"] < rows[endpoint]["slack"]:
                    rows[endpoint] = row
        elif fields == ["end"]:
            ended = True
        else:
            raise Unreadable(f"{path}:{line_number}: cannot read the line")
    if not ended:
        raise Unreadable(f"{path}: no end row, so the session did not finish")
    for name, expected in expected_inputs.items():
        if name not in inputs:
            raise Unreadable(f"{path}: names no {name}")
        if os.path.realpath(inputs[name]) != os.path.realpath(expected):
            raise Unreadable(f"{path}: the {name} is {inputs[name]}, not {expected} of this sign-off folder")
    if not worst:
        raise Unreadable(f"{path}: no endpoint")
    return worst, between


def check_mode(mode, args, failures):
    timing = os.path.join(args.signoff, "timing", mode, args.corner)
    expected_inputs = {
        "netlist": os.path.join(args.signoff, "layout", "final.v"),
        "parasitics": os.path.join(args.signoff, "parasitics", f"{args.corner}.spef"),
        "constraints": os.path.join(timing, "effective.sdc"),
    }
    signoff_slacks, signoff_worst, register_clocks, port_clocks = read_signoff_facts(os.path.join(timing, "sta.tsv"))
    hold_paths = read_hold_report(os.path.join(timing, "hold.rpt"))
    worst, between = read_session(os.path.join(args.tables, f"{mode}.{args.corner}.tsv"), expected_inputs)

    def fail(message):
        failures.append(f"{mode}: {message}")

    # same endpoints as sign-off
    only_session = sorted(set(worst) - set(signoff_slacks))
    only_signoff = sorted(set(signoff_slacks) - set(worst))
    if only_session or only_signoff:
        fail(f"the session's min-delay endpoints differ from sign-off's ({len(only_session)} only in the session, "
             f"e.g. {only_session[:1]}, {len(only_signoff)} only in sign-off, e.g. {only_signoff[:1]})")

    session_worst = min(row["slack"] for row in worst.values())
    if abs(session_worst - signoff_worst) > args.tolerance:
        fail(f"the session's worst hold {session_worst:.4f} ns disagrees with sign-off's {signoff_worst:.4f} ns")

    # each endpoint between the clocks against sign-off's worst path there
    rows = []
    compared = hidden = 0
    largest = 0.0
    for (launch, capture), paths in between.items():
        if not paths:
            fail(f"no min-delay path from {launch} to {capture}, which the register interface must have")
        for endpoint, row in paths.items():
            if endpoint not in signoff_slacks or endpoint not in worst:
                fail(f"{endpoint} has a path from {launch} to {capture} but no worst path in sign-off's sta.tsv "
                     f"or in the session")
                continue
            signoff_slack, signoff_start, _ = signoff_slacks[endpoint]
            own = worst[endpoint]
            if abs(own["slack"] - signoff_slack) > args.tolerance:
                fail(f"{endpoint}: the session's worst path there, {own['slack']:.4f} ns from {own['startpoint']}, "
                     f"disagrees with sign-off's {signoff_slack:.4f} ns from {signoff_start}")
            if (own["from"], own["to"]) == (launch, capture):
                compared += 1
                difference = abs(row["slack"] - signoff_slack)
                largest = max(largest, difference)
                if difference > args.tolerance or row["startpoint"] != signoff_start:
                    fail(f"{endpoint} from {launch} to {capture}: {row['slack']:.4f} ns from {row['startpoint']} "
                         f"disagrees with sign-off's {signoff_slack:.4f} ns from {signoff_start} at the same endpoint")
            else:
                hidden += 1
                if row["slack"] < signoff_slack - args.tolerance:
                    fail(f"{endpoint} from {launch} to {capture}: {row['slack']:.4f} ns is worse than sign-off's worst "
                         f"{signoff_slack:.4f} ns at the same endpoint")
            rows.append({**row, "mode": mode, "endpoint_worst": signoff_slack})

    # sign-off's own worst paths that run between the clocks, by its register and port clocks
    by_signoff = 0
    for endpoint, (signoff_slack, startpoint, _) in signoff_slacks.items():
        launch = signoff_clock(startpoint, register_clocks, port_clocks)
        capture = signoff_clock(endpoint, register_clocks, port_clocks)
        if launch is None or capture is None or launch == capture or (launch, capture) not in between:
            continue
        by_signoff += 1
        row = between[(launch, capture)].get(endpoint)
        if row is None:
            fail(f"sign-off's worst path at {endpoint} runs from {launch} to {capture}, and the session lists no such path")
        elif abs(row["slack"] - signoff_slack) > args.tolerance:
            fail(f"{endpoint} from {launch} to {capture}: {row['slack']:.4f} ns disagrees with sign-off's "
                 f"{signoff_slack:.4f} ns on its own worst path there")

    # the paths of sign-off's hold report that run between the clocks
    reported = 0
    for path in hold_paths:
        direction = (path["startpoint_clock"], path["endpoint_clock"])
        if direction not in between:
            continue
        reported += 1
        near = [row["slack"] for endpoint, row in between[direction].items()
                if instance_of(endpoint) == path["endpoint"] or endpoint == path["endpoint"]]
        if not any(abs(slack - path["slack"]) <= args.tolerance for slack in near):
            fail(f"hold.rpt line {path['line']}: the path to {path['endpoint']} from {direction[0]} to {direction[1]} "
                 f"at {path['slack']:.4f} ns is not in the session's list")

    summary = (f"{mode}: {compared} endpoints whose worst path runs between the clocks agree with sta.tsv "
               f"(largest difference {largest * 1000:.1f} ps), {hidden} more have a worse path of one clock that agrees "
               f"with sta.tsv, and the {by_signoff} worst paths between the clocks by sign-off's register clocks "
               f"and {reported} of hold.rpt are all in the list")
    return rows, signoff_worst, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off's folder of the layout")
    parser.add_argument("--tables", required=True, help="folder of the timing sessions' tables, MODE.CORNER.tsv")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corner", default="ff_n40C_1v95")
    parser.add_argument("--bound", type=float, default=0.10, help="least hold slack in ns")
    parser.add_argument("--tolerance", type=float, default=0.005, help="largest difference from sign-off in ns")
    parser.add_argument("--out", required=True, help="table of every endpoint between the clocks")
    args = parser.parse_args()

    failures = []
    rows = []
    block_worst = {}
    summaries = []
    try:
        for mode in args.modes:
            mode_rows, block_worst[mode], summary = check_mode(mode, args, failures)
            rows += mode_rows
            summaries.append(summary)
    except Unreadable as error:
        print(f"interclock_hold: {error}")
        return 1

    order = {mode: index for index, mode in enumerate(args.modes)}
    rows.sort(key=lambda row: (order[row["mode"]], DIRECTIONS.index((row["from"], row["to"])), row["slack"], row["endpoint"]))
    with open(args.out, "w") as handle:
        handle.write("mode\tcorner\tfrom\tto\tcheck\tslack_ns\tendpoint\tstartpoint\tendpoint_worst_ns\n")
        for row in rows:
            handle.write(f"{row['mode']}\t{args.corner}\t{row['from']}\t{row['to']}\t{row['check']}\t{row['slack']:.6f}\t"
                         f"{row['endpoint']}\t{row['startpoint']}\t{row['endpoint_worst']:.6f}\n")

    print(f"Min-delay paths between the clocks at {args.corner}, bound {args.bound:.3f} ns ({args.out})")
    print(f"{'mode':6} {'direction':22} {'endpoints':>9} {'below':>5} {'worst_ns':>9}  endpoint <- startpoint")
    for mode in args.modes:
        for launch, capture in DIRECTIONS:
            group = [row for row in rows if row["mode"] == mode and (row["from"], row["to"]) == (launch, capture)]
            if not group:
                continue
            low = group[0]
            below = sum(row["slack"] < args.bound for row in group)
            print(f"{mode:6} {launch + ' -> ' + capture:22} {len(group):9} {below:5} {low['slack']:9.4f}  "
                  f"{low['endpoint']} <- {low['startpoint']}")

    low_rows = [row for row in rows if row["slack"] < args.bound]
    if low_rows:
        print(f"\nEndpoints below {args.bound:.3f} ns:")
        for row in low_rows:
            print(f"{row['mode']:6} {row['from'] + ' -> ' + row['to']:22} {row['check']:8} {row['slack']:9.4f}  "
                  f"{row['endpoint']} <- {row['startpoint']}")
            failures.append(f"{row['mode']}: {row['endpoint']} from {row['from']} to {row['to']} holds "
                            f"{row['slack']:.4f} ns, below the bound of {args.bound:.3f} ns")

    print("\nWorst hold of the block by sign-off's sta.tsv: "
          + ", ".join(f"{mode} {block_worst[mode]:.4f} ns" for mode in args.modes))
    for summary in summaries:
        print(summary)

    if failures:
        print()
        for failure in failures:
            print(f"FAIL {failure}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
