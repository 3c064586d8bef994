#!/usr/bin/env python3
"""Port slack of the read-back top beside the flat timing of the hand-off and sign-off's.

Each port's slack is that of its own worst path: the least over its paths,
from an input to each endpoint or to an output from each startpoint.
Sign-off's table holds the worst path to each endpoint, which gives every
output's own worst path but an input's only where its path is the worst to
some endpoint. Sign-off's netlist, parasitics and constraints timed again in
the same timer give every port's; that timing stands in for sign-off only
where it agrees with sign-off's table on every path that the table holds.
"""

import argparse
import fnmatch
import sys
from pathlib import Path

GROUPS = (("tile input", "s_tile_*"), ("result output", "m_res_*"), ("AXI4-Lite", "s_axil_*"))
CHECKS = ("setup", "hold")


class ReadError(Exception):
    pass


def slack_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "corner", "setup_ns", "hold_ns"]:
        raise ReadError(f"{path}: not a port slack table")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            raise ReadError(f"{path}: cannot read '{line}'")
        port, corner, setup, hold = fields
        found[(port, corner)] = {"setup": None if setup == "-" else float(setup),
                                 "hold": None if hold == "-" else float(hold)}
    return found


def path_table(path):
    """{(port, corner, check): {(startpoint, endpoint): slack}}"""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "corner", "check", "slack_ns", "startpoint", "endpoint"]:
        raise ReadError(f"{path}: not a port path table")
    found = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6 or fields[2] not in CHECKS:
            raise ReadError(f"{path}: cannot read '{line}'")
        port, corner, check, slack, start, end = fields
        paths = found.setdefault((port, corner, check), {})
        paths[(start, end)] = min(float(slack), paths.get((start, end), float("inf")))
    if not found:
        raise ReadError(f"{path}: no paths")
    return found


def worst(paths):
    """(slack, startpoint, endpoint) of the least slack, or None."""
    if not paths:
        return None
    (start, end), slack = min(paths.items(), key=lambda item: (item[1], item[0]))
    return slack, start, end


def signoff_table(path):
    """{(endpoint, check): (slack, startpoint)} of sign-off's timing table"""
    if not path.is_file():
        raise ReadError(f"{path}: no sign-off timing table")
    found = {}
    rows = 0
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            raise ReadError(f"{path}: cannot read '{line[:120]}'")
        _, _, kind, _, slack, endpoint, startpoint = fields
        rows += 1
        check = {"setup": "setup", "output setup": "setup", "hold": "hold", "output hold": "hold"}.get(kind)
        if check is None:
            continue
        if (endpoint, check) not in found or float(slack) < found[(endpoint, check)][0]:
            found[(endpoint, check)] = (float(slack), startpoint)
    if rows == 0:
        raise ReadError(f"{path}: no slack rows")
    return found


def group_of(port):
    for name, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return name
    return None


def text(value):
    return "-" if value is None else f"{value:+.3f}"


def difference(first, second):
    return None if first is None or second is None else first - second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", nargs="+", required=True, help="slack tables of the top, one a corner")
    parser.add_argument("--flat", nargs="+", required=True, help="path tables of the hand-off timed flat, one a corner")
    parser.add_argument("--retimed", nargs="+", required=True,
                        help="path tables of sign-off's netlist, parasitics and constraints timed flat, one a corner")
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off's timing folder of the mode")
    parser.add_argument("--corners", nargs="+", help="corners that must be read back, by default those of the top")
    parser.add_argument("--bound", type=float, default=0.020,
                        help="most that the flat timing may differ from sign-off on a port's own worst path, ns")
    parser.add_argument("--agreement", type=float, default=0.002,
                        help="most that the timing again of sign-off's views may differ from its table, ns")
    parser.add_argument("--tolerance", type=float, default=0.020, help="difference counted for the record, ns")
    parser.add_argument("--optimism", type=float, default=0.100,
                        help="most that the top may exceed the better of the flat and sign-off slack, ns")
    parser.add_argument("--table", type=Path, help="file for the whole table")
    args = parser.parse_args()

    try:
        top, flat, retimed = {}, {}, {}
        for path in args.top:
            top.update(slack_table(path))
        for path in args.flat:
            flat.update(path_table(path))
        for path in args.retimed:
            retimed.update(path_table(path))
        corners = sorted({corner for _, corner in top})
        if args.corners:
            unread = sorted(set(args.corners) - set(corners))
            if unread:
                raise ReadError(f"no top timing at {', '.join(unread)}")
            corners = sorted(args.corners)
        ports = sorted({port for port, _ in top if group_of(port)})
        if not ports:
            raise ReadError("the top has none of the compared ports")
        for name, table in (("flat timing", flat), ("timing again of sign-off's views", retimed)):
            missing = sorted(corner for corner in corners if not any(key[1] == corner for key in table))
            if missing:
                raise ReadError(f"no {name} at {', '.join(missing)}")
        signoff = {corner: signoff_table(args.signoff / corner / "sta.tsv") for corner in corners}
    except (ReadError, OSError, ValueError) as error:
        print(f"FAIL read-back: {error}")
        return 1

    faults = []

    # The timing again of sign-off's views against sign-off's own table, on
    # every path of a compared port that the table holds.
    compared = disagreed = 0
    for corner in corners:
        for (endpoint, check), (slack, startpoint) in sorted(signoff[corner].items()):
            port = endpoint if group_of(endpoint) else startpoint if group_of(startpoint) else None
            if port not in ports:
                continue
            paths = retimed.get((port, corner, check), {})
            if port == endpoint:
                found = worst(paths)
                again = found[0] if found else None
            else:
                again = paths.get((startpoint, endpoint))
            compared += 1
            if again is None or abs(again - slack) > args.agreement:
                disagreed += 1
                faults.append(f"{port} {check} at {corner}: sign-off's table gives {slack:+.4f} ns from {startpoint} to "
                              f"{endpoint}, its views timed again {text(again)} ns")

    if compared == 0:
        faults.append("sign-off's table holds no path of the compared ports")

    empty = {"setup": None, "hold": None}
    header = ["port", "corner", "check", "top", "flat", "sign-off", "top-flat", "flat-sign-off", "top-sign-off",
              "far end (flat)"]
    rows = [header]
    summary = {}
    for port in ports:
        for corner in corners:
            for check in CHECKS:
                ours = top.get((port, corner), empty)[check]
                own = worst(flat.get((port, corner, check)))
                theirs = own[0] if own else None
                signed_path = worst(retimed.get((port, corner, check)))
                signed = signed_path[0] if signed_path else None
                to_flat, flat_signoff, to_signoff = difference(ours, theirs), difference(theirs, signed), difference(ours, signed)
                far_end = "-" if own is None else own[2] if own[1] == port else own[1]
                rows.append([port, corner, check, text(ours), text(theirs), text(signed), text(to_flat), text(flat_signoff),
                             text(to_signoff), far_end])
                if ours is not None and ours < 0:
                    faults.append(f"{port} misses its {check} budget at {corner} by {-ours:.3f} ns")
                if (ours is None) != (theirs is None):
                    faults.append(f"{port} has a {check} path at {corner} in {'the flat timing' if ours is None else 'the top'} alone")
                if (theirs is None) != (signed is None):
                    faults.append(f"{port} has a {check} path at {corner} in {'sign-off' if theirs is None else 'the flat timing'} alone")
                if flat_signoff is not None and abs(flat_signoff) > args.bound:
                    faults.append(f"{port} {check} at {corner}: the flat timing's {theirs:+.4f} ns lies {flat_signoff:+.4f} ns "
                                  f"off sign-off's {signed:+.4f} ns")
                known = [value for value in (theirs, signed) if value is not None]
                if ours is not None and known and ours - max(known) > args.optimism:
                    faults.append(f"{port} {check} at {corner}: the top's {ours:+.3f} ns is {ours - max(known):.3f} ns "
                                  f"above the better of the flat timing and sign-off")
                entry = summary.setdefault((group_of(port), corner, check),
                                           {"top": [], "flat": [], "signoff": [], "flat_signoff": [], "listed": 0})
                if to_flat is not None:
                    entry["flat"].append(to_flat)
                if to_signoff is not None:
                    entry["signoff"].append(to_signoff)
                if flat_signoff is not None:
                    entry["flat_signoff"].append(flat_signoff)
                if ours is not None:
                    entry["top"].append(ours)
                if signed_path:
                    listed = signoff[corner].get((signed_path[2], check))
                    if listed and (port == signed_path[2] or listed[1] == port):
                        entry["listed"] += 1

    widths = [max(len(row[index]) for row in rows) for index in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    if args.table:
        args.table.write_text("\n".join(lines) + "\n")
        print(f"read-back: the whole table is in {args.table}")

    def span(values):
        return f"{min(values):+.3f} to {max(values):+.3f}" if values else "-"

    def over(values):
        return sum(1 for value in values if abs(value) > args.tolerance)

    limit = f">{round(args.tolerance * 1000)} ps"
    print(f"{'interface':14s} {'corner':13s} {'check':5s} {'ports':>5s} {'worst top':>9s}  "
          f"{'top-flat':>16s} {limit:>6s}  {'flat-sign-off':>16s} {limit:>6s}  {'top-sign-off':>16s} {limit:>6s} "
          f"{'listed':>6s}")
    for (group, corner, check), entry in sorted(summary.items()):
        worst_top = f"{min(entry['top']):+.3f}" if entry["top"] else "-"
        print(f"{group:14s} {corner:13s} {check:5s} {len(entry['top']):5d} {worst_top:>9s}  {span(entry['flat']):>16s} "
              f"{over(entry['flat']):6d}  {span(entry['flat_signoff']):>16s} {over(entry['flat_signoff']):6d}  "
              f"{span(entry['signoff']):>16s} {over(entry['signoff']):6d} {entry['listed']:6d}")
    print(f"read-back: sign-off's views timed again agree with its table within {args.agreement * 1000:.0f} ps "
          f"on {compared - disagreed} of {compared} paths")
    for line in faults[:20]:
        print(f"  {line}")
    if faults:
        print(f"FAIL read-back: {len(faults)} faults")
        return 1
    print(f"PASS read-back: {len(ports)} ports of the tile input, result output and AXI4-Lite timed at "
          f"{', '.join(corners)}; every budget met, the flat timing within {args.bound * 1000:.0f} ps of sign-off on each "
          f"port's own worst path, the top at most {args.optimism * 1000:.0f} ps above the flat timing and sign-off")
    return 0


if __name__ == "__main__":
    sys.exit(main())
